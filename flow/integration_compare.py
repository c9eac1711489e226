import csv
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")
# The reset pins are bounded by a maximum delay that ignores clock latency, so they are compared on their own.
RESETS = ("core_rst_n", "fab_rst_n")
# The model may read a port's slack at most this much better than the netlist with its SPEF.
LIMIT_PS = 5.0


def read_slacks(path):
    with open(path, newline="") as table:
        return {row["port"]: row for row in csv.DictReader(table)}


def value(row, key):
    return float(row[key]) if row and row[key] != "" else None


def max_transitions(path):
    text = Path(path).read_text()
    limits = {}
    for name, body in re.findall(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        found = re.search(r"max_transition : ([-\d.]+);", body)
        if "direction : input;" in body and "timing()" in body:
            limits[name] = float(found.group(1)) if found else None
    if not limits:
        raise SystemExit(f"TRIAL FAIL: no input pin with an arc in {path}")
    return limits


def compare(liberty, netlist, key, ports):
    worst = {}
    for name, view in (("liberty", liberty), ("netlist", netlist)):
        values = [(value(view.get(port), key), port) for port in ports if value(view.get(port), key) is not None]
        worst[name] = min(values) if values else (None, "")
    optimism, where, over, one_sided = None, "", [], []
    for port in ports:
        a, b = value(liberty.get(port), key), value(netlist.get(port), key)
        if (a is None) != (b is None):
            one_sided.append(port)
        elif a is not None:
            if optimism is None or a - b > optimism:
                optimism, where = a - b, port
            if a - b > LIMIT_PS:
                over.append(port)
    return worst, optimism, where, over, one_sided


def figure(number, sign=""):
    return "" if number is None else f"{number:{sign}.1f}"


def main(trial_dir, views_dir):
    trial_dir, views_dir = Path(trial_dir), Path(views_dir)
    missing = [f"{m}_{c}_{v}.csv" for m in MODES for c in CORNERS for v in ("liberty", "netlist")
               if not (trial_dir / f"{m}_{c}_{v}.csv").exists()]
    missing += [f"erquy_dpe_{m}_{c}.lib" for m in MODES for c in CORNERS
                if not (views_dir / f"erquy_dpe_{m}_{c}.lib").exists()]
    if missing:
        print("TRIAL FAIL: missing " + " ".join(missing))
        return 1
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            liberty = read_slacks(trial_dir / f"{mode}_{corner}_liberty.csv")
            netlist = read_slacks(trial_dir / f"{mode}_{corner}_netlist.csv")
            limits = max_transitions(views_dir / f"erquy_dpe_{mode}_{corner}.lib")
            ports = sorted(set(liberty) | set(netlist))
            data_ports = [port for port in ports if port not in RESETS]

            # Slew at each input the model times, against the edge its check arcs were written for.
            slews = [(value(liberty[port], "slew_ps"), port) for port in limits if port in liberty]
            worst_slew = max(slews)
            slow_inputs = [port for slew, port in slews if limits[port] is None or slew > limits[port]]
            stated = sorted({limit for limit in limits.values() if limit is not None})

            for check, key in (("setup", "setup_ps"), ("hold", "hold_ps")):
                worst, optimism, where, over, one_sided = compare(liberty, netlist, key, data_ports)
                _, reset_optimism, reset_where, reset_over, reset_one_sided = compare(liberty, netlist, key,
                                                                                      list(RESETS))
                rows.append({
                    "mode": mode, "corner": corner, "check": check,
                    "liberty_worst_ps": figure(worst["liberty"][0]), "liberty_worst_port": worst["liberty"][1],
                    "netlist_worst_ps": figure(worst["netlist"][0]), "netlist_worst_port": worst["netlist"][1],
                    "optimism_ps": figure(optimism, "+"), "optimism_port": where,
                    "reset_optimism_ps": figure(reset_optimism, "+"), "reset_port": reset_where,
                    "over_limit": len(over) + len(reset_over),
                    "one_view_only": len(one_sided) + len(reset_one_sided),
                    "worst_slew_ps": figure(worst_slew[0]), "slew_port": worst_slew[1],
                    "slew_limit_ps": "/".join(f"{limit:g}" for limit in stated),
                    "slow_inputs": len(slow_inputs),
                })
    with open(trial_dir / "comparison.csv", "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=list(rows[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)

    print("Port slack in ps, data ports and reset pins apart; optimism is the model's slack less the netlist's, "
          "at its worst port")
    print(f"{'mode':6}{'corner':7}{'check':6}{'liberty':>9}{'netlist':>9}{'optimism':>10}  {'at port':22}"
          f"{'resets':>8}{'over':>6}{'one view':>10}{'slew':>7}{'limit':>7}")
    for row in rows:
        print(f"{row['mode']:6}{row['corner']:7}{row['check']:6}{row['liberty_worst_ps']:>9}"
              f"{row['netlist_worst_ps']:>9}{row['optimism_ps']:>10}  {row['optimism_port']:22}"
              f"{row['reset_optimism_ps']:>8}{row['over_limit']:>6}{row['one_view_only']:>10}"
              f"{row['worst_slew_ps']:>7}{row['slew_limit_ps'] or 'none':>7}")
    failed = False
    if any(row["one_view_only"] for row in rows):
        print("TRIAL FAIL: some ports are timed in one view only")
        failed = True
    over = sum(row["over_limit"] for row in rows)
    if over:
        print(f"TRIAL FAIL: the model reads {over} port checks, counted over every mode and corner, more than "
              f"{LIMIT_PS:g} ps better than the netlist")
        failed = True
    slow = sum(row["slow_inputs"] for row in rows if row["check"] == "setup")
    if slow:
        print(f"TRIAL FAIL: {slow} input edges, counted over every mode and corner, are slower than the model states "
              "as their max_transition")
        failed = True
    if failed:
        return 1
    print(f"TRIAL PASS: every port is timed in both views or in neither, none reads more than {LIMIT_PS:g} ps better "
          "in the model, and every input edge is within the model's max_transition")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: integration_compare.py TRIAL_DIR VIEWS_DIR")
    sys.exit(main(*sys.argv[1:]))
