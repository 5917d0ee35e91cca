#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

CORNERS = ("ss", "tt", "ff")
# The load of the specification's port budgets, in fF
LOAD = 10.0
# Model and flat timing without derates must agree this closely, in ps.
TOLERANCE = 2.0
DELAY_TABLE = re.compile(r'cell_(?:rise|fall)\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)')


def fail(message):
    print(f"FAIL views_model_check: {message}")
    sys.exit(1)


def liberty_arcs(path, pick=max):
    """{(pin, related clock, timing type): figure in ps}, the worst of setup and hold, and the later (pick max) or
    earlier (pick min) of rise and fall for clock to output, taken at LOAD."""
    with open(path) as file:
        text = file.read()
    arcs = {}
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{(.*?)(?=\n\s*(?:pin|bus)\(|\Z)', text, re.S):
        # A tool adds the pin's own capacitance to the load of the net that it drives.
        capacitance = re.search(r"\bcapacitance\s*:\s*([0-9.]+);", pin.group(2))
        load = LOAD + (float(capacitance.group(1)) if capacitance else 0.0)
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", pin.group(2), re.S):
            body = timing.group(1)
            clock = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
            kind = re.search(r"timing_type\s*:\s*(\w+)", body)
            if not clock or not kind:
                continue
            clock, kind = clock.group(1), kind.group(1)
            values = []
            if kind == "rising_edge":
                for table in DELAY_TABLE.finditer(body):
                    loads = [float(value) for value in table.group(1).split(",")]
                    delays = [float(value) for value in table.group(2).split(",")]
                    # Below the first load of the table the first step is extended.
                    index = max(0, min(len(loads) - 2, sum(value <= load for value in loads) - 1))
                    share = (load - loads[index]) / (loads[index + 1] - loads[index])
                    values.append(delays[index] + share * (delays[index + 1] - delays[index]))
            else:
                values = [float(value) for value in re.findall(r'values\("([^"]+)"\)', body)]
            if values:
                arcs[(pin.group(1), clock, kind)] = pick(values) if kind == "rising_edge" else max(values)
    return arcs


def flat_paths(path):
    """{(port, max or min): (clock, figure in ps, input or output)} from report_checks -format json, defined as the
    model defines it."""
    with open(path) as file:
        text = file.read()
    decoder = json.JSONDecoder()
    found = {}
    position = 0
    while True:
        start = text.find('{"checks"', position)
        if start < 0:
            return found
        document, position = decoder.raw_decode(text, start)
        for check in document["checks"]:
            def latency(points):
                return (points[-1]["arrival"] - points[0]["arrival"]) * 1e12

            if check["type"] == "output_delay":
                port = check["endpoint"]
                figure = check["data_arrival_time"] * 1e12 - check["source_clock_path"][0]["arrival"] * 1e12
                found[(port, check["path_type"])] = (check["source_clock"], figure, "output")
                continue
            # Bounds such as the resets' maximum delay are no register check, and the model has none of them.
            if check["type"] != "check":
                continue
            port = check["startpoint"]
            data = (check["data_arrival_time"] - check["source_path"][0]["arrival"]) * 1e12
            clock = latency(check["target_clock_path"])
            margin = check["margin"] * 1e12
            figure = data - clock + margin if check["path_type"] == "max" else clock - data + margin
            found[(port, check["path_type"])] = (check["target_clock"], figure, "input")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of txbf_CORNER.lib and txbf_CORNER_early.lib")
    parser.add_argument("--work", required=True, help="folder of the flat reports")
    parser.add_argument("--database", required=True, help="the database that both came from")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", nargs="*", default=CORNERS)
    args = parser.parse_args()

    rows = []
    summary = []
    failures = []
    worst = 0.0
    for corner in args.corners:
        try:
            arcs = liberty_arcs(os.path.join(args.views, f"txbf_{corner}.lib"))
            early = liberty_arcs(os.path.join(args.views, f"txbf_{corner}_early.lib"), min)
            without = flat_paths(os.path.join(args.work, f"flat_{corner}_without.json"))
            derated = flat_paths(os.path.join(args.work, f"flat_{corner}_with.json"))
        except (OSError, ValueError, KeyError, AttributeError) as error:
            fail(f"{corner}: {error}")
        if not without or not derated:
            fail(f"{corner}: no flat path was reported")

        differences = {"setup": [], "hold": [], "clock to output": [], "clock to output, early": []}
        for (port, side), (clock, flat, direction) in sorted(without.items()):
            if direction == "input":
                kind = {"max": "setup_rising", "min": "hold_rising"}[side]
                check = {"max": "setup", "min": "hold"}[side]
                library = arcs
            else:
                kind = "rising_edge"
                check = {"max": "clock to output", "min": "clock to output, early"}[side]
                library = {"max": arcs, "min": early}[side]
            model = library.get((port, clock, kind))
            if model is None:
                fail(f"{corner}: the model has no {kind} arc from {clock} at {port} for {check}")
            differences[check].append((model - flat, port))
            if (port, side) in derated:
                rows.append((corner.upper(), port, clock, check, f"{model:.1f}", f"{flat:.1f}",
                             f"{derated[(port, side)][1]:.1f}", f"{model - flat:+.1f}"))

        for check, found in differences.items():
            if not found:
                fail(f"{corner}: no flat path was reported for {check}")
            low, low_port = min(found)
            high, high_port = max(found)
            summary.append((corner.upper(), check, str(len(found)), f"{low:+.1f} ({low_port})", f"{high:+.1f} ({high_port})"))
            worst = max(worst, -low, high)
            for difference, port in (low, low_port), (high, high_port):
                if abs(difference) > TOLERANCE:
                    failures.append(f"{corner.upper()} {check} at {port} is {difference:+.1f} ps from flat timing")

    lines = [f"Timing model against flat timing of {args.database}, in ps. Clock to output at {LOAD:g} fF beyond the "
             "output's own capacitance.", ""]
    lines += table(("Corner", "Port", "Clock", "Figure", "Model", "Flat", "Flat, 5% derates", "Model - flat"), rows)
    lines += ["", "Model less flat timing without derates, over every port path:", ""]
    lines += table(("Corner", "Figure", "Paths", "Lowest", "Highest"), summary)
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")

    for failure in failures:
        print(f"FAIL views_model_check: {failure}, over the {TOLERANCE:g} ps tolerance")
    if failures:
        fail(f"the model differs from flat timing, see {args.out}")
    print(f"PASS views_model_check: setup, hold and late and early clock to output of the models within {worst:.1f} ps "
          f"of flat timing at every port ({', '.join(args.corners)}), see {args.out}")


def table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


if __name__ == "__main__":
    main()
