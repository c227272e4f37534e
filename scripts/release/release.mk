# RELEASE COMPARISON
# A build's views of the released designs against a release's table in doc/release.rst: the
# netlists, LEF, Liberty and SDC by checksum, the GDS and SPEF by size. The bad target runs the
# same comparison on a copy of the frozen views with one byte added to the FF Liberty file and
# must see it fail.
RELEASE ?= Release 1.2
RELEASE_VIEWS ?= $(BUILD)/views $(BUILD)/views_eco
.PHONY: release-compare release-compare-bad grade-release-compare
release-compare:
	python3 scripts/release/compare_views.py "$(RELEASE)" $(RELEASE_VIEWS)

# Release 1.2's grade views, for a build of its commit 2e3205c. The grade of later commits has
# another layout, so this is no sign-off step
grade-release-compare:
	@python3 scripts/release/compare_views.py "Release 1.2" $(BUILD)/views_1g

release-compare-bad:
	@rm -rf $(BUILD)/release_compare_bad && mkdir -p $(BUILD)/release_compare_bad/views && \
	cp $(BUILD)/views/rancagua_bit* $(BUILD)/release_compare_bad/views/ && \
	sed -i '1s/^/ /' $(BUILD)/release_compare_bad/views/rancagua_bit_FF.lib && \
	if python3 scripts/release/compare_views.py "$(RELEASE)" $(BUILD)/release_compare_bad/views; then \
	  echo "release-compare-bad: FAIL, a changed Liberty file was not seen"; exit 1; \
	else echo "release-compare-bad: PASS, the changed Liberty file was seen"; fi
