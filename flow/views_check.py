#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "checks"))
import netlist  # noqa: E402

CLOCKS = {"core_clk", "axi_clk"}
RESETS = {"core_rst_n", "axi_rst_n"}
# scan_mode is held by case analysis in every mode, so no path is timed from it.
STATIC = {"scan_mode"}
OPEN_LAYERS = {"M8", "M9"}
BLOCKED_LAYERS = {f"M{n}" for n in range(1, 8)}
GENERATED_CLOCK = re.compile(r"^create_generated_clock -name axi_clk -source \[get_ports \{core_clk\}\] -divide_by 2", re.M)

problems = []


def fail(message):
    problems.append(message)
    print(f"FAIL views: {message}")


def read_pins(path):
    """Die box and {pin: (direction, use, {layer: set of boxes})}, in nm, from a table the views scripts write."""
    die = None
    pins = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "#":
                die = tuple(int(value) for value in fields[2:6])
                continue
            name, direction, use, layer = fields[:4]
            box = tuple(int(value) for value in fields[4:8])
            pin = pins.setdefault(name, (direction, use, collections.defaultdict(set)))
            pin[2][layer].add(box)
    return die, pins


def layer_numbers(flow_home):
    """GDS layer and datatype of each metal's pins and labels, from the platform's KLayout technology."""
    with open(f"{flow_home}/platforms/asap7/KLayout/asap7.lyt") as file:
        text = file.read()
    pins = {}
    labels = {}
    for layer, kind, number, datatype in re.findall(r"'(M\d)\.(PIN|LABEL) : (\d+)/(\d+)'", text):
        (pins if kind == "PIN" else labels)[(int(number), int(datatype))] = layer
    return pins, labels


def compare(source, pins, die, seen_pins, seen_labels, seen_die):
    """Holds a view's pin shapes and labels to the database, layer by layer."""
    if seen_die != die:
        fail(f"{source}: outline {seen_die} nm, the database has {die}")
    names = set(seen_labels)
    for name in sorted(names - set(pins)):
        fail(f"{source}: pin {name} is not in the database")
    for name in sorted(set(pins) - names):
        fail(f"{source}: pin {name} of the database is missing")
    expected = collections.defaultdict(set)
    for name, (_, _, layers) in pins.items():
        for layer, boxes in layers.items():
            expected[layer] |= boxes
    for layer in sorted(set(expected) | set(seen_pins)):
        for box in sorted(seen_pins.get(layer, set()) - expected[layer]):
            fail(f"{source}: pin shape {box} on {layer} is no pin of the database")
        for box in sorted(expected[layer] - seen_pins.get(layer, set())):
            owner = next(name for name, pin in pins.items() if box in pin[2].get(layer, ()))
            fail(f"{source}: {owner} {box} on {layer} is missing")
    for name in sorted(names & set(pins)):
        for layer, x, y in seen_labels[name]:
            boxes = pins[name][2].get(layer, set())
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                placed = ", ".join(sorted(pins[name][2]))
                fail(f"{source}: {name} at ({x}, {y}) on {layer} is on none of its shapes in the database, "
                     f"which has it on {placed}")


def klayout_shapes(layout, cell, pin_layers, label_layers):
    scale = layout.dbu * 1000
    pins = collections.defaultdict(set)
    labels = collections.defaultdict(list)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        named = re.match(r"(M\d)\.(PIN|LABEL)$", info.name or "")
        pin_layer = pin_layers.get(key) or (named.group(1) if named and named.group(2) == "PIN" else None)
        label_layer = label_layers.get(key) or (named.group(1) if named and named.group(2) == "LABEL" else None)
        for shape in cell.shapes(index).each():
            if pin_layer and (shape.is_box() or shape.is_polygon()):
                box = shape.bbox()
                pins[pin_layer].add(tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top)))
            if label_layer and shape.is_text():
                labels[shape.text.string].append((label_layer, round(shape.text.x * scale), round(shape.text.y * scale)))
    return pins, labels


def check_klayout(args, pins, die):
    try:
        import klayout.db as db
    except ImportError:
        fail("the klayout module is missing, run with $PYTHON_EXE")
        return
    pin_layers, label_layers = layer_numbers(args.flow_home)

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [f"{args.flow_home}/platforms/asap7/lef/asap7_tech_1x_201209.lef"]
    for source, path, reader_options in (("LEF in KLayout", args.lef, options), ("GDS in KLayout", args.gds, None)):
        layout = db.Layout()
        try:
            if reader_options:
                layout.read(path, reader_options)
            else:
                layout.read(path)
        except RuntimeError as error:
            fail(f"{source}: {path} can't be read ({str(error).splitlines()[0]})")
            continue
        top = [cell for cell in layout.top_cells() if cell.name == "txbf"]
        if not top:
            fail(f"{source}: no cell txbf in {path}")
            continue
        box = top[0].bbox()
        scale = layout.dbu * 1000
        seen_die = tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))
        seen_pins, seen_labels = klayout_shapes(layout, top[0], pin_layers if reader_options is None else {},
                                                label_layers if reader_options is None else {})
        compare(source, pins, die, seen_pins, seen_labels, seen_die)


def check_openroad(args, pins, die):
    seen_path = os.path.join(args.work, "lef_pins.tsv")
    obstruction_path = os.path.join(args.work, "lef_obstructions.tsv")
    for path in (seen_path, obstruction_path):
        if os.path.exists(path):
            os.remove(path)
    environment = dict(os.environ, FLOW_HOME=args.flow_home, VIEW_LEF=os.path.abspath(args.lef),
                       VIEW_PINS=seen_path, VIEW_OBSTRUCTIONS=obstruction_path)
    run = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", f"{ROOT}/flow/views_lef.tcl"],
                         env=environment, capture_output=True, text=True)
    with open(os.path.join(args.work, "lef_openroad.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode != 0 or not os.path.exists(seen_path):
        errors = [line for line in (run.stdout + run.stderr).splitlines() if "ERROR" in line or "Error" in line]
        fail(f"LEF in OpenROAD: {args.lef} can't be read ({errors[0] if errors else 'see lef_openroad.log'})")
        return
    seen_die, seen = read_pins(seen_path)
    seen_pins = collections.defaultdict(set)
    seen_labels = {}
    for name, (direction, use, layers) in seen.items():
        if name in pins and (direction, use) != pins[name][:2]:
            fail(f"LEF in OpenROAD: {name} is {direction} {use}, the database has {' '.join(pins[name][:2])}")
        for layer, boxes in layers.items():
            seen_pins[layer] |= boxes
        layer, box = next((layer, box) for layer, boxes in sorted(layers.items()) for box in sorted(boxes))
        seen_labels[name] = [(layer, (box[0] + box[2]) // 2, (box[1] + box[3]) // 2)]
    compare("LEF in OpenROAD", pins, die, seen_pins, seen_labels, seen_die)

    # The SoC may route over the block on M8 and M9 only.
    blocked = collections.defaultdict(bool)
    present = set()
    with open(obstruction_path) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 5:
                present.add(fields[0])
                if tuple(int(value) for value in fields[1:]) == die:
                    blocked[fields[0]] = True
    for layer in sorted(BLOCKED_LAYERS):
        if not blocked[layer]:
            fail(f"LEF in OpenROAD: {layer} is not blocked over the whole die")
    for layer in sorted(OPEN_LAYERS):
        if blocked[layer]:
            fail(f"LEF in OpenROAD: {layer} is blocked over the whole die, which leaves the SoC no routing over the block")
        elif layer not in present:
            fail(f"LEF in OpenROAD: {layer} has no obstruction for the power grid")
    supply = {name for name, pin in pins.items() if pin[1] in ("POWER", "GROUND")}
    for name in sorted(supply):
        if set(pins[name][2]) != {"M9"}:
            fail(f"database: supply pin {name} is on {', '.join(sorted(pins[name][2]))}, not M9 alone")


def check_netlist(path, pins):
    """Holds the netlist's ports to the database and returns the inputs that drive nothing."""
    try:
        modules = netlist.read(path)
    except (OSError, netlist.NetlistError) as error:
        fail(f"netlist: {path} can't be read ({error})")
        return set()
    if "txbf" not in modules:
        fail(f"netlist: no module txbf in {path}")
        return set()
    ports = {}
    for name, (direction, bits) in modules["txbf"].ports.items():
        for bit in bits if bits is not None else [None]:
            ports[name if bit is None else f"{name}[{bit}]"] = direction.upper()
    signals = {name: pin[0] for name, pin in pins.items() if pin[1] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) ^ set(signals)):
        fail(f"netlist: port {name} is {'only in the netlist' if name in ports else 'missing from the netlist'}")
    for name in sorted(set(ports) & set(signals)):
        if ports[name] != signals[name]:
            fail(f"netlist: {name} is {ports[name]}, the database has {signals[name]}")
    nets = netlist.Nets(modules["txbf"])
    return {name for name, direction in ports.items() if direction == "INPUT" and nets.find(name) not in nets.loads}


def liberty_pins(path):
    """{pin: (direction, set of timing types)} of the one cell of a timing model."""
    found = {}
    with open(path) as file:
        text = file.read()
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{(.*?)(?=\n\s*(?:pin|bus)\(|\Z)', text, re.S):
        direction = re.search(r"direction\s*:\s*(\w+)", match.group(2))
        kinds = set(re.findall(r"timing_type\s*:\s*(\w+)", match.group(2)))
        found[match.group(1)] = (direction.group(1).upper() if direction else "", kinds)
    return found


def check_liberty(paths, pins, unread):
    signals = {name: pin[0] for name, pin in pins.items() if pin[1] not in ("POWER", "GROUND")}
    supplies = set(pins) - set(signals)
    for path in paths:
        source = os.path.basename(path)
        try:
            found = liberty_pins(path)
        except OSError as error:
            fail(f"{source}: can't be read ({error})")
            continue
        for name in sorted((set(found) ^ set(signals)) - supplies):
            fail(f"{source}: pin {name} is {'not in the database' if name in found else 'missing'}")
        for name in sorted(set(found) & supplies):
            if found[name][1]:
                fail(f"{source}: supply pin {name} has timing arcs")
        for name in sorted(set(found) & set(signals)):
            direction, kinds = found[name]
            if name in CLOCKS or name in STATIC or (name in unread and not kinds):
                continue
            if direction == "INPUT":
                wanted = {"setup_rising"} if name in RESETS else {"setup_rising", "hold_rising"}
            else:
                wanted = {"rising_edge"}
            for kind in sorted(wanted - kinds):
                fail(f"{source}: {name} has no {kind} arc")


def check_constraints(paths):
    for path in paths:
        source = os.path.basename(path)
        with open(path) as file:
            text = file.read()
        if "func" in source and not GENERATED_CLOCK.search(text):
            fail(f"{source}: axi_clk is not generated from core_clk divided by two")

        # Names in braces are taken as they stand, whatever characters they hold.
        text = re.sub(r"\{[^{}]*\}", "{}", text)
        for pattern, what in ((r"^\s*source\b", "sources a file"), (r"\$", "uses a Tcl variable"),
                              (r"\[expr\b", "computes an expression"), (r"at_mean_arrival", "calls sign-off's sdc.tcl")):
            if re.search(pattern, text, re.M):
                fail(f"{source}: {what}, so it does not stand alone")


def pin_map(pins, die, path):
    """Ports grouped by edge and layer, as a reStructuredText table."""
    def edge(box):
        if box[0] == die[0]:
            return "west"
        if box[2] == die[2]:
            return "east"
        if box[3] == die[3]:
            return "north"
        if box[1] == die[1]:
            return "south"
        return "inside"

    groups = collections.OrderedDict()
    for name, (direction, use, layers) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            continue
        base, _, bit = name.partition("[")
        for layer, boxes in layers.items():
            for box in boxes:
                side = edge(box)
                along = (box[1] + box[3]) / 2000 if side in ("west", "east") else (box[0] + box[2]) / 2000
                group = groups.setdefault((side, layer, base), {"bits": [], "along": [], "direction": direction})
                group["bits"].append(int(bit.rstrip("]")) if bit else None)
                group["along"].append(along)
    order = {"north": 0, "west": 1, "east": 2, "south": 3, "inside": 4}
    rows = []
    for (side, layer, base), group in sorted(groups.items(), key=lambda item: (order[item[0][0]], min(item[1]["along"]))):
        bits = [bit for bit in group["bits"] if bit is not None]
        name = f"{base}[{max(bits)}:{min(bits)}]" if bits else base
        span = f"{min(group['along']):.3f} to {max(group['along']):.3f}" if len(group["along"]) > 1 else f"{group['along'][0]:.3f}"
        rows.append((name, group["direction"].lower(), side, layer, span))
    for name, (direction, use, layers) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            straps = sorted({(box[0], box[2]) for box in layers.get("M9", ()) if box[3] - box[1] == die[3] - die[1]})
            if not straps:
                continue
            first = (straps[0][0] + straps[0][1]) / 2000
            pitch = (straps[1][0] - straps[0][0]) / 1000 if len(straps) > 1 else 0
            width = (straps[0][1] - straps[0][0]) / 1000
            rows.append((name, use.lower(), "whole die", "M9",
                         f"{len(straps)} straps {width:g} um wide, x = {first:g} + {pitch:g} k"))
    header = ("Port", "Direction", "Edge", "Layer", "Position along the edge (um)")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True, help="the database's pins, as the views scripts write them")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--sdc", nargs="*", default=[])
    parser.add_argument("--pin-map", help="writes the ports by edge and layer here")
    parser.add_argument("--work", default="build/views_work")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # DATABASE PINS
    try:
        die, pins = read_pins(args.pins)
    except (OSError, ValueError) as error:
        fail(f"database pins: {args.pins} can't be read ({error})")
        sys.exit(1)
    if die is None or not pins:
        fail(f"database pins: {args.pins} has no outline or no pins")
        sys.exit(1)

    # READ BACK
    for path in (args.lef, args.gds):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    if not problems:
        check_openroad(args, pins, die)
        check_klayout(args, pins, die)
    unread = check_netlist(args.netlist, pins) if args.netlist else set()
    check_liberty(args.liberty, pins, unread)
    check_constraints(args.sdc)
    if args.pin_map:
        pin_map(pins, die, args.pin_map)

    if problems:
        sys.exit(1)
    signals = sum(1 for pin in pins.values() if pin[1] not in ("POWER", "GROUND"))
    checked = ["LEF and GDS in KLayout", "LEF in OpenROAD"] + (["netlist"] if args.netlist else [])
    checked += [os.path.basename(path) for path in args.liberty + args.sdc]
    print(f"PASS views: {signals} signal pins and {len(pins) - signals} supply pins agree with the database "
          f"({', '.join(checked)})")


if __name__ == "__main__":
    main()
