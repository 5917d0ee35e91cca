import argparse
import os
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = ["u_axi", "u_regs", "u_ingest", "u_decoder", "u_seq", "u_store", "u_mapper", "u_csd"]
UNIT_COLOURS = ["#4e79a7", "#f28e2b", "#76b7b2", "#e15759", "#59a14f", "#b07aa1", "#edc948", "#9c755f"]
OTHER_COLOUR = "#8c8c8c"  # clock tree, port and repair buffers, reset synchronizers
PHYSICAL_COLOUR = "#e2e2e2"  # filler, tap and tie cells
MACRO_COLOUR = "#202020"
TEXT_COLOUR = "#202020"

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--work", default="build/picture")
args = parser.parse_args()

# INSTANCE BOXES FROM THE DATABASE
if not os.path.isfile(args.odb):
    sys.exit(f"FAIL picture: no database {args.odb}")
work = os.path.abspath(args.work)
os.makedirs(work, exist_ok=True)
boxes_file = os.path.join(work, "instances.txt")
script = os.path.join(work, "instances.tcl")
with open(script, "w") as handle:
    handle.write(f"""read_db {os.path.abspath(args.odb)}
set block [ord::get_db_block]
set out [open {boxes_file} w]
set die [$block getDieArea]
puts $out "die [$block getDefUnits] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {{
  set box [$inst getBBox]
  puts $out "[$inst getName] [[$inst getMaster] getType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
close $out
""")
subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", script], check=True, stdout=subprocess.DEVNULL)

with open(boxes_file) as handle:
    header = handle.readline().split()
    rows = [line.split() for line in handle]
if header[0] != "die" or not rows:
    sys.exit(f"FAIL picture: no instances in {args.odb}")
units_per_micron = int(header[1])
die = db.Box(*(int(value) for value in header[2:6]))

# LAYOUT
# One layer per group. The database keeps each unit's instance name as a prefix ending in a slash.
layout = db.Layout()
layout.dbu = 1.0 / units_per_micron
top = layout.create_cell("txbf")
groups = UNITS + ["other", "physical", "macro", "label", "swatch", "text"]
layers = {name: layout.layer(number, 0) for number, name in enumerate(groups, start=1)}
counts = dict.fromkeys(groups, 0)
macros = []
for name, kind, *corners in rows:
    box = db.Box(*(int(value) for value in corners))
    if kind == "BLOCK":
        group = "macro"
        macros.append((name, box))
    elif kind.startswith(("CORE_", "ENDCAP")):
        group = "physical"
    else:
        group = next((unit for unit in UNITS if name.startswith(unit + "/")), "other")
    top.shapes(layers[group]).insert(box)
    counts[group] += 1
missing = [unit for unit in UNITS if counts[unit] == 0]
if missing or not macros:
    sys.exit(f"FAIL picture: no cells of {', '.join(missing) or 'any macro'} in {args.odb}")

# MACRO LABELS
# KLayout draws its bitmap font upright only, so the labels along the macros use its stroke font, which has
# capitals only. The stroke font is 0.8 um high at magnification 1.
microns_per_pixel = die.width() * layout.dbu / args.width
stroke_font = db.TextGenerator.default_generator()
magnification = 11 * microns_per_pixel / 0.8
for name, box in macros:
    words = " ".join(part.removeprefix("u_") for part in name.split("/")[:-1]).replace("_", " ")
    label = stroke_font.text(words, layout.dbu, magnification)
    label.transform(db.Trans(db.Trans.R90, 0, 0))
    label.move(box.center() - label.bbox().center())
    top.shapes(layers["label"]).insert(label)

# LEGEND
# Bitmap text keeps its size in pixels, about 13 a character at font size 3, so the columns are sized from the
# longest label in each.
entries = [(unit, f"{unit} {counts[unit]:,}") for unit in UNITS]
entries.append(("other", "clock tree and buffers"))
entries.append(("physical", "filler and taps"))
entries.append(("macro", "SRAM macro"))
columns = 3
pixel = int(microns_per_pixel / layout.dbu)
swatch = 14 * pixel
row_height = 24 * pixel
column_x = [die.left]
for column in range(columns - 1):
    longest = max(len(label) for label in [label for _, label in entries][column::columns])
    column_x.append(column_x[-1] + (longest * 13 + 60) * pixel)
for index, (group, label) in enumerate(entries):
    x = column_x[index % columns]
    y = die.bottom - (index // columns + 1) * row_height
    top.shapes(layers[group]).insert(db.Box(x, y, x + swatch, y + swatch))
    top.shapes(layers["swatch"]).insert(db.Box(x, y, x + swatch, y + swatch))
    text = db.Text(label, db.Trans(x + swatch + 8 * pixel, y + swatch // 2))
    text.valign = db.Text.VAlignCenter
    top.shapes(layers["text"]).insert(text)
picture_box = top.bbox().enlarged(4 * pixel)
picture_box.bottom -= 8 * pixel

# RENDER
colours = dict(zip(UNITS, UNIT_COLOURS))
colours.update(other=OTHER_COLOUR, physical=PHYSICAL_COLOUR, macro=MACRO_COLOUR)
colours.update(label=TEXT_COLOUR, swatch=TEXT_COLOUR, text=TEXT_COLOUR)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", TEXT_COLOUR)
view.set_config("default-font-size", "3")
view.show_layout(layout, False)
view.max_hier()
for group in groups:
    properties = lay.LayerProperties()
    properties.source = f"{groups.index(group) + 1}/0@1"
    colour = int(colours[group][1:], 16)
    properties.fill_color = 0xffffff if group == "macro" else colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if group == "swatch" else 0
    properties.width = 2 if group in ("macro", "swatch") else 0
    view.insert_layer(view.end_layers(), properties)
height = round(args.width * picture_box.height() / picture_box.width())
view.save_image_with_options(args.png, args.width, height, 0, 2, 0, picture_box.to_dtype(layout.dbu), False)
summary = ", ".join(f"{group} {counts[group]}" for group in groups[:-3])
print(f"picture: {args.png} ({args.width} x {height}), {summary}")
