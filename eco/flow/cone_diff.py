import gzip
import hashlib
import re
import shutil
import subprocess
import sys
import tempfile
from collections import defaultdict

if len(sys.argv) < 7:
    sys.exit("usage: cone_diff.py FROZEN_SYNTH START NEW_SYNTH PLAN REPORT LIBERTY...")

frozen_path, start_path, new_path, plan_path, report_path = sys.argv[1:6]
ANONYMOUS = re.compile(r"^_\d+_$")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")

# Each net is simulated on this many random patterns at once, one bit a pattern. Equal
# values on all of them only make two nets candidates: a decoder term or a wide OR is
# nearly constant, so unrelated nets of that kind agree on every pattern. A frozen net is
# reused for a new one only where a solver proves the two functions equal.
PATTERNS = 8192
CANDIDATES = 4
PROOF_SECONDS = 20
MASK = (1 << PATTERNS) - 1

# CELL FUNCTIONS
functions = {}
for path in sys.argv[6:]:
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
            text = match.group(1).strip().replace("!", "~").replace("*", "&").replace("+", "|")
            functions[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
if not functions:
    sys.exit("cone_diff: FAIL, no cell function read from the Liberty files")


# Liberty functions evaluated on these give SMT-LIB terms
class Term:
    def __init__(self, text):
        self.text = text

    @staticmethod
    def of(value):
        if isinstance(value, Term):
            return value.text
        if value in (0, 1):
            return "true" if value else "false"
        sys.exit(f"cone_diff: FAIL, a cell function gave {value!r}")

    def __and__(self, other):
        return Term(f"(and {self.text} {Term.of(other)})")

    def __or__(self, other):
        return Term(f"(or {self.text} {Term.of(other)})")

    def __xor__(self, other):
        return Term(f"(xor {self.text} {Term.of(other)})")

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__

    def __invert__(self):
        return Term(f"(not {self.text})")


def random_value(name):
    data = b""
    seed = name.encode()
    while len(data) * 8 < PATTERNS:
        seed = hashlib.sha512(seed).digest()
        data += seed
    return int.from_bytes(data, "little") & MASK


class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.kinds = {}
        self.location = {}
        self.pins = defaultdict(list)
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "B":
                name, direction, net = fields[1:]
                self.ports[name] = (direction, net)
                if net and direction == "INPUT":
                    self.driver[net] = ("port", name)
                elif net:
                    self.loads[net].append(("port", name))
            elif fields[0] == "I":
                name, master, kind, x, y = fields[1:]
                self.masters[name] = master
                self.kinds[name] = kind
                self.location[name] = (int(x), int(y))
            elif fields[0] == "P":
                inst, pin, direction, net = fields[1:]
                self.pins[inst].append((pin, direction, net))
                if net and direction == "OUTPUT":
                    self.driver[net] = ("pin", inst, pin)
                elif net:
                    self.loads[net].append(("pin", inst, pin))
            else:
                sys.exit(f"cone_diff: FAIL, unparsed line in {path}: {line.strip()}")
        if not self.masters or not self.ports:
            sys.exit(f"cone_diff: FAIL, {path} holds no instances or no ports")
        self.hashes = {}
        self.keys = {}

    def role(self, inst):
        master = self.masters[inst]
        if self.kinds[inst] == "block":
            return "macro"
        if self.kinds[inst] == "fill":
            return "fill"
        if re.match(r"^(DFF|SDF|DHL|DLL)", master):
            return "register"
        if master.startswith("ICG"):
            return "gate_cell"
        return "logic"

    def net_of(self, inst, pin):
        for name, direction, net in self.pins[inst]:
            if name == pin:
                return net
        return ""

    def inputs(self, inst):
        return [(pin, net) for pin, direction, net in self.pins[inst] if direction == "INPUT"]

    def register_key(self, inst):
        return self.keys.get(inst, inst)

    # Value of a net on the random patterns. Registers, ports, macro pins and clock
    # gates are the leaves, each with its own patterns drawn from its name.
    def cone(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.hashes:
                stack.pop()
                continue
            driver = self.driver.get(top)
            if driver is None:
                self.hashes[top] = 0
                stack.pop()
                continue
            if driver[0] == "port":
                self.hashes[top] = random_value("port:" + driver[1])
                stack.pop()
                continue
            inst, pin = driver[1], driver[2]
            role = self.role(inst)
            if role == "register":
                self.hashes[top] = random_value(f"register:{self.register_key(inst)}/{pin}")
                stack.pop()
                continue
            if role in ("macro", "gate_cell"):
                self.hashes[top] = random_value(f"{role}:{inst}/{pin}")
                stack.pop()
                continue
            pending = [n for p, n in self.inputs(inst) if n and n not in self.hashes]
            if pending:
                if len(stack) > 200000:
                    sys.exit(f"cone_diff: FAIL, combinational loop through {inst}")
                stack.extend(pending)
                continue
            master = self.masters[inst]
            if master.startswith("TIEHI"):
                value = MASK
            elif master.startswith("TIELO"):
                value = 0
            elif (master, pin) in functions:
                values = {p: (self.hashes[n] if n else 0) for p, n in self.inputs(inst)}
                value = eval(functions[(master, pin)], {}, values) & MASK
            else:
                sys.exit(f"cone_diff: FAIL, no function for {master}/{pin}")
            self.hashes[top] = value
            stack.pop()
        return self.hashes[net]

    # Name of the leaf that drives a net, as in cone(), or None for a logic gate
    def leaf(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return "false"
        if driver[0] == "port":
            return "port:" + driver[1]
        inst, pin = driver[1], driver[2]
        role = self.role(inst)
        if role == "register":
            return f"register:{self.register_key(inst)}/{pin}"
        if role in ("macro", "gate_cell"):
            return f"{role}:{inst}/{pin}"
        if self.masters[inst].startswith("TIEHI"):
            return "true"
        if self.masters[inst].startswith("TIELO"):
            return "false"
        return None

    # SMT-LIB definitions of a net's cone, one constant a net, written once each
    def formula(self, net, prefix, written, leaves, lines):
        stack = [net]
        while stack:
            top = stack[-1]
            if (prefix, top) in written:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                if leaf in ("true", "false"):
                    written[(prefix, top)] = leaf
                else:
                    if leaf not in leaves:
                        leaves[leaf] = f"l{len(leaves)}"
                        lines.append(f"(declare-const {leaves[leaf]} Bool)")
                    written[(prefix, top)] = leaves[leaf]
                stack.pop()
                continue
            inst, pin = self.driver[top][1], self.driver[top][2]
            pending = [n for p, n in self.inputs(inst) if n and (prefix, n) not in written]
            if pending:
                stack.extend(pending)
                continue
            master = self.masters[inst]
            if (master, pin) not in functions:
                sys.exit(f"cone_diff: FAIL, no function for {master}/{pin}")
            values = {p: Term(written[(prefix, n)] if n else "false") for p, n in self.inputs(inst)}
            term = eval(functions[(master, pin)], {}, values)
            name = f"{prefix}{len(written)}"
            lines.append(f"(define-fun {name} () Bool {Term.of(term)})")
            written[(prefix, top)] = name
            stack.pop()
        return written[(prefix, net)]

    # The clock port or clock gate behind a clock pin
    def clock_source(self, net):
        while net:
            driver = self.driver.get(net)
            if driver is None:
                return "undriven"
            if driver[0] == "port":
                return "port:" + driver[1]
            inst = driver[1]
            if self.role(inst) == "gate_cell":
                return "clock_gate:" + inst
            if not PASS_THROUGH.match(self.masters[inst]):
                return "cell:" + inst
            net = self.inputs(inst)[0][1]
        return "open"

    def is_clock_pin(self, inst, pin):
        role = self.role(inst)
        return (role in ("register", "gate_cell") and pin == "CLK") or (role == "macro" and pin.endswith("clk"))

    # Endpoints: register and clock gate inputs, macro inputs and output ports
    def endpoints(self):
        found = {}
        for inst in self.masters:
            role = self.role(inst)
            if role not in ("register", "gate_cell", "macro"):
                continue
            owner = self.register_key(inst) if role == "register" else inst
            for pin, net in self.inputs(inst):
                if self.is_clock_pin(inst, pin):
                    found[(role, owner, pin)] = "clock " + self.clock_source(net)
                else:
                    found[(role, owner, pin)] = self.cone(net) if net else "open"
        for port, (direction, net) in self.ports.items():
            if direction == "OUTPUT":
                found[("port", port, "")] = self.cone(net) if net else "open"
        return found

    # Registers without a name are known by their clock and the cone at their D
    def name_anonymous(self):
        anonymous = [inst for inst in self.masters if self.role(inst) == "register" and ANONYMOUS.match(inst)]
        for inst in anonymous:
            self.keys[inst] = "anonymous"
        self.hashes = {}
        named = {}
        for inst in sorted(anonymous):
            key = "anonymous:" + self.clock_source(self.net_of(inst, "CLK")) + ":" + \
                hashlib.sha1(str(self.cone(self.net_of(inst, "D"))).encode()).hexdigest()
            while key in named.values():
                key += "+"
            named[inst] = key
        self.keys = named
        self.hashes = {}


frozen = Netlist(frozen_path)
start = Netlist(start_path)
new = Netlist(new_path)
for netlist in (frozen, new):
    netlist.name_anonymous()

# RENAMED REGISTERS
# Synthesis can give a merged flop either of its names (the top bit of a binary and a
# Gray count). A register that is only in one netlist is paired with one that is only in
# the other when both have the same clock and, with every unpaired register as one
# neutral leaf, the same function at D. The pairs are checked again with all names set.
def unpaired(netlist, other):
    names = {other.register_key(inst) for inst in other.masters if other.role(inst) == "register"}
    return [inst for inst in netlist.masters
            if netlist.role(inst) == "register" and netlist.register_key(inst) not in names]


def data_values(netlist, registers):
    saved = dict(netlist.keys)
    for inst in registers:
        netlist.keys[inst] = "unpaired"
    netlist.hashes = {}
    values = {}
    for inst in registers:
        values.setdefault((netlist.clock_source(netlist.net_of(inst, "CLK")), netlist.cone(netlist.net_of(inst, "D"))), []).append(inst)
    netlist.keys = saved
    netlist.hashes = {}
    return values


old_only = unpaired(frozen, new)
new_only = unpaired(new, frozen)
old_values = data_values(frozen, old_only)
renamed = 0
for value, registers in data_values(new, new_only).items():
    if len(registers) == 1 and len(old_values.get(value, [])) == 1:
        new.keys[registers[0]] = frozen.register_key(old_values[value][0])
        renamed += 1

old_endpoints = frozen.endpoints()
new_endpoints = new.endpoints()

# Database instance of a register key, through the frozen netlist's names
frozen_by_key = {frozen.register_key(inst): inst for inst in frozen.masters if frozen.role(inst) == "register"}
new_by_key = {new.register_key(inst): inst for inst in new.masters if new.role(inst) == "register"}
changed = sorted(key for key, value in new_endpoints.items() if old_endpoints.get(key) != value)
removed = sorted(key for key in old_endpoints if key not in new_endpoints)
added_registers = sorted(key for key in new_by_key if key not in frozen_by_key)
removed_registers = sorted(key for key in frozen_by_key if key not in new_by_key)

for key in frozen_by_key:
    if frozen_by_key[key] not in start.masters:
        sys.exit(f"cone_diff: FAIL, register {frozen_by_key[key]} of the frozen netlist is not in the database")

# Frozen nets by their cone, for logic that the database already holds
frozen_nets = {}
for net in sorted(frozen.driver):
    if frozen.driver[net][0] == "pin" and frozen.role(frozen.driver[net][1]) == "logic" and net in start.driver:
        same = frozen_nets.setdefault(frozen.cone(net), [])
        if len(same) < CANDIDATES:
            same.append(net)

# PROOFS
# Every logic net in the new cones of the changed endpoints whose values match a frozen
# net's is checked by z3, one query a pair: unsat proves the two equal. A pair that is sat,
# unknown or timed out is not reused, and its gates are copied instead.
def new_logic_nets(nets):
    found, stack = set(), list(nets)
    while stack:
        net = stack.pop()
        if not net or net in found or new.leaf(net) is not None:
            continue
        found.add(net)
        stack.extend(n for p, n in new.inputs(new.driver[net][1]))
    return sorted(found)


def prove(pairs):
    if not pairs:
        return set()
    solver = shutil.which("z3")
    if solver is None:
        sys.exit("cone_diff: FAIL, z3 is not on PATH")
    lines, written, leaves, queries = [f"(set-option :timeout {PROOF_SECONDS * 1000})"], {}, {}, []
    for new_net, frozen_net in pairs:
        a = new.formula(new_net, "n", written, leaves, lines)
        b = frozen.formula(frozen_net, "f", written, leaves, lines)
        queries.append(f"(push 1)(assert (not (= {a} {b})))(check-sat)(pop 1)")
    with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as file:
        file.write("\n".join(lines + queries) + "\n")
    result = subprocess.run([solver, "-smt2", file.name], capture_output=True, text=True,
                            timeout=PROOF_SECONDS * len(pairs) + 600)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(a not in ("sat", "unsat", "unknown") for a in answers):
        sys.exit(f"cone_diff: FAIL, z3 gave {len(answers)} answers for {len(pairs)} queries: {result.stderr.strip()[:400]}")
    return {pair for pair, answer in zip(pairs, answers) if answer == "unsat"}


def changed_nets():
    nets = []
    for role, owner, pin in changed:
        if role == "port":
            nets.append(new.ports[owner][1])
            continue
        new_inst = new_by_key[owner] if role == "register" else owner
        if not new.is_clock_pin(new_inst, pin):
            nets.append(new.net_of(new_inst, pin))
    return nets


pairs = [(net, same) for net in new_logic_nets(changed_nets()) for same in frozen_nets.get(new.cone(net), [])]
proved = prove(pairs)
proved_for = {}
for net, same in pairs:
    if (net, same) in proved:
        proved_for.setdefault(net, same)
refused = len({net for net, same in pairs} - set(proved_for))

plan = []
counter = {"cell": 0, "net": 0}
realized = {}
reused = set()
copied = []


def fresh(kind):
    counter[kind] += 1
    return f"eco_{kind}_{counter[kind]}"


def database_register(key):
    if key in frozen_by_key:
        return frozen_by_key[key]
    return new_by_key[key]


def output_net(inst, pin):
    # The register's own output net in the database, made if the pin has none
    if inst in start.masters:
        net = start.net_of(inst, pin)
        if net:
            return net
    name = ("eco_net_q_" + inst) if inst not in start.masters else fresh("net")
    name = re.sub(r"[^A-Za-z0-9_]", "_", name)
    plan.append(("connect", inst, pin, name))
    return name


def port_net(port):
    net = start.ports[port][1]
    loads = start.loads.get(net, [])
    if len(loads) == 1 and loads[0][0] == "pin" and start.masters[loads[0][1]].startswith("BUF"):
        return start.net_of(loads[0][1], "Y")
    return net


def realize(net):
    stack = [net]
    while stack:
        top = stack[-1]
        if top in realized:
            stack.pop()
            continue
        driver = new.driver.get(top)
        if driver is None:
            sys.exit(f"cone_diff: FAIL, net {top} of the new netlist has no driver")
        if driver[0] == "port":
            realized[top] = port_net(driver[1])
            stack.pop()
            continue
        inst, pin = driver[1], driver[2]
        role = new.role(inst)
        if role == "register":
            realized[top] = output_net(database_register(new.register_key(inst)), pin)
            stack.pop()
            continue
        if role in ("macro", "gate_cell"):
            if inst not in start.masters:
                sys.exit(f"cone_diff: FAIL, {role} {inst} of the new netlist is not in the database")
            realized[top] = output_net(inst, pin)
            stack.pop()
            continue
        # Buffers are left to repair
        if PASS_THROUGH.match(new.masters[inst]) and new.masters[inst].startswith(("BUF", "HB")):
            source = new.inputs(inst)[0][1]
            if source not in realized:
                stack.append(source)
                continue
            realized[top] = realized[source]
            stack.pop()
            continue
        same = proved_for.get(top)
        if same is not None:
            realized[top] = same
            reused.add(same)
            stack.pop()
            continue
        pending = [n for p, n in new.inputs(inst) if n and n not in realized]
        if pending:
            stack.extend(pending)
            continue
        cell = fresh("cell")
        copied.append((cell, inst, new.masters[inst]))
        plan.append(("create", cell, new.masters[inst]))
        for p, n in new.inputs(inst):
            if n:
                plan.append(("connect", cell, p, realized[n]))
        for p, direction, n in new.pins[inst]:
            if direction == "OUTPUT" and n:
                realized[n] = fresh("net")
                plan.append(("connect", cell, p, realized[n]))
        stack.pop()
    return realized[net]


# NEW REGISTERS
for key in added_registers:
    inst = new_by_key[key]
    plan.append(("create", inst, new.masters[inst]))
    plan.append(("register", inst, new.masters[inst]))

# CHANGED ENDPOINTS
for role, owner, pin in changed:
    if role == "port":
        plan.append(("port", owner, realize(new.ports[owner][1])))
        continue
    inst = database_register(owner) if role == "register" else owner
    new_inst = new_by_key[owner] if role == "register" else owner
    net = new.net_of(new_inst, pin)
    if role in ("gate_cell", "macro") and inst not in start.masters:
        sys.exit(f"cone_diff: FAIL, {role} {inst} is new, which this stage does not place")
    if new.is_clock_pin(new_inst, pin):
        plan.append(("clock", inst, pin, new.clock_source(net).split(":", 1)[1]))
    else:
        plan.append(("connect", inst, pin, realize(net)))

for role, owner, pin in removed:
    if role == "register" and owner in removed_registers:
        continue
    sys.exit(f"cone_diff: FAIL, endpoint {role} {owner} {pin} is gone from the new netlist")
for key in removed_registers:
    plan.append(("remove", frozen_by_key[key]))

# Creations first, so that every connection finds its cell
order = {"create": 0, "register": 1, "connect": 2, "port": 3, "clock": 4, "remove": 5}
plan.sort(key=lambda step: order[step[0]])
with open(plan_path, "w") as file:
    for step in plan:
        file.write("\t".join(step) + "\n")

with open(report_path, "w") as file:
    file.write(f"registers added\t{len(added_registers)}\n")
    file.write(f"registers removed\t{len(removed_registers)}\n")
    file.write(f"registers renamed\t{renamed}\n")
    file.write(f"endpoints changed\t{len(changed)}\n")
    file.write(f"cells copied\t{len(copied)}\n")
    file.write(f"nets reused\t{len(reused)}\n")
    file.write(f"candidate pairs\t{len(pairs)}\n")
    file.write(f"pairs proved equal\t{len(proved)}\n")
    file.write(f"nets matched on patterns but not proved\t{refused}\n")
    for role, owner, pin in changed:
        file.write(f"changed\t{role}\t{owner}\t{pin}\n")
    for cell, inst, master in copied:
        file.write(f"copied\t{cell}\t{inst}\t{master}\n")
    for net, same in pairs:
        file.write(f"{'proved' if (net, same) in proved else 'refused'}\t{net}\t{same}\n")
print(f"cone_diff: {len(added_registers)} registers added, {len(removed_registers)} removed, "
      f"{len(changed)} endpoints changed, {len(copied)} cells copied, {len(reused)} frozen nets reused, "
      f"{len(proved)} of {len(pairs)} candidate pairs proved equal")
