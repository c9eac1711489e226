import argparse
import re
import sys

WINDOW_LINES = {
    "full_start_ns": re.compile(r"^POWER full_start_ns (\d+)"),
    "full_end_ns": re.compile(r"^POWER full_end_ns (\d+)"),
    "idle_start_ns": re.compile(r"^FIGURE idle_start_ns (\d+)"),
    "idle_end_ns": re.compile(r"^FIGURE idle_end_ns (\d+)"),
}

TIMESCALES = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def read_windows(log_path):
    bounds = {}
    with open(log_path) as log:
        for line in log:
            for key, pattern in WINDOW_LINES.items():
                match = pattern.match(line)
                if match:
                    bounds[key] = int(match.group(1))
    missing = [key for key in WINDOW_LINES if key not in bounds]
    if missing:
        sys.exit(f"power activity: the bench log {log_path} lacks {', '.join(missing)}")
    windows = {
        "full": (bounds["full_start_ns"], bounds["full_end_ns"]),
        "idle": (bounds["idle_start_ns"], bounds["idle_end_ns"]),
    }
    for name, (start, end) in windows.items():
        if end <= start:
            sys.exit(f"power activity: the {name} window is empty ({start} to {end} ns)")
    return windows


class Signal:
    """One VCD code: the bit names of each variable it carries, its value and, per bit, transitions, time at 1 and
    last change."""

    def __init__(self, names, window_count):
        self.names = [names]
        self.value = 0
        self.last_change = [0] * len(names)
        self.toggles = [[0] * len(names) for _ in range(window_count)]
        self.high_time = [[0] * len(names) for _ in range(window_count)]


def bit_names(scope, name, width, range_text):
    base = ".".join(scope + [name])
    if width == 1 and not range_text:
        return [base]
    match = re.match(r"\[(-?\d+):(-?\d+)\]", range_text or "")
    if not match:
        if width == 1:
            return [base]
        msb, lsb = width - 1, 0
    else:
        msb, lsb = int(match.group(1)), int(match.group(2))
    step = -1 if msb >= lsb else 1
    # Bit 0 of the value is the least significant, the last index of the declaration.
    indices = list(range(msb, lsb + step, step))
    return [f"{base}[{index}]" for index in reversed(indices)]


def parse_header(vcd, top_scope, window_count):
    signals = {}
    scope = []
    timescale = None
    pending = ""
    for line in vcd:
        pending += " " + line.strip()
        if "$end" not in line:
            continue
        tokens = pending.split()
        pending = ""
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword == "$timescale":
            text = "".join(tokens[1:-1])
            match = re.match(r"(\d+)(\w+)", text)
            timescale = int(match.group(1)) * TIMESCALES[match.group(2)]
        elif keyword == "$scope":
            scope.append(tokens[2])
        elif keyword == "$upscope":
            scope.pop()
        elif keyword == "$var":
            width = int(tokens[2])
            code = tokens[3]
            name = tokens[4]
            range_text = tokens[5] if len(tokens) > 6 else ""
            if scope[: len(top_scope)] != top_scope:
                continue
            names = bit_names(scope[len(top_scope):], name, width, range_text)
            # A port and the net it connects share a code.
            if code in signals:
                if len(names) == len(signals[code].names[0]):
                    signals[code].names.append(names)
                continue
            signals[code] = Signal(names, window_count)
        elif keyword == "$enddefinitions":
            break
    if timescale is None:
        sys.exit("power activity: the VCD has no timescale")
    return signals, timescale


def overlap(start, end, window):
    low = max(start, window[0])
    high = min(end, window[1])
    return high - low if high > low else 0


def change(signal, new_value, time, windows):
    flipped = signal.value ^ new_value
    old_value = signal.value
    while flipped:
        lowest = flipped & -flipped
        bit = lowest.bit_length() - 1
        flipped ^= lowest
        for index, window in enumerate(windows):
            if window[0] <= time < window[1]:
                signal.toggles[index][bit] += 1
            if old_value & lowest:
                signal.high_time[index][bit] += overlap(signal.last_change[bit], time, window)
        signal.last_change[bit] = time
    signal.value = new_value


def close(signal, time, windows):
    value = signal.value
    while value:
        lowest = value & -value
        bit = lowest.bit_length() - 1
        value ^= lowest
        for index, window in enumerate(windows):
            signal.high_time[index][bit] += overlap(signal.last_change[bit], time, window)


def parse_value(text):
    # Unknown and floating bits count as 0; the bench starts from random values, so there are few.
    return int(text.translate(str.maketrans("xXzZuUwW-", "000000000")), 2)


def parse_changes(vcd, signals, windows, end_time):
    time = 0
    for line in vcd:
        if not line or line[0] == "$":
            continue
        head = line[0]
        if head == "#":
            time = int(line[1:])
            if time > end_time:
                break
        elif head in "bB":
            value_text, code = line[1:].split()
            signal = signals.get(code)
            if signal is not None:
                change(signal, parse_value(value_text), time, windows)
        elif head in "01xXzZ":
            signal = signals.get(line[1:].strip())
            if signal is not None:
                change(signal, 0 if head not in "1" else 1, time, windows)
    for signal in signals.values():
        close(signal, end_time, windows)


def main():
    # One file a window, one line a signal bit: the name under the engine (hierarchy joined by dots, bit index in
    # brackets), transitions per second and the fraction of the window at 1.
    parser = argparse.ArgumentParser(description="Switching activity of the engine in the workload run's windows")
    parser.add_argument("vcd")
    parser.add_argument("log")
    parser.add_argument("--scope", default="power_tb.bench.dut")
    parser.add_argument("--out", required=True, help="prefix of the activity files, one a window")
    arguments = parser.parse_args()

    windows_ns = read_windows(arguments.log)
    top_scope = arguments.scope.split(".")
    with open(arguments.vcd) as vcd:
        signals, timescale = parse_header(vcd, top_scope, len(windows_ns))
        if not signals:
            sys.exit(f"power activity: no signal under {arguments.scope} in {arguments.vcd}")
        ticks_per_ns = round(1e-9 / timescale)
        windows = [(start * ticks_per_ns, end * ticks_per_ns) for start, end in windows_ns.values()]
        parse_changes(vcd, signals, windows, max(end for _, end in windows))

    for index, (name, (start, end)) in enumerate(windows_ns.items()):
        seconds = (end - start) * 1e-9
        length = windows[index][1] - windows[index][0]
        path = f"{arguments.out}{name}.activity"
        bits = 0
        with open(path, "w") as out:
            for signal in signals.values():
                for names in signal.names:
                    for bit, bit_name in enumerate(names):
                        density = signal.toggles[index][bit] / seconds
                        duty = signal.high_time[index][bit] / length
                        out.write(f"{bit_name} {density:.6g} {duty:.6f}\n")
                        bits += 1
        print(f"power activity: {name} window {start} to {end} ns, {bits} bits, {path}")


if __name__ == "__main__":
    main()
