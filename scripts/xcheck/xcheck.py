import argparse
import json
import pathlib
import shutil
import subprocess
import sys
import time

DRIVER = pathlib.Path(__file__).with_name("rbit_xcheck.sv")
MACRO_MODELS = sorted(pathlib.Path("rtl/macros").glob("*.sv"))


def fail(text):
    print(f"xcheck: FAIL {text}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    return result.returncode, pathlib.Path(log).read_text()


# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build")
parser.add_argument("--netlist", help="gate-level netlist in place of the RTL")
parser.add_argument("--cells", help="cell models for the netlist")
parser.add_argument("--design", default="design.json", help="design file, its build/ paths taken from --build")
parser.add_argument("--folder", default="xcheck", help="work folder under --build")
parser.add_argument("--sed", action="append", help="sed script that makes a faulty copy of a design file, the top by default")
parser.add_argument("--sed-file", help="design file that --sed edits in place of the top, by its name")
parser.add_argument("--expect-unknown", help="output that the faulty copy must leave unknown")
parser.add_argument("--name", default="rtl")
parser.add_argument("--cycles", type=int, default=400)
parser.add_argument("--status-reads", type=int, default=0, help="STATUS reads from the end of the AHB-Lite reset")
parser.add_argument("--bus-start", type=float, default=0.0, help="ns before bus_clk starts")
arguments = parser.parse_args()

for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not on PATH")

design = json.loads(pathlib.Path(arguments.design).read_text())
work = pathlib.Path(arguments.build) / arguments.folder / arguments.name
work.mkdir(parents=True, exist_ok=True)

# SOURCES
if arguments.netlist:
    if not arguments.cells:
        fail("a netlist needs --cells")
    sources = [arguments.netlist, arguments.cells] + [str(model) for model in MACRO_MODELS]
else:
    # A patched copy is named under build/, which stands for the build folder
    sources = [arguments.build + name[len("build"):] if name.startswith("build/") else name for name in design["files"]]

# FAULTY COPY
# Made at run time, so that no modified RTL is kept. The copy must differ from the original,
# or the run below would test nothing.
if arguments.sed:
    edited = arguments.sed_file or f"{design['top']}.sv"
    matches = [source for source in sources if pathlib.Path(source).name == edited]
    if arguments.netlist or len(matches) != 1:
        fail(f"--sed needs the RTL run with one {edited} in {arguments.design}")
    original = matches[0]
    scripts = ", ".join(arguments.sed)
    for script in arguments.sed:
        if not pathlib.Path(script).is_file():
            fail(f"{script} not found")
    copy = work / pathlib.Path(original).name
    with open(copy, "w") as output:
        result = subprocess.run(["sed"] + [word for script in arguments.sed for word in ("-f", script)] + [original],
                                stdout=output)
    if result.returncode != 0 or copy.read_text() == pathlib.Path(original).read_text():
        fail(f"{scripts} did not change {original}")
    sources[sources.index(original)] = str(copy)
    print(f"xcheck: {original} replaced by {copy}, made by {scripts}")
for source in sources + [str(DRIVER)]:
    if not pathlib.Path(source).is_file():
        fail(f"{source} not found")

periods = {clock["port"]: round(clock["period_ns"] * 1000) for clock in design["clocks"]}
for port in ("bus_clk", "fabric_clk"):
    if port not in periods:
        fail(f"design.json gives no period for {port}")

# BUILD
start = time.time()
image = work / "xcheck.vvp"
compile_command = [
    "iverilog", "-g2012", "-o", str(image), "-s", "rbit_xcheck",
    f"-Prbit_xcheck.BUS_PERIOD_PS={periods['bus_clk']}",
    f"-Prbit_xcheck.FABRIC_PERIOD_PS={periods['fabric_clk']}",
    f"-Prbit_xcheck.CHECK_CYCLES={arguments.cycles}",
    f"-Prbit_xcheck.STATUS_READS={arguments.status_reads}",
    f"-Prbit_xcheck.BUS_START_PS={round(arguments.bus_start * 1000)}",
] + [f"-I{folder}" for folder in design.get("inc") or []] + sources + [str(DRIVER)]
code, text = run(compile_command, work / "compile.log")
# Constructs that Icarus only approximates are listed, those of the cell models counted
notes = [line for line in text.splitlines() if "sorry" in line or "error:" in line.lower()]
cell_notes = [line for line in notes if arguments.cells and line.startswith(arguments.cells)]
for line in dict.fromkeys(notes):
    if line not in cell_notes:
        print(f"xcheck: iverilog: {line}")
if cell_notes:
    print(f"xcheck: iverilog: {len(cell_notes)} notes on the cell models, see {work / 'compile.log'}")
if code != 0:
    fail(f"iverilog stopped with code {code}, see {work / 'compile.log'}")

# RUN
code, text = run(["vvp", "-n", str(image)], work / "run.log")
if code != 0:
    print(f"xcheck: vvp stopped with code {code}, see {work / 'run.log'}")
# Assertions of the RTL count as failures too
lines = text.splitlines()
errors = [index for index, line in enumerate(lines) if line.startswith("ERROR:")]
for index in errors[:5]:
    print(f"xcheck: {' '.join(part.strip() for part in lines[index:index + 2])}")
if len(errors) > 5:
    print(f"xcheck: {len(errors)} assertion errors in all")
for line in lines:
    if line.startswith("xcheck:"):
        print(line)
seconds = time.time() - start
verdicts = [line for line in lines if line.startswith("XCHECK ")]

# A faulty copy passes this script only by failing the check on the expected output
if arguments.expect_unknown:
    caught = any(line.startswith(f"xcheck: {arguments.expect_unknown} is ") for line in lines)
    if verdicts == ["XCHECK FAIL"] and caught:
        print(f"xcheck: {arguments.name} failed as expected, {arguments.expect_unknown} unknown, in {seconds:.0f} s")
        sys.exit(0)
    print(f"xcheck: {arguments.name} FAIL, the check did not report {arguments.expect_unknown} unknown")
    sys.exit(1)

if code != 0 or errors or verdicts != ["XCHECK PASS"]:
    print(f"xcheck: {arguments.name} FAIL in {seconds:.0f} s, log {work / 'run.log'}")
    sys.exit(1)
print(f"xcheck: {arguments.name} PASS in {seconds:.0f} s")
