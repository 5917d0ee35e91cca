#!/usr/bin/env python3
import sys

import klayout.db as db

PINS = "tests/cases/views_bad_pins.tsv"
LAYERS = {"M4": 40, "M5": 50, "M9": 90}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("txbf")
scale = 4  # database units per nm

for line in open(PINS):
    fields = line.split()
    if fields[0] == "#":
        left, bottom, right, top_edge = (int(value) * scale for value in fields[2:6])
        top.shapes(layout.layer(100, 0)).insert(db.Box(left, bottom, right, top_edge))
        continue
    name, layer = fields[0], fields[3]
    left, bottom, right, top_edge = (int(value) * scale for value in fields[4:8])

    # FAULTS
    # chain_valid stands one pin pitch higher than the database has it, and core_clk is labelled core_clock.
    if name == "chain_valid":
        bottom += 288 * scale
        top_edge += 288 * scale
    if name == "core_clk":
        name = "core_clock"

    box = db.Box(left, bottom, right, top_edge)
    top.shapes(layout.layer(LAYERS[layer], PIN_DATATYPE)).insert(box)
    top.shapes(layout.layer(LAYERS[layer], LABEL_DATATYPE)).insert(db.Text(name, box.center().x, box.center().y))

layout.write(sys.argv[1])
