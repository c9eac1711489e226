"""Three worst setup and hold paths per mode and corner, from the sign-off command's timing reports."""
import re
import sys
from pathlib import Path

STAGE = re.compile(r"^\s*(?:(\d+)\s+)?(?:([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def blocks(text):
    current = []
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            current = [line]
        elif current:
            current.append(line)
            if SLACK.match(line):
                yield current
                current = []


def summary(lines):
    start = lines[0].split()[1]
    end = next(line.split()[1] for line in lines if line.startswith("Endpoint:"))
    group = next(line.split(":", 1)[1].strip() for line in lines if line.startswith("Path Group:"))
    slack = float(SLACK.match(lines[-1]).group(1)) * 1000.0
    arrival_end = next(index for index, line in enumerate(lines) if "data arrival time" in line)
    launch = None
    stages = []
    for line in lines[:arrival_end]:
        match = STAGE.match(line)
        if not match:
            continue
        time_ps = float(match.group(5)) * 1000.0
        delay_ps = float(match.group(4)) * 1000.0
        pin, cell = match.group(7), match.group(8)
        if launch is None and pin.startswith(start + "/"):
            launch = time_ps
            continue
        if launch is not None:
            stages.append(f"    {time_ps:8.1f} {delay_ps:+7.1f}  {pin} ({cell})")
    if launch is None:
        stages = [f"    {float(STAGE.match(line).group(5)) * 1000.0:8.1f} {float(STAGE.match(line).group(4)) * 1000.0:+7.1f}  "
                  f"{STAGE.match(line).group(7)} ({STAGE.match(line).group(8)})"
                  for line in lines[:arrival_end] if STAGE.match(line)]
    capture = None
    for line in lines[arrival_end:]:
        match = STAGE.match(line)
        if match and match.group(7).startswith(end + "/"):
            capture = float(match.group(5)) * 1000.0
    head = f"  slack {slack:+.1f} ps, {start} -> {end}, group {group}"
    clocks = f"    launch clock at the start pin {launch:.1f} ps" if launch is not None else "    launched from a port"
    clocks += f", capture clock at the end pin {capture:.1f} ps" if capture is not None else ", captured at a port or a gate"
    return slack, [head, clocks] + stages


def main():
    timing, output = Path(sys.argv[1]), Path(sys.argv[2])
    lines = [f"Three worst paths per mode, corner and check from the sign-off command's reports in {timing}.",
             "Times in ps; each stage gives the arrival at its pin and the delay it adds.", ""]
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            for check in ("setup", "hold"):
                report = timing / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    sys.exit(f"path excerpt: no report {report}")
                paths = sorted((summary(block) for block in blocks(report.read_text())), key=lambda item: item[0])
                if not paths:
                    sys.exit(f"path excerpt: no path read from {report}")
                lines.append(f"{mode} {corner} {check}")
                for slack, text in paths[:3]:
                    lines.extend(text)
                lines.append("")
    output.write_text("\n".join(lines))


main()
