#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys

import netlist

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 8
PREFIX = "1101000111100101"   # known head of every pattern
MARGIN = 64                    # cycles shifted beyond the longest chain
KIT_MODELS = ["AO", "OA", "SIMPLE", "INVBUF", "SEQ"]


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def next_stages(nets, net, port):
    """Scan inputs and the scan output reached from a net through buffers and inverters."""
    found = []
    pending = [(nets.find(net), 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == nets.find(port):
            found.append(("port", port, inversions))
        for instance, pin in nets.loads.get(current, []):
            if pin == "SI" and instance.master.startswith("SDF"):
                found.append(("flop", instance, inversions))
            elif pin == "A" and re.match(r"(BUF|INV|HB)", instance.master):
                output = instance.pins.get("Y")
                if isinstance(output, str):
                    pending.append((nets.find(output), inversions + instance.master.startswith("INV")))
    return found


def trace(nets, index):
    """Follows chain index from scan_in to scan_out, returning its length and inversions."""
    port = f"scan_out[{index}]"
    net = f"scan_in[{index}]"
    length = 0
    inversions = 0
    visited = set()
    while True:
        stages = next_stages(nets, net, port)
        if len(stages) != 1:
            names = [stage[1] if stage[0] == "port" else stage[1].name for stage in stages]
            return length, inversions, f"after {length} flops the chain reaches {len(stages)} stages {names[:4]}"
        kind, target, path_inversions = stages[0]
        inversions += path_inversions
        if kind == "port":
            return length, inversions, None
        if target.name in visited:
            return length, inversions, f"the chain loops back to {target.name}"
        visited.add(target.name)
        if "QN" in target.pins:
            inversions += 1
            net = target.pins["QN"]
        elif "Q" in target.pins:
            net = target.pins["Q"]
        else:
            return length, inversions, f"{target.name} has no output connected"
        if not isinstance(net, str):
            return length, inversions, f"{target.name} has no output net"
        length += 1


def cell_models(flavors, out):
    """Writes the kit's RVT cell models once for every threshold flavor in the netlist."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = f"{flow_home}/platforms/asap7/verilog/stdcell"
    sources = []
    for group in KIT_MODELS:
        found = glob.glob(f"{folder}/asap7sc7p5t_{group}_RVT_*.v")
        if len(found) != 1:
            fail(f"expected one {group} cell model in {folder}, found {len(found)}")
        sources.append(found[0])
    sources.append(f"{folder}/empty.v")
    if not os.path.isfile(sources[-1]):
        fail(f"no {sources[-1]}")
    text = "".join(open(path).read() + "\n" for path in sources)

    # Each flavor gets its own copy of the primitives and of their include guards.
    models = []
    for flavor in sorted(flavors):
        path = os.path.join(out, f"asap7_cells_{flavor}.v")
        renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
        renamed = renamed.replace("altos_", f"altos_{flavor}_")
        with open(path, "w") as file:
            file.write(renamed)
        models.append(path)
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="a flat Verilog netlist, or an OpenROAD database")
    parser.add_argument("--out", default="build/checks/scan_shift")
    args = parser.parse_args()
    os.chdir(ROOT)
    os.makedirs(args.out, exist_ok=True)

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    if not os.path.isfile(args.design):
        fail(f"no file {args.design}")

    # NETLIST
    try:
        path = netlist.from_database(args.design, args.out) if args.design.endswith(".odb") else args.design
        modules = netlist.read(path)
    except (netlist.NetlistError, subprocess.TimeoutExpired) as error:
        fail(str(error))
    if "txbf" not in modules:
        fail(f"no module txbf in {path}")
    top = modules["txbf"]
    inner = [instance.master for instance in top.instances if instance.master in modules]
    if inner:
        fail(f"the netlist is hierarchical ({inner[0]} inside txbf), a flat netlist is needed")

    # CHAINS
    nets = netlist.Nets(top)
    scan_flops = [instance for instance in top.instances if instance.master.startswith("SDF")]
    if not scan_flops:
        fail(f"{path} has no scan flops")
    chains = []
    problems = []
    for index in range(CHAINS):
        if nets.find(f"scan_in[{index}]") not in nets.loads:
            problems.append(f"chain {index}: scan_in[{index}] drives nothing")
            chains.append(None)
            continue
        length, inversions, problem = trace(nets, index)
        if problem is None and length == 0:
            problem = "no flop between scan_in and scan_out"
        if problem:
            problems.append(f"chain {index}: {problem}")
            chains.append(None)
        else:
            chains.append((length, inversions % 2))
    if problems:
        fail("; ".join(problems))
    on_chains = sum(length for length, _ in chains)

    # STIMULUS
    longest = max(length for length, _ in chains)
    cycles = longest + len(PREFIX) + MARGIN
    patterns = []
    for index in range(CHAINS):
        generator = random.Random(index + 1)
        patterns.append(PREFIX + "".join(generator.choice("01") for _ in range(cycles - len(PREFIX))))
    stimulus = os.path.join(args.out, "stimulus.txt")
    with open(stimulus, "w") as file:
        for cycle in range(cycles):
            file.write("".join(patterns[index][cycle] for index in reversed(range(CHAINS))) + "\n")

    # BUILD AND RUN
    flavors = {match.group(1) for instance in top.instances
               for match in [re.search(r"_ASAP7_75t_(\w+)$", instance.master)] if match}
    models = cell_models(flavors, args.out)
    masters = {instance.master for instance in top.instances}
    macros = [f"sim/{master}.v" for master in masters if os.path.isfile(f"sim/{master}.v")]
    image = os.path.join(args.out, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image,
               "checks/scan_shift_tb.sv", path, *macros, *models]
    build = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(args.out, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n" + build.stdout + build.stderr)
    if build.returncode != 0:
        missing = re.findall(r"Unknown module type: (\S+)", build.stdout + build.stderr)
        detail = f"no model for {sorted(set(missing))[:5]}" if missing else "see the build log"
        fail(f"Icarus could not build the netlist, {detail} ({args.out}/build.log)")
    try:
        run = subprocess.run(["vvp", "-n", image, f"+stimulus={stimulus}", f"+cycles={cycles}"],
                             capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        fail("the simulation timed out")
    output = run.stdout + run.stderr
    with open(os.path.join(args.out, "run.log"), "w") as log:
        log.write(output)
    samples = {}
    for line in output.splitlines():
        match = re.match(r"SCAN (\d+) ([01xzXZ]{8})$", line)
        if match:
            samples[int(match.group(1))] = match.group(2)[::-1]
    if run.returncode != 0 or f"SCAN DONE {cycles}" not in output or len(samples) != cycles:
        fail(f"the simulation did not finish ({len(samples)} of {cycles} cycles), see {args.out}/run.log")

    # COMPARE
    # A bit shifted in at edge t leaves a chain of n flops after edge t + n - 1. The flops start
    # unknown, so scan_out must stay unknown until exactly that edge, which proves the length.
    for index, (length, parity) in enumerate(chains):
        first_known = next((cycle for cycle in range(cycles) if samples[cycle][index] in "01"), None)
        errors = []
        if first_known != length - 1:
            errors.append(f"first known bit after edge {first_known}, expected after edge {length - 1}")
        for cycle in range(length - 1, cycles):
            expected = str(int(patterns[index][cycle - length + 1]) ^ parity)
            seen = samples[cycle][index]
            if seen != expected:
                errors.append(f"edge {cycle}: {seen}, expected {expected}")
                if len(errors) >= 3:
                    break
        sense = "inverting" if parity else "non-inverting"
        if errors:
            problems.append(f"chain {index} ({length} flops, {sense}): {'; '.join(errors)}")
            print(f"  chain {index}: {length} flops, {sense}, FAILED")
        else:
            print(f"  chain {index}: {length} flops, {sense}, {cycles - length + 1} bits out as shifted in")
    if problems:
        fail("; ".join(problems))
    print(f"PASS scan_shift: {CHAINS} chains, {on_chains} of {len(scan_flops)} scan flops, "
          f"longest {longest}, {cycles} shift cycles with no X")


if __name__ == "__main__":
    main()
