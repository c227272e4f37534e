# Rancagua-BIT: RTL to placed design, sign-off and models
SHELL := /bin/bash
BUILD ?= build
CONFIG := signoff/rancagua_bit.toml

.PHONY: test model early signoff-early

# CI TEST COMMAND
test:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

# FLOW STAGES
-include flow/Makefile.flow

# PROJECT CHECKS
include scripts/checks.mk

# MODELS
model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -f model/model.mk model

# EARLY SIGN-OFF ON THE PLACED DATABASE
early: $(BUILD)/rancagua_bit/3_place.odb
	signoff run $(CONFIG) --early $<
