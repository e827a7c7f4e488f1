# Placement picture by unit

import re
import statistics
import subprocess

import pya


# KLayout ends a script with status 0 on sys.exit, so a failure raises instead
def fail(message):
    raise RuntimeError(message)


# Units by the first component of the instance name, in legend order
units = [
    ("u_ingress", "ingress", 0x1f77b4),
    ("u_occupancy", "occupancy table", 0xff7f0e),
    ("u_policy", "policy", 0xd62728),
    ("g_bank[0]", "bank 0", 0x2ca02c),
    ("g_bank[1]", "bank 1", 0x17becf),
    ("g_bank[2]", "bank 2", 0xbcbd22),
    ("g_bank[3]", "bank 3", 0x7b4173),
    ("u_drain_arbiter", "drain arbiter", 0x8c564b),
    ("u_tracker", "tracker", 0x9467bd),
    ("u_apb_regs", "APB registers", 0xe377c2),
    ("u_verdict", "verdict", 0xff9896),
    ("u_mesh_out", "mesh output", 0x393b79),
    ("spare_", "spare cells", 0x000000),
]
other = ("other", "buffers, clock tree, top level", 0x909090)
pin_groups = [
    ("hn_", "home-node pins", 0x1f77b4),
    ("ms_", "mesh-stop pins", 0x393b79),
    ("apb_", "APB pins", 0xe377c2),
    ("scan_", "scan pins", 0x555555),
    ("", "clock and reset pins", 0x000000),
]


# Take the platform's files from the layout settings
def settings(names):
    script = f"source {settings_file}\n" + "".join(f"puts [join ${name} \\t]\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"units: cannot read {settings_file}: {result.stderr.strip()}")
    return [line.split("\t") for line in result.stdout.splitlines()]


cell_lefs, (sram_lef,), (sram_master,), (srams_per_bank,) = settings(
    ["cell_lefs", "sram_lef", "sram_master", "srams_per_bank"])

# Read cell sizes and classes from the LEF files
sizes = {}
physical = set()
for lef in [*cell_lefs, sram_lef]:
    with open(lef) as source:
        text = source.read()
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.MULTILINE | re.DOTALL):
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size is None:
            fail(f"units: {lef} gives no size for {name}")
        sizes[name] = (float(size.group(1)), float(size.group(2)))
        if re.search(r"\bCLASS\s+CORE\s+(WELLTAP|SPACER)\b", body) or name.startswith(("FILLER", "DECAP")):
            physical.add(name)
print(f"units: {len(sizes)} cell sizes from {len(cell_lefs) + 1} LEF files")


# Split a DEF section into statements
def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.MULTILINE | re.DOTALL)
    if match is None:
        fail(f"units: {def_file} has no {section} section")
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].split()


print(f"units: reading {def_file}")
with open(def_file) as source:
    text = source.read()
units_per_micron = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE).group(1))
die = [float(value) / units_per_micron for value in
       re.search(r"^DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text, re.MULTILINE).groups()]

# Take the core as the span of the rows
rows = [(int(x), int(y), int(count) * int(step)) for x, y, count, step in
        re.findall(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                   text, re.MULTILINE)]
if not rows:
    fail(f"units: {def_file} has no rows")
heights = sorted({y for _, y, _ in rows})
row_height = heights[1] - heights[0]
core = [value / units_per_micron for value in (min(x for x, _, _ in rows), heights[0],
                                               max(x + span for x, _, span in rows), heights[-1] + row_height)]
core_area = (core[2] - core[0]) * (core[3] - core[1])

# Place every cell and macro, and sort it into its unit
prefixes = {prefix: index for index, (prefix, _, _) in enumerate(units)}
placed = {index: [] for index in range(len(units) + 1)}
macros = []
skipped = 0
for fields in statements(text, "COMPONENTS"):
    name, master = fields[0], fields[1]
    if master in physical:
        skipped += 1
        continue
    if master not in sizes:
        fail(f"units: no LEF size for {master} of {name}")
    for keyword in ("PLACED", "FIXED"):
        if keyword in fields:
            at = fields.index(keyword)
            break
    else:
        fail(f"units: {name} is not placed")
    x, y = int(fields[at + 2]) / units_per_micron, int(fields[at + 3]) / units_per_micron
    cell_width, cell_height = sizes[master]
    if fields[at + 5] in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    extent = (x, y, x + cell_width, y + cell_height)
    name = name.replace("\\", "")
    unit = prefixes.get("spare_" if name.startswith("spare_") else name.split(".")[0], len(units))
    if master == sram_master:
        macros.append((name, unit, extent))
    else:
        placed[unit].append(extent)
print(f"units: {sum(len(extents) for extents in placed.values())} cells placed, "
      f"{skipped} tap and fill cells left out")
if len(macros) != 4 * int(srams_per_bank):
    fail(f"units: {len(macros)} SRAM macros found, {4 * int(srams_per_bank)} expected")

# Read the signal pins
pins = []
for fields in statements(text, "PINS"):
    statement = " ".join(fields)
    if re.search(r"\+ USE (POWER|GROUND)", statement):
        continue
    shape = re.search(r"\+ LAYER \S+ \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
    place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", statement)
    if shape is None or place is None:
        fail(f"units: pin {fields[0]} has no placed shape")
    x = (int(place.group(2)) + (int(shape.group(1)) + int(shape.group(3))) / 2) / units_per_micron
    y = (int(place.group(3)) + (int(shape.group(2)) + int(shape.group(4))) / 2) / units_per_micron
    group = next(index for index, (prefix, _, _) in enumerate(pin_groups) if fields[0].startswith(prefix))
    pins.append((fields[0], group, x, y))
print(f"units: {len(pins)} signal pins")

# Report where each unit landed, with the span of the middle 90% of its cells beside the full extent
report = [f"core {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f} um, {core_area:.1f} um2",
          f"{'':<16} {'':>6} {'area':>9} {'share':>6} {'centroid':>13}   {'5% to 95% of cells':<27}  "
          f"{'every cell':<27}",
          f"{'unit':<16} {'cells':>6} {'um2':>9} {'core':>6} {'x':>6} {'y':>6}   "
          f"{'x1':>6} {'y1':>6} {'x2':>6} {'y2':>6}  {'x1':>6} {'y1':>6} {'x2':>6} {'y2':>6}"]
for index, (prefix, label, _) in enumerate([*units, other]):
    extents = placed[index]
    if not extents:
        fail(f"units: no cell of {prefix}")
    areas = [(extent[2] - extent[0]) * (extent[3] - extent[1]) for extent in extents]
    total = sum(areas)
    centre_x = sum(area * (extent[0] + extent[2]) / 2 for area, extent in zip(areas, extents)) / total
    centre_y = sum(area * (extent[1] + extent[3]) / 2 for area, extent in zip(areas, extents)) / total
    xs = sorted((extent[0] + extent[2]) / 2 for extent in extents)
    ys = sorted((extent[1] + extent[3]) / 2 for extent in extents)
    x_cuts = statistics.quantiles(xs, n=20)
    y_cuts = statistics.quantiles(ys, n=20)
    report.append(f"{prefix:<16} {len(extents):>6} {total:>9.1f} {100 * total / core_area:>5.1f}% "
                  f"{centre_x:>6.1f} {centre_y:>6.1f}   "
                  f"{x_cuts[0]:>6.1f} {y_cuts[0]:>6.1f} {x_cuts[-1]:>6.1f} {y_cuts[-1]:>6.1f}  "
                  f"{xs[0]:>6.1f} {ys[0]:>6.1f} {xs[-1]:>6.1f} {ys[-1]:>6.1f}")
for line in report:
    print(f"units: {line}")
with open(re.sub(r"\.png$", "", picture) + ".txt", "w") as summary:
    summary.write("\n".join(report) + "\n")

# Draw cells, macros, pins and the legend, one layer for each colour
layout = pya.Layout()
layout.dbu = 0.001
top_cell = layout.create_cell("units")
styles = []


def layer(colour, pattern=0, frame=None, width=0):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, colour, pattern, colour if frame is None else frame, width))
    return top_cell.shapes(index)


def box(x1, y1, x2, y2):
    return pya.DBox(x1, y1, x2, y2)


layer(0xf2f2f2, frame=0x404040, width=1).insert(box(*die))
cell_layers = [layer(colour, frame=0x000000 if prefix == "spare_" else None, width=2 if prefix == "spare_" else 0)
               for prefix, _, colour in [*units, other]]
for index, extents in placed.items():
    for extent in extents:
        cell_layers[index].insert(box(*extent))
# Draw the SRAMs hatched in their bank's colour, named as in the floorplan's macro table
macro_layers = [layer(colour, pattern=5, frame=0x000000, width=1) for _, _, colour in units]
labels = layer(0x000000)
for name, unit, outline in macros:
    macro_layers[unit].insert(box(*outline))
    bank = re.search(r"g_bank\[(\d)\]", name).group(1)
    half = "" if int(srams_per_bank) == 1 else "a" if "high" in name else "b"
    labels.insert(pya.DText(f"B{bank}{half}", pya.DTrans((outline[0] + outline[2]) / 2 - 2.5,
                                                         (outline[1] + outline[3]) / 2)))

# Draw pins as ticks outside the die edge, since the pin shapes are far below a pixel
tick = 1.6
pin_layers = [layer(colour) for _, _, colour in pin_groups]
for name, group, x, y in pins:
    if x <= die[0] + 0.5:
        outline = box(die[0] - tick, y - 0.1, die[0], y + 0.1)
    elif x >= die[2] - 0.5:
        outline = box(die[2], y - 0.1, die[2] + tick, y + 0.1)
    elif y <= die[1] + 0.5:
        outline = box(x - 0.1, die[1] - tick, x + 0.1, die[1])
    else:
        outline = box(x - 0.1, die[3], x + 0.1, die[3] + tick)
    pin_layers[group].insert(outline)

# Draw the legend beside the die
legend_x = die[2] + 8
step = (die[3] - die[1]) / (len(units) + len(pin_groups) + 3)
line = die[3] - step
for index, (_, label, _) in enumerate([*units, other]):
    cell_layers[index].insert(box(legend_x, line - 1.5, legend_x + 4, line + 1.5))
    labels.insert(pya.DText(f"{label} ({len(placed[index])})", pya.DTrans(legend_x + 6, line)))
    line -= step
line -= step
for index, (_, label, _) in enumerate(pin_groups):
    pin_layers[index].insert(box(legend_x, line - 0.4, legend_x + 4, line + 0.4))
    labels.insert(pya.DText(label, pya.DTrans(legend_x + 6, line)))
    line -= step
# The caption names the stage, the final placement unless the caller gives another (-rd stage=...)
stage = globals().get("stage", "final placement")
labels.insert(pya.DText(f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, {stage} without fill",
                        pya.DTrans(die[0], die[1] - 6)))

# Render the picture
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", "2.6")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.clear_layers()
for index, fill, pattern, frame, width in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
area = box(die[0] - 4, die[1] - 10, legend_x + 78, die[3] + 4)
picture_width = int(width_pixels)
picture_height = int(picture_width * area.height() / area.width())
view.save_image_with_options(picture, picture_width, picture_height, 0, 1, 0, area, False)
print(f"units: wrote {picture}")
