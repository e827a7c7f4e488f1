# GDS merge of the routed block

import re
import subprocess

import pya


# KLayout ends a script with status 0 on sys.exit, so a failure raises instead
def fail(message):
    raise RuntimeError(message)


# Take the platform's files from the layout settings
def settings(names):
    script = f"source {settings_file}\n" + "".join(f"puts [join ${name} \\t]\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"merge: cannot read {settings_file}: {result.stderr.strip()}")
    return [line.split("\t") for line in result.stdout.splitlines()]


def macro_names(lef_file):
    with open(lef_file) as lef:
        return set(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))


(tech_lef,), cell_lefs, (sram_lef,), cell_gds, (layer_tech,), (top_module,), allow_empty = settings(
    ["tech_lef", "cell_lefs", "sram_lef", "cell_gds", "gds_layer_tech", "top_module", "gds_allow_empty"])

# Read the DEF with the platform's layer map, and every LEF by its full path, because the
# technology file's own LEF paths count from where the DEF lies and would lose the vias
print(f"merge: reading {def_file}")
technology = pya.Technology()
technology.load(layer_tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [tech_lef, *cell_lefs, sram_lef]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_module)
if top is None:
    fail(f"merge: {def_file} has no cell {top_module}")

# Read the cell layouts
library = pya.Layout()
for gds in cell_gds:
    print(f"merge: reading {gds}")
    library.read(gds)

# Replace each LEF view by the cell's own layout; only the SRAMs may stay abstract
masters = set()
for lef in [*cell_lefs, sram_lef]:
    masters |= macro_names(lef)
replaced = 0
abstract = []
missing = []
for cell in list(layout.each_cell()):
    if cell.name not in masters:
        continue
    source = library.cell(cell.name)
    if source is not None:
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    elif any(re.fullmatch(pattern, cell.name) for pattern in allow_empty):
        abstract.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    fail(f"merge: no layout for {len(missing)} cells, first {missing[0]}")
print(f"merge: {replaced} cells from the cell GDS, {len(abstract)} kept abstract ({' '.join(abstract)})")

# Drop what the top cell does not use, and write it
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(out_file)
print(f"merge: wrote {out_file}")
