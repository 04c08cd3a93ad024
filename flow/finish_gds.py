# huila_sre layout stream

import os
import re
import subprocess
import sys

import klayout.db as db

# The kit ships LEF and Liberty for its SRAMs but no layout. They stay empty
# cells in the stream, which sign-off reads as black boxes and the top level
# replaces with the real macros.
NO_LAYOUT = ["fakeregfile_128x64", "fakeram7_128x64", "fakeram_256x128"]

DESIGN = "huila_sre"
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def fail(message):
    print(f"GDS FAIL: {message}", flush=True)
    sys.exit(1)


def need(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} not found")
    return os.path.abspath(path)


def step(message):
    print(f"== {message}", flush=True)


# Read the arguments; run this with $PYTHON_EXE, whose Python has the klayout module
if len(sys.argv) != 3:
    fail("usage: finish_gds.py DATABASE GDS")
database = need(sys.argv[1], "database")
gds_file = os.path.abspath(sys.argv[2])
os.makedirs(os.path.dirname(gds_file), exist_ok=True)
def_file = os.path.splitext(gds_file)[0] + ".def"
tech_file = os.path.splitext(gds_file)[0] + ".lyt"

# Find the kit and the ORFS merge script, which is used where it lies
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
need(os.path.join(os.environ["FLOW_HOME"], "util", "def2stream.py"), "ORFS merge script")
sys.path.insert(0, os.path.join(os.environ["FLOW_HOME"], "util"))
from def2stream import merge_gds  # noqa: E402

# Write the DEF
step(f"Writing {def_file} from {database}")
for stale in (def_file, gds_file):
    if os.path.exists(stale):
        os.remove(stale)
threads = os.environ.get("THREADS", "4")
commands = f"read_db {{{database}}}\nwrite_def {{{def_file}}}\n"
result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", threads, "/dev/stdin"],
                        input=commands, text=True)
if result.returncode != 0 or not os.path.isfile(def_file):
    fail(f"openroad did not write {def_file}")

# List the masters that the DEF places and the words of its wiring
masters = {}
components = None
routed_nets = 0
def_vias = set()
wiring_words = set()
with open(def_file) as stream:
    section = None
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] in ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS") and len(words) > 1:
            section = words[0]
            if section == "COMPONENTS":
                components = int(words[1])
        elif words[0] == "END":
            section = None
        elif section == "VIAS" and words[0] == "-":
            def_vias.add(words[1])
        elif section == "COMPONENTS" and words[0] == "-":
            masters[words[2]] = masters.get(words[2], 0) + 1
        elif section in ("NETS", "SPECIALNETS"):
            wiring_words.update(words)
            if section == "NETS" and "ROUTED" in words:
                routed_nets += 1
if components is None or sum(masters.values()) != components:
    fail(f"{def_file}: could not read its COMPONENTS section")
print(f"{components} instances of {len(masters)} masters, {routed_nets} routed nets")

# Find the LEF and GDS of every master
flavors = sorted({CELL_SUFFIX.search(name).group(1) for name in masters if CELL_SUFFIX.search(name)})
macros = sorted(name for name in masters if not CELL_SUFFIX.search(name))
lef_files = [need(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"), "technology LEF")]
with open(lef_files[0]) as stream:
    lef_vias = {line.split()[1] for line in stream if line.startswith("VIA ")}
used_vias = sorted((def_vias | lef_vias) & wiring_words)
print(f"{len(used_vias)} kinds of via in the wiring, {len(lef_vias.intersection(used_vias))} of them from the technology LEF")
gds_files = []
for flavor in flavors:
    lef_files.append(need(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef"), "cell LEF"))
    gds_files.append(need(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds"), "cell GDS"))
empty_allowed = []
for macro in macros:
    lef_files.append(need(os.path.join(platform, "lef", f"{macro}.lef"), f"LEF of {macro}"))
    macro_gds = os.path.join(platform, "gds", f"{macro}.gds")
    if os.path.isfile(macro_gds):
        gds_files.append(macro_gds)
    elif macro in NO_LAYOUT:
        empty_allowed.append(macro)
    else:
        fail(f"no GDS for macro {macro}")
for path in lef_files + gds_files:
    print(f"  {os.path.relpath(path, platform)}")
if empty_allowed:
    print(f"No layout in the kit, left as empty cells: {', '.join(empty_allowed)}")

# Give the technology absolute LEF paths. Relative ones count from the DEF's
# folder, and a LEF that is not found loses its vias with only a warning.
step(f"Writing {tech_file}")
with open(need(os.path.join(platform, "KLayout", "asap7.lyt"), "KLayout technology")) as stream:
    template = stream.read()
if template.count("<lef-files>") != 1:
    fail("the kit's KLayout technology does not hold exactly one <lef-files> entry")
entries = "".join(f"<lef-files>{path}</lef-files>" for path in lef_files)
with open(tech_file, "w") as stream:
    stream.write(re.sub(r"<lef-files>.*?</lef-files>", entries, template))

# Merge the cells' layout into the streamed design
step(f"Merging into {gds_file}")
allow = "^(" + "|".join(empty_allowed) + ")$" if empty_allowed else ""
errors = merge_gds(pya_mod=db, tech_file=tech_file, layer_map="", in_def=def_file, design_name=DESIGN,
                   in_files=" ".join(gds_files), seal_file="", out_file=gds_file, allow_empty=allow)
if errors:
    fail(f"the merge reported {errors} errors")

# Read the stream back
step(f"Checking {gds_file}")
layout = db.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
if tops != [DESIGN]:
    fail(f"top cells {tops}, expected {DESIGN} alone")
top = layout.top_cell()

placed = sum(1 for instance in top.each_inst() if not instance.cell.name.startswith("VIA_"))
if placed != components:
    fail(f"{placed} instances in the top cell against {components} in the DEF")

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
if empty != sorted(empty_allowed):
    fail(f"empty cells {empty}, expected only {sorted(empty_allowed)}")

for name, count in masters.items():
    if layout.cell(name) is None:
        fail(f"master {name} ({count} instances) is missing from the stream")

# Every via of the wiring must have arrived with its cuts
lost = [name for name in used_vias if layout.cell("VIA_" + name) is None or layout.cell("VIA_" + name).is_empty()]
if lost:
    fail(f"vias lost in the stream: {', '.join(lost)}")

box = top.dbbox()
print(f"{DESIGN}: {box.width():.3f} x {box.height():.3f} um, {len(list(layout.each_cell()))} cells, "
      f"{placed} instances, {len(used_vias)} kinds of via, empty: {', '.join(empty) if empty else 'none'}")
print(f"GDS PASS: {gds_file}")
