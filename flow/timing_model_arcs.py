import bisect
import csv
import re
import sys

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
LEFT_AS_WRITTEN = {"min_clock_tree_path", "max_clock_tree_path"}
EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


def read_figures(path):
    figures = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            figures[(row["port"], row["arc"], row["edge"])] = row
    if not figures:
        raise SystemExit(f"no port figures in {path}")
    return figures


def numbers(text):
    return [float(value) for value in text.split(",")]


def at_load(index, values, load):
    # Linear between the two nearest points of the load axis, and beyond its ends along the end segment.
    slot = min(max(bisect.bisect(index, load), 1), len(index) - 1)
    low, high = index[slot - 1], index[slot]
    return values[slot - 1] + (values[slot] - values[slot - 1]) * (load - low) / (high - low)


def shift_tables(lines, edges_shift):
    shifted = []
    table = None
    index = None
    for line in lines:
        opening = re.match(r"\s*(\w+)\((\w+)\) \{", line)
        if opening:
            table = opening.group(1)
            index = None
        found = re.match(r'(\s*)index_1\("([^"]*)"\);', line)
        if found:
            index = numbers(found.group(2))
        found = re.match(r'(\s*)values\("([^"]*)"\);', line)
        if found and table in EDGES:
            values = numbers(found.group(2))
            shift = edges_shift(EDGES[table], index, values)
            moved = [value + shift for value in values]
            line = f'{found.group(1)}values("{",".join(f"{value:.5f}" for value in moved)}");\n'
        shifted.append(line)
    return shifted


class Model:
    def __init__(self, figures):
        self.figures = figures
        self.used = set()
        self.moved = {}

    def figure(self, port, arc, edge):
        key = (port, arc, edge)
        if key not in self.figures:
            raise SystemExit(f"no block figure for the {arc} arc of {port} on a {edge} edge")
        self.used.add(key)
        return self.figures[key]

    def record(self, port, arc, edge, shift):
        self.moved[(port, arc, edge)] = shift

    def check_group(self, port, kind, lines):
        reset = (port, "reset", "rise") in self.figures
        if reset and kind != "setup":
            raise SystemExit(f"reset pin {port} has a {kind} arc in the model")

        def edges_shift(edge, index, values):
            if reset:
                shift = float(self.figure(port, "reset", edge)["block_ps"]) - values[0]
                self.record(port, "reset", edge, shift)
            else:
                row = self.figure(port, kind, edge)
                shift = float(row["block_ps"]) - float(row["model_ps"])
                self.record(port, kind, edge, shift)
            return shift

        return shift_tables(lines, edges_shift)

    def output_group(self, port, lines):
        # The model builder's table counts the top's load in place of the block's own wire to the pin. Each table is
        # moved so that at the block's own output load it gives the arrival that the block's constraints time, and
        # a second arc from the same clock carries the early arrival for hold.
        def moved(bound):
            def edges_shift(edge, index, values):
                row = self.figure(port, f"clock_to_output_{bound}", edge)
                shift = float(row["block_ps"]) - at_load(index, values, float(row["load_ff"]))
                self.record(port, f"clock_to_output_{bound}", edge, shift)
                return shift
            return edges_shift

        # OpenSTA keeps one of two arcs that match in pins, type and condition, so the early arc carries a condition
        # on its own clock pin. No top holds a running clock constant, so the condition never disables the arc.
        clock = re.search(r'related_pin : "([^"]+)";', "".join(lines)).group(1)
        early = []
        for line in shift_tables(lines, moved("min")):
            early.append(line)
            if "timing_type : rising_edge;" in line:
                early.append(line.replace("timing_type : rising_edge;", f'when : "{clock}";'))
        return shift_tables(lines, moved("max")) + early


def main(model_path, figures_path, liberty_path):
    model = Model(read_figures(figures_path))
    with open(model_path) as source:
        lines = source.readlines()
    written = []
    port = None
    group = None
    slews = {}
    for (name, arc, edge), row in model.figures.items():
        if row["slew_ps"]:
            slews[name] = row["slew_ps"]
    for line in lines:
        found = re.match(r'\s*(?:pin|bus)\("([^"]+)"\) \{', line)
        if found:
            port = found.group(1)
        found = re.match(r"(\s*)direction : input;", line)
        if found and port in slews and group is None:
            written += [line, f"{found.group(1)}max_transition : {slews[port]};\n"]
            continue
        if group is None and re.match(r"\s*timing\(\) \{", line):
            group = [line]
            continue
        if group is None:
            written.append(line)
            continue
        group.append(line)
        if line.rstrip() != group[0].rstrip().replace("timing() {", "}"):
            continue
        kind = re.search(r"timing_type : (\w+);", "".join(group)).group(1)
        if kind in CHECKS:
            written += model.check_group(port, CHECKS[kind], group)
        elif kind == "rising_edge":
            written += model.output_group(port, group)
        elif kind in LEFT_AS_WRITTEN:
            written += group
        else:
            raise SystemExit(f"{port}: no rule for a {kind} arc")
        group = None
    if group is not None:
        raise SystemExit(f"{model_path} ends inside a timing group of {port}")
    unused = sorted(set(model.figures) - model.used)
    if unused:
        raise SystemExit(f"{len(unused)} block figures have no arc in the model, the first {unused[0]}")
    with open(liberty_path, "w") as target:
        target.writelines(written)

    shifts = {}
    for (port, arc, edge), shift in model.moved.items():
        shifts.setdefault(arc, []).append(shift)
    for arc in sorted(shifts):
        print(f"{arc}: {len(shifts[arc])} tables moved by {min(shifts[arc]):+.1f} to {max(shifts[arc]):+.1f} ps")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit("usage: timing_model_arcs.py MODEL_LIB PORT_FIGURES LIBERTY")
    main(*sys.argv[1:])
