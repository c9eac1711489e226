#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

CHAINS = 8
CORE_CHAINS = 6
# Two simulations of balanced halves run side by side
CHAIN_GROUPS = [[0, 1, 2, 6], [3, 4, 5, 7]]
SEED = 1
KIT_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
VT_SUFFIXES = ["L", "R", "SL"]


class CheckError(Exception):
    pass


# NETLIST READING
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def tokenize(text):
    return [token for token in TOKEN.findall(text) if not token.startswith("//") and not token.startswith("/*")]


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == "endmodule":
            if statement:
                yield statement
            statement = []
            continue
        statement.append(token)
        if token == ";":
            yield statement
            statement = []


def expression_bits(tokens, vectors):
    """Bit nets of one connection expression; None stands for a constant or an open bit."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "{},":
            position += 1
            continue
        if "'" in token or token.isdigit():
            width = int(token.split("'")[0]) if "'" in token and token.split("'")[0] else 1
            bits.extend([None] * width)
            position += 1
            continue
        name = token
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            close = tokens.index("]", position)
            inside = "".join(tokens[position + 2:close])
            position = close + 1
            if ":" in inside:
                high, low = (int(value) for value in inside.split(":"))
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            else:
                bits.append(f"{name}[{int(inside)}]")
            continue
        position += 1
        if name in vectors:
            high, low = vectors[name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
        else:
            bits.append(name)
    return bits


class Netlist:
    def __init__(self, path, directions):
        if not os.path.isfile(path):
            raise CheckError(f"no netlist {path}")
        with open(path) as handle:
            text = handle.read()
        self.header = []
        self.assigns = []
        self.instances = {}
        self.ports = {}
        self.vectors = {}
        self.module = None
        for statement in split_statements(tokenize(text)):
            self.read_statement(statement)
        if self.module is None or not self.instances:
            raise CheckError(f"no module with instances in {path}")
        self.connect(directions)

    def read_statement(self, statement):
        keyword = statement[0]
        if keyword == "module":
            if self.module is not None:
                raise CheckError("more than one module in the netlist")
            self.module = statement[1]
            self.header.append(statement)
        elif keyword in ("input", "output", "inout", "wire"):
            self.header.append(statement)
            names = [token for token in statement[1:-1] if token not in ("[", "]", ":", ",") and not token.isdigit()]
            if statement[1] == "[":
                high, low = int(statement[2]), int(statement[4])
                for name in names:
                    self.vectors[name] = (high, low)
            for name in names:
                if keyword != "wire":
                    self.ports[name] = keyword
        elif keyword == "assign":
            self.assigns.append(statement)
        else:
            self.read_instance(statement)

    def read_instance(self, statement):
        cell = statement[0]
        name = statement[1]
        if statement[2] != "(":
            raise CheckError(f"cannot read the statement at {cell} {name}")
        pins = {}
        position = 3
        while position < len(statement) - 2:
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != ".":
                raise CheckError(f"instance {name} has a connection by order")
            pin = statement[position + 1]
            depth = 0
            start = position + 3
            end = start
            while True:
                token = statement[end]
                if token == "(":
                    depth += 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = statement[start:end]
            position = end + 1
        self.instances[name] = (cell, pins)

    def connect(self, directions):
        self.directions = directions
        # Nets joined by assign statements become one group, named by its first member.
        self.parent = {}
        for statement in self.assigns:
            equals = statement.index("=")
            left = expression_bits(statement[1:equals], self.vectors)
            right = expression_bits(statement[equals + 1:-1], self.vectors)
            if len(left) != len(right):
                raise CheckError(f"assign of unequal widths: {' '.join(statement)}")
            for left_bit, right_bit in zip(left, right):
                if left_bit is not None and right_bit is not None:
                    self.union(left_bit, right_bit)
        self.drivers = {}
        self.sinks = {}
        self.pin_nets = {}
        for name, (cell, pins) in self.instances.items():
            if not pins:
                continue
            cell_directions = directions.get(cell)
            if cell_directions is None:
                raise CheckError(f"no model for cell {cell} of {name}")
            for pin, expression in pins.items():
                bits = [self.find(bit) if bit is not None else None for bit in expression_bits(expression, self.vectors)]
                self.pin_nets[(name, pin)] = bits
                for bit in bits:
                    if bit is None:
                        continue
                    if cell_directions.get(pin) == "output":
                        self.drivers.setdefault(bit, []).append((name, pin))
                    else:
                        self.sinks.setdefault(bit, []).append((name, pin))
        for port, direction in self.ports.items():
            bits = expression_bits([port], self.vectors)
            for bit in bits:
                net = self.find(bit)
                if direction == "input":
                    self.drivers.setdefault(net, []).append(("PORT", bit))
                else:
                    self.sinks.setdefault(net, []).append(("PORT", bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def union(self, first, second):
        first_root = self.find(first)
        second_root = self.find(second)
        if first_root != second_root:
            self.parent[second_root] = first_root

    def is_output(self, instance, pin):
        return self.directions[self.instances[instance][0]].get(pin) == "output"

    def net(self, instance, pin):
        bits = self.pin_nets.get((instance, pin))
        if not bits or bits[0] is None:
            return None
        return bits[0]

    def port_net(self, bit):
        return self.find(bit)


# CELL MODELS
def model_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            body = match.group(2)
            pins = {}
            for direction, names in re.findall(r"\b(input|output)\b\s*(?:logic\s*|wire\s*|reg\s*)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)[;,)]", body):
                for name in re.split(r"[\s,]+", names.strip()):
                    if name and name not in ("logic", "wire", "reg"):
                        pins[name] = direction
            directions[match.group(1)] = pins
    return directions


# The kit models only the RVT cells, so each threshold gets a copy under its own cell names; the kit's include guards
# keep its primitives to one definition. Flop and latch outputs get 50 ps, because the zero-delay clock tree would
# otherwise let data race through the chain. The gates that only feed timing-check conditions are left out, which
# halves the run time.
def write_kit_models(kit_dir, out_dir):
    paths = []
    for vt in VT_SUFFIXES:
        path = os.path.join(out_dir, f"cells_{vt}.v")
        with open(path, "w") as out:
            for group in KIT_GROUPS:
                matches = [name for name in sorted(os.listdir(kit_dir)) if name.startswith(f"asap7sc7p5t_{group}_RVT")]
                if len(matches) != 1:
                    raise CheckError(f"no single kit model file for {group} in {kit_dir}")
                with open(os.path.join(kit_dir, matches[0])) as handle:
                    text = handle.read()
                text = text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{vt} ").replace("_ASAP7_75t_R(", f"_ASAP7_75t_{vt}(")
                text = re.sub(r"\bbuf \((QN?),", r"buf #0.05 (\1,", text)
                text = re.sub(r"// Additional timing gates\n.*?(?=\n\s*specify)", "", text, flags=re.S)
                out.write(text)
                out.write("\n")
        paths.append(path)
    return paths


# CELL CLASSES
def is_buffer(cell):
    return re.match(r"(BUF|HB\d)", cell) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINVDC)", cell) is not None


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_flop(cell):
    return cell.startswith(("SDF", "DFF"))


def is_clock_gate(cell):
    return cell.startswith("ICG")


# CHAIN TRACING
def next_stops(netlist, net, parity):
    """Scan inputs and scan_out ports reached from a net through buffers and inverters."""
    stops = []
    pending = [(net, parity)]
    seen = set()
    while pending:
        current, current_parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in netlist.sinks.get(current, []):
            if instance == "PORT":
                if pin.startswith("scan_out["):
                    stops.append(("PORT", pin, current_parity))
                continue
            cell = netlist.instances[instance][0]
            if is_scan_flop(cell) and pin == "SI":
                stops.append((instance, pin, current_parity))
            elif (is_buffer(cell) or is_inverter(cell)) and pin == "A":
                output = netlist.net(instance, "Y")
                if output is not None:
                    pending.append((output, current_parity ^ (1 if is_inverter(cell) else 0)))
    return stops


def trace_chain(netlist, index):
    """Flops from scan_in to scan_out, the parity of inversions, and what broke the trace if it broke."""
    net = netlist.port_net(f"scan_in[{index}]")
    flops = []
    parity = 0
    visited = set()
    while True:
        stops = next_stops(netlist, net, parity)
        where = flops[-1] if flops else f"scan_in[{index}]"
        if not stops:
            return flops, parity, f"chain {index}: open after {where} ({len(flops)} flops)"
        if len(stops) > 1:
            names = ", ".join(stop[0] if stop[0] != "PORT" else stop[1] for stop in stops[:4])
            return flops, parity, f"chain {index}: forks after {where} into {names}"
        instance, pin, parity = stops[0]
        if instance == "PORT":
            if pin != f"scan_out[{index}]":
                return flops, parity, f"chain {index}: ends at {pin} after {len(flops)} flops"
            return flops, parity, None
        if instance in visited:
            return flops, parity, f"chain {index}: loops back to {instance}"
        visited.add(instance)
        flops.append(instance)
        net = netlist.net(instance, "QN")
        if net is None:
            return flops, parity, f"chain {index}: flop {instance} has no QN net"
        parity ^= 1


def clock_ports(netlist, net, memo, depth=0):
    """Input ports behind a clock net, through buffers, inverters, gate clock pins and plain logic."""
    if net in memo:
        return memo[net]
    memo[net] = frozenset()
    found = set()
    for instance, pin in netlist.drivers.get(net, []):
        if instance == "PORT":
            found.add(pin)
            continue
        cell, pins = netlist.instances[instance]
        if is_flop(cell):
            continue
        inputs = ["CLK"] if is_clock_gate(cell) else [name for name in pins if not netlist.is_output(instance, name)]
        for input_pin in inputs:
            input_net = netlist.net(instance, input_pin)
            if input_net is not None and depth < 200:
                found |= clock_ports(netlist, input_net, memo, depth + 1)
    memo[net] = frozenset(found)
    return memo[net]


def flop_domain(netlist, flop, memo):
    net = netlist.net(flop, "CLK")
    if net is None:
        return None
    ports = clock_ports(netlist, net, memo) & {"core_clk", "fab_clk"}
    return next(iter(ports)) if len(ports) == 1 else None


# CONE OF THE SHIFT
def shift_cone(netlist, group):
    """Instances behind the group's scan_out ports, cut at flop D pins and clock gate enables."""
    keep = set()
    pending = [netlist.port_net(f"scan_out[{index}]") for index in group]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        drivers = netlist.drivers.get(net, [])
        if len(drivers) > 1:
            names = ", ".join(f"{instance}/{pin}" for instance, pin in drivers[:3])
            raise CheckError(f"net {net} of the shift has {len(drivers)} drivers: {names}")
        for instance, pin in drivers:
            if instance == "PORT" or instance in keep:
                continue
            keep.add(instance)
            cell, pins = netlist.instances[instance]
            for input_pin in pins:
                if netlist.is_output(instance, input_pin):
                    continue
                if (is_flop(cell) and input_pin == "D") or (is_clock_gate(cell) and input_pin == "ENA"):
                    continue
                for bit in netlist.pin_nets[(instance, input_pin)]:
                    if bit is not None:
                        pending.append(bit)
    return keep


def write_shift_netlist(netlist, keep, path):
    # Functional data and gate enables are tied low: in shift, scan_en selects SI and alone opens every gate.
    with open(path, "w") as out:
        for statement in netlist.header:
            out.write(" ".join(statement) + "\n")
        for statement in netlist.assigns:
            out.write(" ".join(statement) + "\n")
        for name in sorted(keep):
            cell, pins = netlist.instances[name]
            connections = []
            for pin, expression in pins.items():
                if (is_flop(cell) and pin == "D") or (is_clock_gate(cell) and pin == "ENA"):
                    connections.append(f".{pin}(1'b0)")
                else:
                    connections.append(f".{pin}({' '.join(expression)} )")
            out.write(f"{cell} {name} ( {', '.join(connections)} );\n")
        out.write("endmodule\n")


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.figures)), exist_ok=True)
    if os.path.exists(arguments.figures):
        os.remove(arguments.figures)
    figures = {}
    failures = []
    try:
        check(arguments, figures, failures)
    except CheckError as error:
        failures.append(str(error))
    with open(arguments.figures, "w") as out:
        for key, value in figures.items():
            out.write(f"{key} {value}\n")
        out.write(f"failures {len(failures)}\n")
    for failure in failures:
        print(f"SCAN FAIL: {failure}")
    if failures:
        return 1
    print("SCAN PASS")
    return 0


def check(arguments, figures, failures):
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    kit_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    kit_models = write_kit_models(kit_dir, arguments.out)
    directions = model_directions(kit_models + arguments.models)
    netlist = Netlist(arguments.netlist, directions)
    port_bits = {bit for name in netlist.ports for bit in expression_bits([name], netlist.vectors)}
    for index in range(CHAINS):
        for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
            if port not in port_bits:
                raise CheckError(f"the netlist has no port {port}")

    # Chains
    chains = []
    chained = set()
    memo = {}
    for index in range(CHAINS):
        flops, parity, problem = trace_chain(netlist, index)
        chained.update(flops)
        if problem:
            failures.append(problem)
            chains.append(None)
            continue
        expected = "core_clk" if index < CORE_CHAINS else "fab_clk"
        domains = {}
        for flop in flops:
            domain = flop_domain(netlist, flop, memo)
            domains[domain] = domains.get(domain, 0) + 1
        unknown = domains.get(None, 0)
        strays = sum(count for domain, count in domains.items() if domain not in (expected, None))
        inverters = (parity - len(flops)) % 2
        print(f"chain {index}: {len(flops)} flops, scan_out {'inverted' if parity else 'true'} "
              f"(inverters {inverters} mod 2), on {expected}: {strays} flops of the other clock, {unknown} unknown")
        figures[f"chain_{index}_length"] = len(flops)
        figures[f"chain_{index}_inverted"] = parity
        figures[f"chain_{index}_other_clock"] = strays
        figures[f"chain_{index}_unknown_clock"] = unknown
        if strays or unknown:
            failures.append(f"chain {index}: {strays} flops of the other clock and {unknown} of an unknown one")
        if not flops:
            failures.append(f"chain {index}: holds no flop")
        chains.append((len(flops), parity))
    scan_flops = [name for name, (cell, pins) in netlist.instances.items() if is_scan_flop(cell)]
    unchained = [name for name in scan_flops if name not in chained]
    figures["scan_flops"] = len(scan_flops)
    figures["unchained_flops"] = len(unchained)
    print(f"scan flops {len(scan_flops)}, unchained {len(unchained)}")
    if unchained:
        failures.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    if None in chains:
        raise CheckError("no shift simulation, since a chain could not be traced")
    lengths = [length for length, parity in chains]
    figures["longest_chain"] = max(lengths)
    figures["shortest_chain"] = min(lengths)

    # Shift netlists
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_tb.sv")
    runs = []
    for number, group in enumerate(CHAIN_GROUPS):
        keep = shift_cone(netlist, group)
        print(f"shift netlist {number}: chains {group}, {len(keep)} of {len(netlist.instances)} cells")
        figures[f"shift_{number}_cells"] = len(keep)
        shift_netlist = os.path.join(arguments.out, f"shift_netlist_{number}.v")
        write_shift_netlist(netlist, keep, shift_netlist)
        binary = os.path.join(arguments.out, f"scan_tb_{number}.vvp")
        compile_command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_tb", bench, shift_netlist]
        build = subprocess.run(compile_command + kit_models + arguments.models, capture_output=True, text=True)
        with open(os.path.join(arguments.out, f"compile_{number}.log"), "w") as log:
            log.write(build.stdout + build.stderr)
        if build.returncode != 0:
            errors = [line for line in (build.stdout + build.stderr).splitlines() if "error" in line.lower()]
            raise CheckError(f"iverilog failed: {errors[:3]}")
        plusargs = [f"+seed={SEED + number}"]
        for index, (length, parity) in enumerate(chains):
            plusargs += [f"+length{index}={length if index in group else 0}", f"+inverted{index}={parity}"]
        runs.append(["vvp", "-n", binary] + plusargs)

    # Simulations
    start = time.time()
    processes = [subprocess.Popen(run, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True) for run in runs]
    outputs = [process.communicate()[0] for process in processes]
    figures["simulation_s"] = f"{time.time() - start:.1f}"
    totals = {"shift_cycles": 0, "checked_bits": 0, "mismatches": 0}
    for number, (process, output) in enumerate(zip(processes, outputs)):
        run_log = os.path.join(arguments.out, f"simulation_{number}.log")
        with open(run_log, "w") as log:
            log.write(output)
        lines = output.splitlines()
        for line in lines:
            if line.startswith(("MISMATCH", "shift", "chain")):
                print(line)
            match = re.match(r"shift cycles (\d+), checked bits (\d+), mismatches (\d+)", line)
            if match:
                totals["shift_cycles"] = max(totals["shift_cycles"], int(match.group(1)))
                totals["checked_bits"] += int(match.group(2))
                totals["mismatches"] += int(match.group(3))
        if process.returncode != 0 or "SHIFT PASS" not in lines:
            failures.append(f"shift simulation {number} failed with exit code {process.returncode}, see {run_log}")
    figures.update(totals)
    print(f"simulation: {figures['simulation_s']} s, {totals['checked_bits']} bits checked, "
          f"{totals['mismatches']} mismatches")

if __name__ == "__main__":
    sys.exit(main())
