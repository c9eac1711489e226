import os
import re
import subprocess
import sys

import pya

# Run by KLayout in batch mode: klayout -b -r flow/gds.py -rd def_file=DEF -rd gds_file=GDS.
# With -rd checked_gds=GDS, only the checks run, on a GDS streamed elsewhere.
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
empty_allowed = r"fakeram7_.*|fakeregfile_.*"
def_path = os.path.abspath(def_file)
gds_path = os.path.abspath(globals().get("gds_file", "") or globals().get("checked_gds", ""))


# KLayout exits with 0 on sys.exit with a message, so a failure prints and exits with 1.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


# DEF CONTENTS
with open(def_path) as stream:
    def_text = stream.read()
design = re.search(r"^DESIGN (\S+) ;", def_text, re.M).group(1)


def section(name):
    found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), def_text, re.M | re.S)
    return found.group(1) if found else ""


components = re.findall(r"^\s*- (\S+) (\S+)", section("COMPONENTS"), re.M)
masters = sorted({master for _, master in components})
pins = re.findall(r"^\s*- (\S+) \+ NET", section("PINS"), re.M)

# A via in a route follows a point, as in "( 100 200 ) VIA12", and a stack of vias at one point follows it name
# after name, as in "( 100 200 ) VIA23 VIA12". Every word after a point up to the next point or keyword is a via.
via_uses = {}
route_keywords = ("NEW", "RECT", "MASK", "VIRTUAL", "SHAPE", "STYLE", "ROUTED", "FIXED", "COVER", "USE", "WIDTH", "DO", "BY", "STEP")
for routes in (section("SPECIALNETS"), section("NETS")):
    for run in re.findall(r"\)((?:\s+[A-Za-z][^\s()]*)+)", routes):
        for name in run.split():
            if name in route_keywords or name.startswith("+") or name == ";":
                break
            via_uses[name] = via_uses.get(name, 0) + 1

# TECHNOLOGY FILE
# The platform's file names its LEFs relative to the DEF's folder, and a DEF from another folder then loses every via
# that the LEFs define, with a warning only. The run-time copy beside the GDS names them by absolute path.
lefs = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
for flavor in ("L", "R", "SL"):
    if any(master.endswith("_ASAP7_75t_" + flavor) for master in masters):
        lefs.append(os.path.join(platform_dir, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor))
macro_lefs = [os.path.join(platform_dir, "lef", master + ".lef") for master in masters if "_ASAP7_75t_" not in master]
missing = [lef for lef in macro_lefs if not os.path.exists(lef)]
if missing:
    fail("no LEF for " + " ".join(missing))
lefs += macro_lefs
tech_path = re.sub(r"\.gds$", ".lyt", gds_path)

# STREAM
if "gds_file" in globals():
    with open(os.path.join(platform_dir, "KLayout", "asap7.lyt")) as stream:
        tech_text = stream.read()
    lef_entries = "".join("<lef-files>%s</lef-files>" % lef for lef in lefs)
    tech_text = re.sub(r"(<lef-files>.*?</lef-files>\s*)+", lef_entries, tech_text, flags=re.S)
    with open(tech_path, "w") as stream:
        stream.write(tech_text)

    cell_gds = [os.path.join(platform_dir, "gds", "asap7sc7p5t_28_%s_220121a.gds" % flavor) for flavor in ("L", "R", "SL")]
    partial_path = re.sub(r"\.gds$", ".partial.gds", gds_path)
    command = ["klayout", "-zz",
               "-rd", "design_name=" + design,
               "-rd", "in_def=" + def_path,
               "-rd", "in_files=" + " ".join(cell_gds),
               "-rd", "seal_file=",
               "-rd", "out_file=" + partial_path,
               "-rd", "tech_file=" + tech_path,
               "-rd", "layer_map=",
               "-r", os.path.join(os.environ["FLOW_HOME"], "util", "def2stream.py")]
    result = subprocess.run(command, env=dict(os.environ, GDS_ALLOW_EMPTY=empty_allowed))
    if result.returncode != 0:
        fail("def2stream.py found %d errors" % result.returncode)
    os.replace(partial_path, gds_path)

# CHECKS
layout = pya.Layout()
layout.read(gds_path)
top = layout.cell(design)
faults = []
if top is None:
    fail("no top cell %s in %s" % (design, gds_path))

placed = {}
vias = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        vias[name[4:]] = vias.get(name[4:], 0) + 1
    else:
        placed[name] = placed.get(name, 0) + 1
print("%s: %d instances of %d cells, %d components in the DEF" % (design, sum(placed.values()), len(placed), len(components)))
if sum(placed.values()) != len(components):
    faults.append("top has %d instances, DEF has %d components" % (sum(placed.values()), len(components)))

empty = sorted(name for name in placed if layout.cell(name).is_empty())
for name in empty:
    print("empty cell %s, %d instances" % (name, placed[name]))
    if not re.fullmatch(empty_allowed, name):
        faults.append("cell %s has no layout" % name)

for name, count in sorted(via_uses.items()):
    if vias.get(name, 0) != count:
        faults.append("via %s: %d in the DEF, %d in the GDS" % (name, count, vias.get(name, 0)))
print("%d via kinds, %d vias placed" % (len(vias), sum(vias.values())))

# Each port of the DEF has its name on its pin shape.
labels = set()
for layer in layout.layer_indexes():
    for shape in top.shapes(layer).each(pya.Shapes.STexts):
        labels.add(shape.text_string)
unlabelled = [pin for pin in pins if pin not in labels]
if unlabelled:
    faults.append("%d ports without a label, such as %s" % (len(unlabelled), unlabelled[0]))
print("%d of %d ports labelled" % (len(pins) - len(unlabelled), len(pins)))

if faults:
    for fault in faults:
        print("fault: " + fault)
    fail("%s fails %d checks" % (gds_path, len(faults)))
print("%s passes" % gds_path)
