#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

CLOCK_EDGES = {"rising_edge": "rise"}
TABLES = {"cell_rise": ("rise", 0), "rise_transition": ("rise", 1), "cell_fall": ("fall", 0), "fall_transition": ("fall", 1)}
# Timing types that the model gives its inputs and clock pins, which keep the values of write_timing_model
KEPT = {"setup_rising", "hold_rising", "min_clock_tree_path", "max_clock_tree_path"}
TABLE = re.compile(r'(\w+)\(\w+\)\s*\{\s*(?:index_1\("([^"]+)"\);\s*)?values\("([^"]+)"\)')
BRACE = re.compile(r"[{}]")


def fail(message):
    print(f"FAIL views_clock_output: {message}")
    sys.exit(1)


def flat_outputs(folder):
    """{(port, clock, clock edge, output transition, load in fF): (arrival, slew) in ps} from the reports of folder."""
    found = {}
    decoder = json.JSONDecoder()
    for name in sorted(os.listdir(folder)):
        match = re.fullmatch(r"(rise|fall)_([0-9.]+)\.json", name)
        if not match:
            continue
        transition, load = match.group(1), float(match.group(2))
        with open(os.path.join(folder, name)) as file:
            text = file.read()
        position = 0
        while True:
            start = text.find('{"checks"', position)
            if start < 0:
                break
            document, position = decoder.raw_decode(text, start)
            for check in document["checks"]:
                if check["type"] != "output_delay":
                    fail(f"{name}: a {check['type']} check where an output delay was reported")
                port = check["endpoint"]
                end = check["source_path"][-1]
                if end["pin"] != port:
                    fail(f"{name}: the path to {port} ends at {end['pin']}")
                arrival = (check["data_arrival_time"] - check["source_clock_path"][0]["arrival"]) * 1e12
                key = (port, check["source_clock"], check["source_clock_edge"], transition, load)
                found[key] = (arrival, end["slew"] * 1e12)
    if not found:
        fail(f"no clock to output path in the reports of {folder}")
    return found


def rewrite(text, flat):
    """The model with every clock-to-output table taken from flat timing and no capacitance on outputs."""
    pins = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text)]
    pieces = []
    done = 0
    arcs = 0
    for timing in re.finditer(r"timing\(\)\s*\{", text):
        depth, end = 1, timing.end()
        while depth:
            brace = BRACE.search(text, end)
            if brace is None:
                fail("a timing group is not closed")
            depth += 1 if brace.group() == "{" else -1
            end = brace.end()
        body = text[timing.start():end]
        pin = [name for start, name in pins if start < timing.start()][-1]
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        kind = kind.group(1) if kind else "combinational"
        if kind in KEPT:
            continue
        if kind not in CLOCK_EDGES:
            fail(f"{pin} has a {kind} arc, whose tables this step does not rebuild")
        clock = re.search(r'related_pin\s*:\s*"([^"]+)"', body).group(1)

        def table(match):
            name, index, values = match.groups()
            if name not in TABLES:
                fail(f"{pin} has a {name} table from {clock}")
            if index is None:
                fail(f"the {name} table of {pin} has no load axis")
            transition, column = TABLES[name]
            figures = []
            for load in index.split(","):
                key = (pin, clock, CLOCK_EDGES[kind], transition, float(load))
                if key not in flat:
                    fail(f"no flat {transition} arrival at {pin} from {clock} at {float(load):g} fF")
                figures.append(f"{flat[key][column]:.5f}")
            return match.group(0).replace(f'values("{values}")', f'values("{",".join(figures)}")')

        new_body, count = TABLE.subn(table, body)
        if count != 4:
            fail(f"the {kind} arc of {pin} from {clock} has {count} tables instead of 4")
        pieces += [text[done:timing.start()], new_body]
        done = end
        arcs += 1
    text = "".join(pieces) + text[done:]

    # The tables carry the wire from the port buffer to the pin, so an output pin adds no load of its own to the
    # net outside, as a tool would otherwise count the wire twice.
    declared = len(re.findall(r'\bpin\("[^"]+"\)\s*\{\s*direction : output;', text))
    text, outputs = re.subn(r'(\bpin\("[^"]+"\)\s*\{\s*direction : output;\s*capacitance : )[0-9.]+;',
                            r"\g<1>0.0000;", text)
    if outputs != declared:
        fail(f"{declared - outputs} of {declared} outputs have no capacitance to clear")
    return text, arcs, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="Liberty of write_timing_model")
    parser.add_argument("--reports", required=True, help="folder of RISE_LOAD.json and FALL_LOAD.json")
    parser.add_argument("--library", required=True, help="library name of the view")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flat = flat_outputs(args.reports)
    with open(args.model) as file:
        text, arcs, outputs = rewrite(file.read(), flat)
    text, count = re.subn(r"^library\s*\(\s*\w+\s*\)", f"library ({args.library})", text, count=1, flags=re.M)
    if not count:
        fail(f"{args.model} names no library")
    if not arcs:
        fail(f"{args.model} has no clock to output arc")
    with open(args.out, "w") as file:
        file.write(text)
    loads = sorted({key[4] for key in flat})
    print(f"views_clock_output: {arcs} clock to output arcs of {outputs} outputs from flat timing at "
          f"{', '.join(f'{load:g}' for load in loads)} fF, written to {args.out}")


if __name__ == "__main__":
    main()
