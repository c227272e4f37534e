import argparse
import csv
import pathlib
import re
import shutil
import subprocess
import sys
import time

BENCH = pathlib.Path(__file__).with_name("rbit_scan_shift.sv")
MACRO_MODELS = sorted(pathlib.Path("rtl/macros").glob("*.sv"))
CHAINS = 16


def fail(text):
    print(f"scan_shift: FAIL {text}")
    sys.exit(1)


# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build")
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="chain order file of the scan stitching")
parser.add_argument("--cells", required=True, help="cell models")
parser.add_argument("--name", default="final")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--expect-chain", type=int, help="chain that a faulty order file must fail")
arguments = parser.parse_args()

for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not on PATH")
for path in [arguments.netlist, arguments.chains, arguments.cells, BENCH] + MACRO_MODELS:
    if not pathlib.Path(path).is_file():
        fail(f"{path} not found")
work = pathlib.Path(arguments.build) / "scan_shift" / arguments.name
work.mkdir(parents=True, exist_ok=True)
start = time.time()

# CELL OUTPUTS
# Output pins of every cell and macro, from the models that the simulation reads
outputs = {}
for path in [arguments.cells] + MACRO_MODELS:
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.DOTALL)
    for module, body in re.findall(r"^\s*module\s+(\w+)(.*?)\bendmodule", text, re.MULTILINE | re.DOTALL):
        pins = set()
        for declaration in re.findall(r"\boutput\b([^;)]*)", body):
            declaration = re.sub(r"\b(logic|wire|reg)\b|\[[^\]]*\]", " ", declaration)
            pins.update(re.findall(r"[A-Za-z_]\w*", declaration))
        outputs[module] = pins

# NETLIST
# A flat netlist as write_verilog gives it: cell instances with named pins, and assigns
text = pathlib.Path(arguments.netlist).read_text()
text = re.sub(r"\(\*.*?\*\)|//[^\n]*|/\*.*?\*/", " ", text, flags=re.DOTALL)
token = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
tokens = token.findall(text)
if tokens.count("module") != 1:
    fail(f"{arguments.netlist} holds {tokens.count('module')} modules, a flat netlist has one")


def net_name(parts):
    return "".join(parts).strip()


drivers = {}     # net: (instance, pin) or ("", port)
sinks = {}       # (instance, pin): net
cells = {}       # instance: cell
raw_names = {}   # instance as it is written in the netlist
aliases = {}     # assigned net: source net
ports = {}       # port: direction
keywords = {"input", "output", "inout", "wire", "assign", "module", "endmodule", "supply0", "supply1"}
position = tokens.index("module")
while position < len(tokens):
    word = tokens[position]
    if word in ("input", "output", "inout"):
        end = tokens.index(";", position)
        declaration = tokens[position + 1:end]
        low = high = None
        if declaration[0] == "[":
            high, low = int(declaration[1]), int(declaration[3])
            declaration = declaration[5:]
        for name in declaration:
            if name == ",":
                continue
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
            for bit in bits:
                ports[bit] = word
                if word == "input":
                    drivers[bit] = ("", bit)
        position = end + 1
    elif word == "assign":
        end = tokens.index(";", position)
        equals = tokens.index("=", position)
        aliases[net_name(tokens[position + 1:equals])] = net_name(tokens[equals + 1:end])
        position = end + 1
    elif word in keywords or word == ";":
        end = tokens.index(";", position) if word not in ("endmodule",) else position
        position = end + 1
    elif re.match(r"[A-Za-z_]", word) and position + 2 < len(tokens) and tokens[position + 2] == "(":
        cell = word
        instance = tokens[position + 1].lstrip("\\")
        raw_names[instance] = tokens[position + 1]
        cells[instance] = cell
        if cell not in outputs:
            fail(f"no model of {cell} (instance {instance})")
        depth = 0
        cursor = position + 2
        pin = None
        net = []
        while True:
            part = tokens[cursor]
            if part == "(":
                depth += 1
                if depth == 2:
                    net = []
                    pin = tokens[cursor - 1]
            elif part == ")":
                depth -= 1
                if depth == 1 and pin is not None:
                    name = net_name(net)
                    if pin in outputs[cell]:
                        drivers[name] = (instance, pin)
                    else:
                        sinks[(instance, pin)] = name
                    pin = None
                if depth == 0:
                    break
            elif depth >= 2:
                net.append(part)
            cursor += 1
        position = tokens.index(";", cursor) + 1
    else:
        fail(f"netlist statement not read at '{' '.join(tokens[position:position + 6])}'")


# The flop or port behind a net, through buffers and inverters, and whether it inverts
def source_of(net):
    invert = 0
    while True:
        while net in aliases:
            net = aliases[net]
        if net not in drivers:
            fail(f"net {net} has no driver")
        instance, pin = drivers[net]
        if instance == "":
            return pin, invert
        cell = cells[instance]
        if not re.match(r"(BUF|HB|INV)", cell):
            return instance, invert
        if (instance, "A") not in sinks:
            fail(f"{instance} has no input A")
        invert ^= cell.startswith("INV")
        net = sinks[(instance, "A")]


# CHAIN ORDER
with open(arguments.chains) as table:
    rows = list(csv.DictReader(table, delimiter="\t"))
if not rows or set(rows[0]) != {"chain", "position", "instance"}:
    fail(f"{arguments.chains} is not a table of chain, position and instance")
order = {}
for row in rows:
    try:
        chain, place = int(row["chain"]), int(row["position"])
    except ValueError:
        fail(f"line not read in {arguments.chains}: {row}")
    order.setdefault(chain, {})[place] = row["instance"]
if sorted(order) != list(range(CHAINS)):
    fail(f"chains {sorted(order)} in {arguments.chains}, expected 0 to {CHAINS - 1}")

chains = []
for chain in range(CHAINS):
    places = order[chain]
    if sorted(places) != list(range(len(places))):
        fail(f"chain {chain} positions are not 0 to {len(places) - 1}")
    stages = [places[place] for place in range(len(places))]
    inverted = []
    for place, instance in enumerate(stages):
        if instance not in cells:
            fail(f"chain {chain} position {place}: {instance} is not in the netlist")
        if not re.match(r"SDFH", cells[instance]):
            fail(f"chain {chain} position {place}: {instance} is a {cells[instance]}, not a rising-edge scan flop")
        for pin in ("SI", "SE", "CLK"):
            if (instance, pin) not in sinks:
                fail(f"chain {chain} position {place}: {instance} has no {pin}")

        # Inverters on the way to SI, counted back to whatever drives it. The simulation
        # shows whether that is the flop before it in the order file.
        inverted.append(source_of(sinks[(instance, "SI")])[1])
    if f"scan_in[{chain}]" not in ports or f"scan_out[{chain}]" not in ports:
        fail(f"the netlist has no scan_in[{chain}] or scan_out[{chain}]")
    out_invert = source_of(f"scan_out[{chain}]")[1]
    chains.append((stages, inverted, out_invert))

# Every scan flop of the netlist is in exactly one chain
listed = [instance for stages, _, _ in chains for instance in stages]
if len(listed) != len(set(listed)):
    fail(f"an instance appears twice in {arguments.chains}")
# Spare flops stay off the chains, their pins tied, until an ECO uses them
spares = sorted(instance for instance, cell in cells.items() if cell.startswith("SDF") and instance.startswith("spare_"))
if set(spares) & set(listed):
    fail(f"the spare flop {sorted(set(spares) & set(listed))[0]} is in {arguments.chains}")
missing = sorted(set(instance for instance, cell in cells.items() if cell.startswith("SDF")) - set(listed) - set(spares))
if missing:
    fail(f"{len(missing)} scan flops of the netlist are in no chain, first {missing[0]}")
print(f"scan_shift: {len(spares)} spare flops (spare_*) left out of the chains")

# BENCH DATA
# Every flop's QN goes into one flat vector, each chain from its own offset
longest = max(len(stages) for stages, _, _ in chains)
total = sum(len(stages) for stages, _, _ in chains)
lines = ["initial begin"]
offset = 0
for chain, (stages, inverted, out_invert) in enumerate(chains):
    mask = sum(bit << place for place, bit in enumerate(inverted))
    lines.append(f"  length[{chain}] = {len(stages)};")
    lines.append(f"  offset[{chain}] = {offset};")
    lines.append(f"  stage_invert[{chain}] = {longest}'h{mask:x};")
    lines.append(f"  out_invert[{chain}] = 1'b{out_invert};")
    offset += len(stages)
lines.append("end")
lines.append("")
lines.append("task automatic read_stages;")
offset = 0
for chain, (stages, _, _) in enumerate(chains):
    for place, instance in enumerate(stages):
        lines.append(f"  stage_qn[{offset + place}] = dut.{raw_names[instance]} .QN;")
    offset += len(stages)
lines.append("endtask")
(work / "scan_chains.svh").write_text("\n".join(lines) + "\n")
for chain, (stages, inverted, out_invert) in enumerate(chains):
    print(f"scan_shift: chain {chain}, {len(stages)} flops, {sum(inverted)} SI paths inverted, scan_out path inverted {out_invert}")

# SIMULATION
image = work / "scan_shift.vvp"
command = ["iverilog", "-g2012", "-o", str(image), "-s", "rbit_scan_shift", f"-I{work}",
           f"-Prbit_scan_shift.MAX_LENGTH={longest}", f"-Prbit_scan_shift.TOTAL={total}",
           arguments.netlist, arguments.cells] + [str(model) for model in MACRO_MODELS] + [str(BENCH)]
with open(work / "compile.log", "w") as log:
    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
if result.returncode != 0:
    fail(f"iverilog stopped with code {result.returncode}, see {work / 'compile.log'}")
with open(work / "run.log", "w") as log:
    result = subprocess.run(["vvp", "-n", str(image), f"+seed={arguments.seed}"], stdout=log, stderr=subprocess.STDOUT)
lines = (work / "run.log").read_text().splitlines()
for line in lines:
    if line.startswith("scan_shift:"):
        print(line)
seconds = time.time() - start
verdicts = [line for line in lines if line.startswith("SCAN SHIFT ")]

# A faulty order file passes this script only by failing the named chain
if arguments.expect_chain is not None:
    caught = any(line.startswith(f"scan_shift: chain {arguments.expect_chain} ") and "expected" in line for line in lines)
    if verdicts == ["SCAN SHIFT FAIL"] and caught:
        print(f"scan_shift: {arguments.name} failed as expected on chain {arguments.expect_chain}, in {seconds:.0f} s")
        sys.exit(0)
    print(f"scan_shift: {arguments.name} FAIL, chain {arguments.expect_chain} was not reported")
    sys.exit(1)

if result.returncode != 0 or verdicts != ["SCAN SHIFT PASS"]:
    print(f"scan_shift: {arguments.name} FAIL in {seconds:.0f} s, log {work / 'run.log'}")
    sys.exit(1)
print(f"scan_shift: {arguments.name} PASS in {seconds:.0f} s")
