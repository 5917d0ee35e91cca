#!/usr/bin/env python3
"""Compares the pins of two abstracts of the block.

An ECO keeps the block's outline and every pin, so the abstract of the ECO's database must give the
SoC the same macro as the release it starts from: the same size, class and origin, and for each pin
the same direction, use and port shapes. Obstructions may differ and are not compared.

    views_lef_pins.py RELEASE.lef ECO.lef

Prints PASS with the number of pins compared, or one FAIL line for each difference.
"""
import argparse
import os
import re
import sys


def fail(message):
    print(f"FAIL views_lef_pins: {message}")
    sys.exit(1)


def read_macro(path):
    """The one macro of a LEF file: its header lines and, for each pin, its properties and shapes."""
    if not os.path.isfile(path):
        fail(f"no abstract {path}")
    with open(path) as file:
        lines = [line.strip() for line in file]
    macros = [index for index, line in enumerate(lines) if re.match(r"MACRO\s+\S+$", line)]
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, not one")
    name = lines[macros[0]].split()[1]
    header = {}
    pins = {}
    pin = None
    layer = None
    in_obs = False
    ended = False
    for number, line in enumerate(lines[macros[0] + 1:], macros[0] + 2):
        if not line or line.startswith("#"):
            continue
        words = line.rstrip(";").split()
        if pin is None and not in_obs:
            if words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in pins:
                    fail(f"{path} line {number}: pin {pin} is given twice")
                pins[pin] = {"properties": {}, "shapes": []}
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] in ("CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "SITE"):
                header[words[0]] = " ".join(words[1:])
            elif words == ["END", name]:
                ended = True
                break
            else:
                fail(f"{path} line {number}: unread line '{line}' in macro {name}")
        elif in_obs:
            if words == ["END"]:
                in_obs = False
        else:
            if words == ["END", pin]:
                pin = None
                layer = None
            elif words[0] in ("DIRECTION", "USE", "SHAPE"):
                pins[pin]["properties"][words[0]] = " ".join(words[1:])
            elif words[0] in ("PORT", "END"):
                layer = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer is not None:
                try:
                    box = tuple(round(float(value) * 1000) for value in words[1:5])
                except ValueError:
                    fail(f"{path} line {number}: unread rectangle '{line}'")
                pins[pin]["shapes"].append((layer, box))
            else:
                fail(f"{path} line {number}: unread line '{line}' in pin {pin}")
    if not ended:
        fail(f"{path}: macro {name} has no END line")
    if not pins:
        fail(f"{path}: macro {name} has no pins")
    for pin in pins.values():
        pin["shapes"].sort()
    return name, header, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("release", help="the abstract of the release")
    parser.add_argument("eco", help="the abstract of the ECO's database")
    args = parser.parse_args()

    release_name, release_header, release_pins = read_macro(args.release)
    eco_name, eco_header, eco_pins = read_macro(args.eco)
    differences = []
    if release_name != eco_name:
        differences.append(f"the macro is {eco_name}, the release's is {release_name}")
    for key in sorted(set(release_header) | set(eco_header)):
        if release_header.get(key) != eco_header.get(key):
            differences.append(f"{key} is {eco_header.get(key)}, the release's is {release_header.get(key)}")
    for pin in sorted(set(release_pins) - set(eco_pins)):
        differences.append(f"pin {pin} of the release is missing")
    for pin in sorted(set(eco_pins) - set(release_pins)):
        differences.append(f"pin {pin} is not in the release")
    for pin in sorted(set(release_pins) & set(eco_pins)):
        old = release_pins[pin]
        new = eco_pins[pin]
        if old["properties"] != new["properties"]:
            differences.append(f"pin {pin} has {new['properties']}, the release's has {old['properties']}")
        if old["shapes"] != new["shapes"]:
            differences.append(f"pin {pin} has shapes {new['shapes']}, the release's has {old['shapes']}")
    for difference in differences:
        print(f"FAIL views_lef_pins: {difference}")
    if differences:
        sys.exit(1)
    shapes = sum(len(pin["shapes"]) for pin in eco_pins.values())
    print(f"PASS views_lef_pins: {len(eco_pins)} pins with {shapes} shapes, size {eco_header.get('SIZE')}, "
          f"equal in {args.eco} and {args.release}")


if __name__ == "__main__":
    main()
