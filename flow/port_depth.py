import argparse
import os
import re
import sys

# Ports not traced
UNTRACED = {
    "core_clk": "clock",
    "fab_clk": "clock",
    "scan_clk": "clock",
    "core_rst_n": "reset synchronizer",
    "fab_rst_n": "reset synchronizer",
    "scan_mode": "held at 0 in the functional mode",
    "scan_en": "held at 0 in the functional mode",
}

# Cell classes
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
ENDS = ("register", "enable")

# Port names
RTL_PORT = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)")
BIT = re.compile(r"^(\w+)\[(\d+)\]$")


class Untraceable(Exception):
    pass


def fail(message):
    print(f"PORT DEPTH FAIL: {message}")
    sys.exit(1)


def rtl_inputs(path):
    if not os.path.isfile(path):
        fail(f"no RTL top {path}")
    widths = {}
    with open(path) as source:
        for line in source:
            match = RTL_PORT.match(line)
            if match and match.group(1) == "input":
                high, low = match.group(2), match.group(3)
                widths[match.group(4)] = abs(int(high) - int(low)) + 1 if high else 1
            if line.strip().startswith(");"):
                break
    if not widths:
        fail(f"no input ports read from {path}")
    return widths


def kind_of(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "macro"
    if not VT_SUFFIX.search(name) or master.getType() != "CORE":
        raise Untraceable(f"{inst.getName()} is of unknown master {name}")
    if REGISTER.match(name):
        return "register"
    if BUFFER.match(name):
        return "buffer"
    if INVERTER.match(name):
        return "inverter"
    return "logic"


def end_of(iterm):
    inst = iterm.getInst()
    kind = kind_of(inst)
    if kind in ("logic", "buffer", "inverter"):
        return None
    if iterm.getSigType() == "CLOCK":
        raise Untraceable(f"reaches the clock pin {inst.getName()}/{iterm.getMTerm().getName()}")
    pin = iterm.getMTerm().getName()
    if kind == "macro":
        return "register", "macro " + re.sub(r"\[\d+\]$", "", pin)
    return ("enable" if pin == "ENA" else "register"), pin


def driven_nets(inst):
    nets = [iterm.getNet() for iterm in inst.getITerms()
            if iterm.getIoType() == "OUTPUT" and iterm.getSigType() == "SIGNAL" and iterm.getNet() is not None]
    if not nets:
        raise Untraceable(f"{inst.getName()} ({inst.getMaster().getName()}) drives no net")
    return nets


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]


# TRACE
# The deepest way to a first register pin has the most logic gates, then the most inverters, then buffers.
deepest = {}
active = set()


def trace(net, wanted):
    key = (net.getId(), wanted)
    if key in deepest:
        return deepest[key]
    if key in active:
        raise Untraceable(f"combinational loop through net {net.getName()}")
    active.add(key)
    best = None
    for iterm in loads(net):
        inst = iterm.getInst()
        end = end_of(iterm)
        candidates = []
        if end is not None:
            if end[0] == wanted:
                candidates.append(((0, 0, 0), ("end", inst, iterm)))
        else:
            kind = kind_of(inst)
            for output_net in driven_nets(inst):
                step = trace(output_net, wanted)
                if step is not None:
                    logic, inverters, buffers = step[0]
                    counts = (logic + (kind == "logic"), inverters + (kind == "inverter"), buffers + (kind == "buffer"))
                    candidates.append((counts, ("cell", inst, output_net)))
        for candidate in candidates:
            if best is None or candidate[0] > best[0]:
                best = candidate
    active.discard(key)
    deepest[key] = best
    return best


def walk(net, wanted):
    steps = []
    while True:
        _, (what, inst, where) = deepest[(net.getId(), wanted)]
        if what == "end":
            steps.append(f"{inst.getName()}/{where.getMTerm().getName()} ({inst.getMaster().getName()})")
            return steps
        steps.append(f"{inst.getName()} ({inst.getMaster().getName()})")
        net = where


def cone(net):
    pins = set()
    outputs = set()
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        outputs.update(bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in loads(current):
            end = end_of(iterm)
            if end is None:
                pending += driven_nets(iterm.getInst())
            else:
                pins.add((iterm.getInst().getId(), iterm.getMTerm().getName(), end[1]))
    return pins, outputs


def bit_list(bits):
    bits = sorted(bits)
    runs = []
    for bit in bits:
        if runs and bit == runs[-1][1] + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return " ".join(f"{low}" if low == high else f"{low}-{high}" for low, high in runs)


def counts_text(counts):
    return "-" if counts is None else " ".join(str(count) for count in counts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("table")
    parser.add_argument("--rtl", default="rtl/erquy_dpe.sv")
    parser.add_argument("--command", help="the command named on the table's first line")
    arguments = parser.parse_args()
    command = arguments.command or "openroad -python flow/port_depth.py " + " ".join(sys.argv[1:])

    # DATABASE
    widths = rtl_inputs(arguments.rtl)
    if not os.path.isfile(arguments.database):
        fail(f"no database {arguments.database}")
    import odb
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, arguments.database)
    except Exception as error:
        fail(f"cannot read {arguments.database}: {error}")
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        fail(f"{arguments.database} holds no block")

    # PORTS
    ports = {}
    for bterm in block.getBTerms():
        if bterm.getIoType() != "INPUT" or bterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        match = BIT.match(bterm.getName())
        name, bit = (match.group(1), int(match.group(2))) if match else (bterm.getName(), 0)
        ports.setdefault(name, {})[bit] = bterm
    faults = []
    for name, width in sorted(widths.items()):
        if name not in ports:
            faults.append(f"input {name} of the RTL top is not in the database")
        elif sorted(ports[name]) != list(range(width)):
            faults.append(f"input {name} has bits {bit_list(ports[name])} in the database, 0-{width - 1} in the RTL top")
    faults += [f"input {name} of the database is not in the RTL top" for name in sorted(set(ports) - set(widths))]

    # DEPTHS
    # A bit whose net has no load is one that the RTL leaves unused. A load that leads nowhere is a fault.
    sys.setrecursionlimit(20000)
    rows = []
    ways = []
    through = []
    for name in sorted(set(ports) & set(widths)):
        if name in UNTRACED:
            continue
        width = len(ports[name])
        unused = []
        worst = dict.fromkeys(ENDS)
        worst_bit = dict.fromkeys(ENDS)
        pins = set()
        outputs = set()
        traced = True
        for bit, bterm in sorted(ports[name].items()):
            label = bterm.getName()
            net = bterm.getNet()
            if net is None:
                faults.append(f"{label} has no net")
                traced = False
                continue
            if not loads(net) and len(net.getBTerms()) == 1:
                unused.append(bit)
                continue
            try:
                steps = {wanted: trace(net, wanted) for wanted in ENDS}
                bit_pins, bit_outputs = cone(net)
            except Untraceable as error:
                faults.append(f"{label}: {error}")
                traced = False
                continue
            if not bit_pins:
                faults.append(f"{label} reaches no register")
                traced = False
                continue
            pins |= bit_pins
            outputs |= bit_outputs
            # Worst bit of each kind
            for wanted, step in steps.items():
                if step is not None and (worst[wanted] is None or step[0] > worst[wanted]):
                    worst[wanted] = step[0]
                    worst_bit[wanted] = (label, net)
        if not traced:
            continue
        rows.append((name, str(width), bit_list(unused) or "-", counts_text(worst["register"]),
                     counts_text(worst["enable"]), ", ".join(sorted({kind for _, _, kind in pins})) or "-",
                     str(len(pins))))
        if outputs:
            through.append(f"{name} to {', '.join(sorted(outputs))}")
        for wanted in ENDS:
            if worst[wanted] is not None and worst[wanted][0] > 0:
                label, net = worst_bit[wanted]
                ways.append((label, wanted, worst[wanted], walk(net, wanted)))

    if faults:
        for fault in faults:
            print(f"PORT DEPTH FAULT: {fault}")
        fail(f"{len(faults)} faults, {arguments.database} not traced")

    # TABLE
    header = ("port", "bits", "unused bits", "to flops and macros", "to clock-gate enables", "first register pins",
              "pins reached")
    sizes = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    untraced = ", ".join(f"{name} ({why})" for name, why in UNTRACED.items() if name in ports)
    with open(arguments.table, "w") as table:
        table.write(f"# Generated by `{command}`\n")
        table.write(f"\nDatabase {arguments.database}, {len(rows)} input ports traced.\n")
        table.write(f"Not traced: {untraced}.\n")
        table.write("Each depth gives the logic gates, inverters and buffers on the deepest way of any bit from the "
                    "pin to its first register pin,\nwhere the deepest way has the most logic gates. Flop pins are D, "
                    "SE and SI, and enables are clock-gate ENA pins.\n\n")
        for row in [header] + rows:
            table.write("  ".join(row[column].ljust(sizes[column]) for column in range(len(header))).rstrip() + "\n")
        table.write(f"\nInputs that reach an output port without a register: {'; '.join(through) or 'none'}.\n")
        table.write("\nDEEPEST WAYS THROUGH LOGIC\n")
        for label, wanted, (logic, inverters, buffers), steps in ways:
            end = "a flop or macro" if wanted == "register" else "a clock-gate enable"
            table.write(f"\n{label} to {end}: {logic} logic, {inverters} inverters, {buffers} buffers\n")
            table.writelines(f"  {step}\n" for step in steps)
    print(f"PORT DEPTH PASS: {len(rows)} input ports traced, table in {arguments.table}")


main()
