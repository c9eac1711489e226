#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists.

usage: eco_cones.py OLD_NETLIST NEW_NETLIST DB_INSTANCES LEF... --liberty LIB... [--copy PATTERN...]
                    --tcl OUT.tcl --report OUT.txt

Every net of both netlists gets a structural signature: a register, macro or port output is named, a buffer passes
its input's signature on, a clock gate is its enable and clock, and any other gate is its function and its inputs'
signatures. A register of the new netlist whose input signatures differ from its namesake's in the old one is
changed, and one without a namesake is new. The fan-in cones of those registers' inputs are copied from the new
netlist gate by gate, down to nets whose signature the old netlist already has and whose driver stands in the
routed database (DB_INSTANCES lists its instances and masters), which are reused.
"""

import argparse
import re
import sys

sys.setrecursionlimit(200000)

SEQUENTIAL = ("DFFHQN", "SDFH", "ICG", "DHLx", "DLLx")
MACROS = ("fakeram", "fakeregfile")


# NETLIST
class Netlist:
    def __init__(self, path):
        self.inputs = set()
        self.outputs = set()
        self.insts = {}          # name -> (master, {pin: net})
        self.path = path
        self.read(path)

    def read(self, path):
        text = open(path).read()
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in [n.strip() for n in names.split(",")]:
                bits = [name]
                if width:
                    high, low = [int(v) for v in width[1:-1].split(":")]
                    bits = ["%s[%d]" % (name, i) for i in range(min(low, high), max(low, high) + 1)]
                (self.inputs if direction == "input" else self.outputs).update(bits)
        body = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", "", text, flags=re.S)
        statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
        connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
        for match in statement.finditer(body):
            if match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {}
            for pin, net in connection.findall(match.group(3)):
                net = net.strip()
                if net.startswith("{"):
                    bits = [normal_net(bit) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins["%s[%d]" % (pin, index)] = bit
                elif net:
                    pins[pin] = normal_net(net)
            self.insts[match.group(2)] = (match.group(1), pins)
        if not self.insts:
            raise SystemExit("eco_cones: no cells read from %s" % path)


def normal_net(net):
    return re.sub(r"\s+\[", "[", net.strip())


def function(master):
    match = re.match(r"^([A-Z]+[0-9]*)x", master)
    if master.startswith(MACROS):
        return master
    if not match:
        raise SystemExit("eco_cones: no function in master name %s" % master)
    return match.group(1)


def same_function(master):
    # The scan stage swaps every DFFHQN for the SDFH of the same drive, whose QN is the same output.
    kind = function(master)
    return "DFFHQN" if kind == "SDFH" else kind


def is_sequential(master):
    return master.startswith(SEQUENTIAL) or master.startswith(MACROS)


def db_name(name):
    name = name[1:] if name.startswith("\\") else name
    return name.replace("[", "\\[").replace("]", "\\]")


# PIN DIRECTIONS
def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
    return outputs


# CELL FUNCTIONS
def read_liberty_functions(paths):
    import gzip
    functions = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for cell, body in re.findall(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{(.*?)(?=\bcell\s*\(|\Z)", text, re.S):
            for pin, expression in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bfunction\s*:\s*\"([^\"]+)\"", body, re.S):
                functions[(cell, pin)] = expression
    if not functions:
        raise SystemExit("eco_cones: no cell functions read from the Liberty files")
    return functions


def python_expression(expression):
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if "'" in expression:
        raise SystemExit("eco_cones: postfix negation in %s is not read" % expression)
    return compile(expression, "function", "eval")


# SIGNATURES
class Signatures:
    def __init__(self, netlist, lef_outputs):
        self.netlist = netlist
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in netlist.insts.items():
            if master not in lef_outputs:
                raise SystemExit("eco_cones: master %s not in the LEFs" % master)
            for pin, net in pins.items():
                if pin in lef_outputs[master]:
                    if net in self.driver:
                        raise SystemExit("eco_cones: net %s has two drivers" % net)
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.lef_outputs = lef_outputs
        self.ids = {}
        self.memo = {}
        self.values = {}

    def intern(self, key):
        return self.ids.setdefault(key, len(self.ids))

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        if net in self.netlist.inputs:
            value = self.intern(("port", net))
        elif net not in self.driver:
            raise SystemExit("eco_cones: net %s of %s has no driver" % (net, self.netlist.path))
        else:
            name, pin = self.driver[net]
            master, pins = self.netlist.insts[name]
            kind = function(master)
            inputs = sorted(p for p in pins if p not in self.lef_outputs[master])
            if is_sequential(master):
                value = self.intern(("register", name, pin))
            elif kind in ("TIEHI", "TIELO"):
                value = self.intern((kind,))
            elif kind == "BUF":
                value = self.of(pins["A"])
            else:
                value = self.intern((kind, pin) + tuple((p, self.of(pins[p])) for p in inputs))
        self.memo[net] = value
        return value


    def value(self, net, boundary, functions, mask):
        if net in self.values:
            return self.values[net]
        signature = self.of(net)
        if signature in boundary:
            result = boundary[signature]
        else:
            name, pin = self.driver[net]
            master, pins = self.netlist.insts[name]
            kind = function(master)
            if kind == "TIEHI":
                result = mask
            elif kind == "TIELO":
                result = 0
            else:
                code = functions.get((master, pin))
                if code is None:
                    raise SystemExit("eco_cones: no function for %s/%s" % (master, pin))
                inputs = {p: self.value(n, boundary, functions, mask) for p, n in pins.items()
                          if p not in self.lef_outputs[master]}
                result = eval(code, {}, inputs) & mask
        self.values[net] = result
        return result


# PATCH
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("db_instances")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--copy", nargs="*", default=[],
                        help="register name patterns whose differing cones are copied even where they simulate equal")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lef_outputs = read_lef_outputs(args.lefs)
    old = Netlist(args.old)
    new = Netlist(args.new)
    if old.inputs != new.inputs or old.outputs != new.outputs:
        raise SystemExit("eco_cones: the two netlists have different ports")
    # Synthesis keeps one register of each merged pair, and its choice of name can change between runs: a register
    # of the old netlist with no namesake takes the name of the one new register of its module, master, bit and kind.
    renamed = []
    old_registers = {n for n, (m, _) in old.insts.items() if is_sequential(m)}
    new_registers = {n for n, (m, _) in new.insts.items() if is_sequential(m)}

    def shape(name):
        match = re.match(r"^(.*)\.[^.\[]+(\[\d+\])?(\$.*)?$", name)
        return match.groups() if match else (name,)

    for name in sorted(old_registers - new_registers):
        candidates = [n for n in sorted(new_registers - old_registers)
                      if shape(n) == shape(name) and new.insts[n][0] == old.insts[name][0]]
        if len(candidates) == 1:
            new.insts[name] = new.insts.pop(candidates[0])
            new_registers = (new_registers - {candidates[0]}) | {name}
            renamed.append((candidates[0], name))
    # Clock gates that synthesis names by number are matched by the registers that they clock, new ones left out.
    def clocked(netlist):
        gates = {}
        outputs = {}
        for name, (master, pins) in netlist.insts.items():
            if function(master) == "ICG":
                outputs[pins["GCLK"]] = name
                gates[name] = set()
        for name, (master, pins) in netlist.insts.items():
            if "CLK" in pins and pins["CLK"] in outputs and function(master) != "ICG":
                gates[outputs[pins["CLK"]]].add(name)
        return gates

    old_gates = clocked(old)
    new_gates = clocked(new)
    created_registers = new_registers - old_registers
    old_by_set = {}
    for name, registers in old_gates.items():
        if name not in new_gates:
            old_by_set.setdefault(frozenset(registers), []).append(name)
    gate_names = {}
    for name in sorted(new_gates):
        if name in old_gates and frozenset(old_gates[name]) == frozenset(new_gates[name] - created_registers):
            continue
        key = frozenset(new_gates[name] - created_registers)
        if key and len(old_by_set.get(key, [])) == 1:
            gate_names[name] = old_by_set.pop(key)[0]
    # Numbered names are reused for other cells between runs, so a cell that holds a gate's old name moves aside.
    targets = set(gate_names.values())
    insts = {}
    for name, cell in new.insts.items():
        if name in gate_names:
            insts[gate_names[name]] = cell
            renamed.append((name, gate_names[name]))
        elif name in targets:
            insts["eco_displaced" + name] = cell
        else:
            insts[name] = cell
    new.insts = insts
    old_registers = {n for n, (m, _) in old.insts.items() if is_sequential(m)}
    new_registers = {n for n, (m, _) in new.insts.items() if is_sequential(m)}
    old_signatures = Signatures(old, lef_outputs)
    new_signatures = Signatures(new, lef_outputs)
    new_signatures.ids = old_signatures.ids

    database = {}
    for line in open(args.db_instances):
        words = line.split()
        if len(words) == 2:
            database[words[0]] = words[1]
    if not database:
        raise SystemExit("eco_cones: no instances in %s" % args.db_instances)

    # Old nets by signature, each with a driver that still stands in the database with its function.
    old_source = {}
    for net in sorted(old_signatures.driver):
        name, pin = old_signatures.driver[net]
        master = old.insts[name][0]
        if function(master) == "BUF":
            continue
        stored = database.get(db_name(name))
        if stored is None or same_function(stored) != same_function(master):
            continue
        old_source.setdefault(old_signatures.of(net), (name, pin))
    for net in old.inputs:
        old_source.setdefault(old_signatures.of(net), ("port", net))

    # Changed, new and missing registers
    changed = []
    created = []
    for name in sorted(new.insts):
        master, pins = new.insts[name]
        if not is_sequential(master):
            continue
        inputs = sorted(p for p in pins if p not in lef_outputs[master])
        if name not in old.insts:
            created.append(name)
            continue
        old_pins = old.insts[name][1]
        if "CLK" in pins and old_signatures.of(old_pins["CLK"]) != new_signatures.of(pins["CLK"]):
            raise SystemExit("eco_cones: register %s changes its clock" % name)
        differing = [p for p in inputs
                     if p != "CLK" and (p not in old_pins or old_signatures.of(old_pins[p]) != new_signatures.of(pins[p]))]
        if differing:
            changed.append((name, differing))
    # Structure alone differs wherever the mapper chose other gates, so each differing input is simulated on both
    # netlists from the same random register, port and macro values, and only one that differs in some vector is
    # taken as changed. Sign-off's equivalence check proves the patched netlist against the new one.
    liberty = {key: python_expression(text) for key, text in read_liberty_functions(args.liberty).items()}
    import random
    generator = random.Random(1)
    width = 65536
    mask = (1 << width) - 1
    structural = len(changed)
    # Wide OR and AND terms (a busy flag over many stages, say) change only where every other term is 0 or 1, so
    # the rounds also draw inputs that are 1 with a probability of 1/8, 1/32 and 1/128, and 0 with those.
    found = set()
    for ones, zeros in ((0, 0), (0, 0), (3, 0), (0, 3), (5, 0), (0, 5), (7, 0), (0, 7)):
        boundary = {}
        for key, index in old_signatures.ids.items():
            if key[0] in ("port", "register"):
                word = generator.getrandbits(width)
                for _ in range(ones - 1 if ones else 0):
                    word &= generator.getrandbits(width)
                for _ in range(zeros - 1 if zeros else 0):
                    word |= generator.getrandbits(width)
                boundary[index] = word
        old_signatures.values = {}
        new_signatures.values = {}
        for name, differing in changed:
            old_pins = old.insts[name][1]
            new_pins = new.insts[name][1]
            for p in differing:
                if (name, p) in found:
                    continue
                if p not in old_pins or (old_signatures.value(old_pins[p], boundary, liberty, mask)
                                         != new_signatures.value(new_pins[p], boundary, liberty, mask)):
                    found.add((name, p))
    import fnmatch
    for name, differing in changed:
        plain = name[1:] if name.startswith("\\") else name
        if any(fnmatch.fnmatchcase(plain, pattern) for pattern in args.copy):
            found.update((name, p) for p in differing)
    changed = [(name, [p for p in differing if (name, p) in found]) for name, differing in changed]
    changed = [(name, differing) for name, differing in changed if differing]
    missing = sorted(n for n, (m, _) in old.insts.items() if is_sequential(m) and n not in new.insts)
    if missing:
        raise SystemExit("eco_cones: registers of the old netlist missing from the new one: %s" % " ".join(missing[:20]))
    outputs_changed = sorted(p for p in new.outputs
                             if p in new_signatures.driver
                             and old_signatures.of(p) != new_signatures.of(p))

    # Cone copy
    cells = []              # (new name, master, {pin: reference})
    resolved = {}
    counter = {"cell": 0}
    reused = set()

    def resolve(net):
        if net in resolved:
            return resolved[net]
        signature = new_signatures.of(net)
        driver = new_signatures.driver.get(net)
        if driver and driver[0] in created:
            reference = ("driver", db_name(driver[0]), driver[1])
        elif signature in old_source:
            source = old_source[signature]
            reference = ("port", source[1]) if source[0] == "port" else ("driver", db_name(source[0]), source[1])
            reused.add(reference)
        elif net in new.inputs:
            reference = ("port", net)
        else:
            name, pin = driver
            master, pins = new.insts[name]
            if is_sequential(master):
                raise SystemExit("eco_cones: register %s of a changed cone has no namesake" % name)
            if function(master) == "BUF":
                reference = resolve(pins["A"])
            else:
                counter["cell"] += 1
                cell_name = "eco1_cell_%d" % counter["cell"]
                connections = {}
                for p, n in sorted(pins.items()):
                    if p not in lef_outputs[master]:
                        connections[p] = resolve(n)
                cells.append((cell_name, master, connections, pin))
                reference = ("driver", cell_name, pin)
        resolved[net] = reference
        return reference

    reconnect = []
    for name, differing in changed:
        master, pins = new.insts[name]
        for p in differing:
            reconnect.append((db_name(name), p, resolve(pins[p])))
    flops = []
    for name in created:
        master, pins = new.insts[name]
        if function(master) != "DFFHQN":
            raise SystemExit("eco_cones: new register %s is a %s" % (name, master))
        clock = new_signatures.of(pins["CLK"])
        partners = sorted(db_name(n) for n, (m, p) in old.insts.items()
                          if function(m) == "DFFHQN" and "CLK" in p and old_signatures.of(p["CLK"]) == clock
                          and db_name(n) in database)
        if not partners:
            raise SystemExit("eco_cones: new register %s has no register of its clock in the database" % name)
        connections = {"D": resolve(pins["D"])}
        drive_vt = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        flops.append((db_name(name), "SDFHx%s_ASAP7_75t_%s" % drive_vt.groups(), connections, partners))
    for p in outputs_changed:
        reconnect.append(("port", p, resolve(p)))

    # TCL
    def tcl_reference(reference):
        return "{%s}" % " ".join("{%s}" % part for part in reference)

    with open(args.tcl, "w") as out:
        out.write("# Generated by flow/eco_cones.py from %s and %s; not edited by hand.\n" % (args.old, args.new))
        out.write("set eco_cells {\n")
        for name, master, connections, output in cells:
            pins = " ".join("{%s %s}" % (p, tcl_reference(r)) for p, r in sorted(connections.items()))
            out.write("  {{%s} %s %s {%s}}\n" % (name, master, output, pins))
        out.write("}\nset eco_flops {\n")
        for name, master, connections, partners in flops:
            out.write("  {{%s} %s %s {%s}}\n" % (name, master, tcl_reference(connections["D"]),
                                                   " ".join("{%s}" % p for p in partners)))
        out.write("}\nset eco_reconnect {\n")
        for name, p, reference in reconnect:
            out.write("  {{%s} %s %s}\n" % (name, p, tcl_reference(reference)))
        out.write("}\n")

    with open(args.report, "w") as out:
        out.write("old netlist %s: %d cells\n" % (args.old, len(old.insts)))
        out.write("new netlist %s: %d cells\n" % (args.new, len(new.insts)))
        out.write("renamed registers %d\n" % len(renamed))
        for new_name, old_name in renamed:
            out.write("  renamed %s as %s\n" % (new_name, old_name))
        out.write("registers whose inputs differ in structure %d\n" % structural)
        out.write("changed registers %d (differ in simulation)\n" % len(changed))
        for name, differing in changed:
            out.write("  changed %s %s\n" % (name, " ".join(differing)))
        out.write("new registers %d\n" % len(created))
        for name, master, connections, partners in flops:
            out.write("  new %s %s clock like %s (%d candidates)\n" % (name, master, partners[0], len(partners)))
        out.write("changed outputs %d\n" % len(outputs_changed))
        out.write("copied gates %d\n" % len(cells))
        kinds = {}
        for name, master, connections, output in cells:
            kinds[function(master)] = kinds.get(function(master), 0) + 1
        out.write("copied gates by function: %s\n" % " ".join("%s %d" % kv for kv in sorted(kinds.items())))
        out.write("reused boundary nets %d\n" % len(reused))
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
