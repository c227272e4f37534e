import os
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")


def fail(text):
    print(f"cell_models: FAIL {text}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: cell_models.py OUTPUT")
output = pathlib.Path(sys.argv[1])

# KIT MODELS
# The platform ships RVT models only. LVT and SLVT cells have the same function, so each
# model is repeated under the other two names.
platform = pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
folder = platform / "verilog" / "stdcell"
models = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v")) + [folder / "empty.v"]
for model in models:
    if not model.is_file():
        fail(f"{model} not found")
if len(models) < 6:
    fail(f"only {len(models) - 1} RVT model files in {folder}")

# FLOP AND LATCH OUTPUTS
# Q and QN get 10 ps. With zero-delay clock buffers a flop would otherwise see the new
# value of a flop clocked a few buffers earlier in the same time step, and a scan chain
# would lose bits.
output_buffer = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);$", re.MULTILINE)
text = ""
for model in models:
    source = model.read_text()
    if "_SEQ_" in model.name:
        source, count = output_buffer.subn(r"\1buf #(0.01) (\2, \3);", source)
        storage = len(re.findall(r"^module (?!ICG)\w+", source, re.MULTILINE))
        if count != storage:
            fail(f"{count} output buffers delayed in {model.name}, which has {storage} flops and latches")
    text += f"// {model}\n{source}\n"

names = re.findall(r"^module (\w+)_ASAP7_75t_R\b", text, re.MULTILINE)
if len(names) != len(set(names)):
    fail("a cell is modelled twice")

with open(output, "w") as result:
    for flavour in FLAVOURS:
        result.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
print(f"cell_models: {len(names)} cells in {len(FLAVOURS)} flavours, {output}")
