import gzip
import re
import subprocess
import sys
from collections import defaultdict

USAGE = """usage: cone_proof.py compare OLD_TABLE NEW_TABLE WORK LIBERTY...
       cone_proof.py prove NEW_TABLE DATABASE_TABLE CHANGED WORK GATES|- LIBERTY..."""
if len(sys.argv) < 3 or sys.argv[1] not in ("compare", "prove"):
    sys.exit(USAGE)
mode = sys.argv[1]
if mode == "compare":
    if len(sys.argv) < 6:
        sys.exit(USAGE)
    old_path, new_path, work = sys.argv[2:5]
    libraries = sys.argv[5:]
else:
    if len(sys.argv) < 8:
        sys.exit(USAGE)
    new_path, database_path, changed_path, work, gates_path = sys.argv[2:7]
    libraries = sys.argv[7:]
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")


def plain(name):
    return name.replace("\\", "")


# CELL FUNCTIONS
functions = {}
for path in libraries:
    cell = pin = None
    for line in (gzip.open(path, "rt") if path.endswith(".gz") else open(path)):
        match = re.match(r'\s*(cell|pin)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
        if match:
            if match.group(1) == "cell":
                cell = match.group(2)
            else:
                pin = match.group(2)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell:
            functions[(cell, pin)] = match.group(1).strip()
if not functions:
    sys.exit("cone_proof: FAIL, no cell function read from the Liberty files")


class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.kinds = {}
        self.pins = defaultdict(list)
        self.driver = {}
        self.outputs = {}
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "B":
                name, direction, net = fields[1:]
                if net and direction == "INPUT":
                    self.driver[net] = ("port", name)
                elif net and direction == "OUTPUT":
                    self.outputs[name] = net
            elif fields[0] == "I":
                self.masters[plain(fields[1])] = fields[2]
                self.kinds[plain(fields[1])] = fields[3]
            elif fields[0] == "P":
                inst, pin, direction, net = fields[1:]
                self.pins[plain(inst)].append([pin, direction, net])
                if net and direction == "OUTPUT":
                    self.driver[net] = ("pin", plain(inst), pin)
            else:
                sys.exit(f"cone_proof: FAIL, unparsed line in {path}: {line.strip()}")
        if not self.masters:
            sys.exit(f"cone_proof: FAIL, {path} holds no instances")

    def is_leaf_cell(self, inst):
        master = self.masters[inst]
        return bool(REGISTER.match(master)) or master.startswith("ICG") or self.kinds[inst] == "block"

    def net_of(self, inst, pin):
        if inst == "port":
            return self.outputs[pin]
        for name, direction, net in self.pins.get(inst, []):
            if name == pin:
                return net
        sys.exit(f"cone_proof: FAIL, no pin {inst}/{pin}")

    def connect(self, inst, pin, net):
        for entry in self.pins[inst]:
            if entry[0] == pin:
                entry[2] = net
                return
        sys.exit(f"cone_proof: FAIL, no pin {inst}/{pin}")

    # Register, clock gate and macro inputs and output ports
    def endpoints(self):
        found = set()
        for inst in self.masters:
            if self.is_leaf_cell(inst):
                found.update((inst, pin) for pin, direction, net in self.pins[inst] if direction == "INPUT" and net)
        found.update(("port", name) for name in self.outputs)
        return found

    # Leaves are registers, macros, clock gates and ports, named alike in both netlists
    def leaf(self, net):
        driver = self.driver.get(net)
        if driver is None:
            sys.exit(f"cone_proof: FAIL, net {net} has no driver")
        if driver[0] == "port":
            return "port:" + driver[1], None
        inst, pin = driver[1], driver[2]
        master = self.masters[inst]
        if self.is_leaf_cell(inst):
            return f"{inst}/{pin}", None
        if master.startswith("TIEHI"):
            return None, "1'b1"
        if master.startswith("TIELO"):
            return None, "1'b0"
        return None, None

    # Verilog of the cones of the given nets, one wire a gate, leaves as inputs
    def cones(self, nets, leaves, prefix):
        names = {}
        lines = []
        stack = list(nets)
        while stack:
            net = stack[-1]
            if net in names:
                stack.pop()
                continue
            leaf, constant = self.leaf(net)
            if leaf is not None:
                names[net] = leaves.setdefault(leaf, f"leaf_{len(leaves)}")
                stack.pop()
                continue
            if constant is not None:
                names[net] = constant
                stack.pop()
                continue
            inst, pin = self.driver[net][1], self.driver[net][2]
            inputs = [(p, n) for p, d, n in self.pins[inst] if d == "INPUT"]
            pending = [n for p, n in inputs if n and n not in names]
            if pending:
                if len(stack) > 500000:
                    sys.exit(f"cone_proof: FAIL, combinational loop through {inst}")
                stack.extend(pending)
                continue
            master = self.masters[inst]
            if (master, pin) not in functions:
                sys.exit(f"cone_proof: FAIL, no function for {master}/{pin}")
            values = {p: (names[n] if n else "1'b0") for p, n in inputs}
            text = re.sub(r"[A-Za-z_]\w*", lambda m: values.get(m.group(0), m.group(0)), functions[(master, pin)])
            if re.search(r"[A-Za-z_]\w*", re.sub(r"(leaf|\w+_wire)_\d+|1'b[01]", "", text)):
                sys.exit(f"cone_proof: FAIL, pin left in the function of {master}/{pin}: {text}")
            names[net] = f"{prefix}_wire_{len(names)}"
            lines.append(f"  wire {names[net]} = {text.replace('!', '~').replace('*', '&').replace('+', '|')};")
            stack.pop()
        return names, lines

    # Whether the cone of a net reaches one of the given registers
    def reaches(self, net, registers, memo):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo or not top:
                stack.pop()
                continue
            leaf, constant = self.leaf(top)
            if leaf is not None or constant is not None:
                memo[top] = leaf is not None and leaf.rsplit("/", 1)[0] in registers
                stack.pop()
                continue
            inputs = [n for p, d, n in self.pins[self.driver[top][1]] if d == "INPUT" and n]
            pending = [n for n in inputs if n not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[top] = any(memo[n] for n in inputs)
            stack.pop()
        return memo.get(net, False)


def write_module(file, name, netlist, endpoints, outputs, leaves, names, lines):
    ports = sorted(leaves.values()) + outputs
    file.write(f"module {name} ({', '.join(ports)});\n")
    file.writelines(f"  input {leaf};\n" for leaf in sorted(leaves.values()))
    file.writelines(f"  output {output};\n" for output in outputs)
    file.writelines(line + "\n" for line in lines)
    for output, (inst, pin) in zip(outputs, endpoints):
        file.write(f"  assign {output} = {names[netlist.net_of(inst, pin)]};\n")
    file.write("endmodule\n")


def write_cones(path, first, second, endpoints, leaves):
    outputs = [f"endpoint_{index}" for index in range(len(endpoints))]
    first_names, first_lines = first[1].cones([first[1].net_of(*e) for e in endpoints], leaves, first[0])
    second_names, second_lines = second[1].cones([second[1].net_of(*e) for e in endpoints], leaves, second[0])
    with open(path, "w") as file:
        for leaf, name in sorted(leaves.items(), key=lambda item: item[1]):
            file.write(f"// {name}: {leaf}\n")
        for output, (inst, pin) in zip(outputs, endpoints):
            file.write(f"// {output}: {inst}/{pin}\n")
        write_module(file, first[0], first[1], endpoints, outputs, leaves, first_names, first_lines)
        write_module(file, second[0], second[1], endpoints, outputs, leaves, second_names, second_lines)
    return len(first_lines), len(second_lines)


def yosys(script):
    with open(f"{work}/{mode}.ys", "w") as file:
        file.write(script)
    result = subprocess.run(["yosys", "-q", "-l", f"{work}/{mode}.log", f"{work}/{mode}.ys"], capture_output=True, text=True)
    try:
        log = open(f"{work}/{mode}.log").read()
    except OSError:
        log = ""
    return result, log


# COMPARISON OF TWO SYNTHESES
# Every endpoint of both netlists is proved equal or not by Yosys, with registers paired by
# name. An endpoint whose cone holds a register that is named in one netlist only (synthesis
# numbers anonymous flops afresh, and names a merged flop either way) cannot be paired here,
# and is listed apart.
if mode == "compare":
    old = Netlist(old_path)
    new = Netlist(new_path)
    common = sorted(old.endpoints() & new.endpoints())
    only = sorted(old.endpoints() ^ new.endpoints())
    if not common:
        sys.exit("cone_proof: FAIL, the netlists share no endpoint")
    old_registers = {inst for inst in old.masters if old.is_leaf_cell(inst)}
    new_registers = {inst for inst in new.masters if new.is_leaf_cell(inst)}
    unpaired = old_registers ^ new_registers
    old_memo, new_memo = {}, {}
    apart = [e for e in common if old.reaches(old.net_of(*e), unpaired, old_memo) or new.reaches(new.net_of(*e), unpaired, new_memo)]
    paired = [e for e in common if e not in set(apart)]
    leaves = {}
    old_gates, new_gates = write_cones(f"{work}/cones.v", ("old", old), ("new", new), paired, leaves)
    result, log = yosys(f"read_verilog {work}/cones.v\n"
                        "equiv_make old new equiv\n"
                        "hierarchy -top equiv\n"
                        "equiv_simple\n"
                        "equiv_status\n")
    match = re.search(r"Found (\d+) \$equiv cells", log)
    if result.returncode != 0 or not match:
        sys.exit(f"cone_proof: FAIL, Yosys did not finish the comparison (exit {result.returncode}): {result.stderr.strip()[:400]}")
    unproven = set(int(index) for index in re.findall(r"Unproven \$equiv \S+: \\endpoint_(\d+)", log))
    if int(match.group(1)) != len(paired):
        sys.exit(f"cone_proof: FAIL, {match.group(1)} equivalence cells for {len(paired)} endpoints")
    changed = [paired[index] for index in sorted(unproven)]
    with open(f"{work}/changed.tsv", "w") as file:
        for inst, pin in changed:
            file.write(f"changed\t{'port' if inst == 'port' else 'register'}\t{inst}\t{pin}\n")
        for inst, pin in apart:
            file.write(f"apart\t{inst}\t{pin}\n")
        for inst, pin in only:
            file.write(f"only\t{inst}\t{pin}\n")
    print(f"cone_proof: {len(paired)} endpoints compared ({old_gates} and {new_gates} gates), {len(changed)} differ: "
          + ", ".join(f"{inst}/{pin}" for inst, pin in changed))
    print(f"cone_proof: {len(apart)} endpoints read a register named in one netlist only, "
          f"{len(only)} endpoints are in one netlist only (see {work}/changed.tsv)")
    sys.exit(0)

# PROOF OF THE DATABASE'S CONES
new = Netlist(new_path)
database = Netlist(database_path)
endpoints = []
for line in open(changed_path):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "changed":
        role, owner, pin = fields[1:]
        endpoints.append((plain(owner), pin))
if not endpoints:
    sys.exit(f"cone_proof: FAIL, {changed_path} names no changed endpoint")

# With a gate file the gates go into the database's netlist here, as metal_GATE cells on
# metal_GATE nets, so that the mapping is proved before any spare is picked
if gates_path != "-":
    rows = [line.rstrip("\n").split("\t") for line in open(gates_path) if line.strip() and not line.startswith("#")]
    if not rows:
        sys.exit(f"cone_proof: FAIL, {gates_path} holds no gate")
    start_net = {}
    for gate, master, pin, target in rows:
        if "/" in target:
            inst, target_pin = target.rsplit("/", 1)
            start_net[target] = database.net_of(inst, target_pin)
    for gate, master, pin, target in rows:
        cell = "metal_" + gate
        if cell not in database.masters:
            database.masters[cell] = f"{master}_ASAP7_75t_L"
            database.kinds[cell] = "cell"
            database.pins[cell].append(["Y", "OUTPUT", cell])
            database.driver[cell] = ("pin", cell, "Y")
        if pin == "Y":
            inst, target_pin = target.rsplit("/", 1)
            database.connect(inst, target_pin, cell)
        else:
            database.pins[cell].append([pin, "INPUT", start_net[target] if "/" in target else "metal_" + target])

leaves = {}
new_gates, database_gates = write_cones(f"{work}/cones.v", ("synthesis", new), ("database", database), endpoints, leaves)
result, log = yosys(f"read_verilog {work}/cones.v\n"
                    "miter -equiv -flatten -make_assert synthesis database miter\n"
                    "hierarchy -top miter\n"
                    "sat -verify -prove-asserts -show-inputs -show-outputs miter\n")
endpoint_list = ", ".join(f"{inst}/{pin}" for inst, pin in endpoints)
if result.returncode == 0 and "SUCCESS!" in log:
    print(f"cone_proof: PASS, {endpoint_list} equal on {len(leaves)} leaves "
          f"({new_gates} synthesized and {database_gates} database gates)")
    sys.exit(0)
if "FAIL!" in log:
    print(f"cone_proof: FAIL, the database's cones differ from the synthesis at {endpoint_list}; the counterexample is in {work}/{mode}.log")
    sys.exit(1)
sys.exit(f"cone_proof: FAIL, Yosys did not finish the proof (exit {result.returncode}): {result.stderr.strip()[:400]}")
