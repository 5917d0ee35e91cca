#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

import netlist

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SLVT_CAP_PCT = 25.0
FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_PORTS = ["core_clk", "axi_clk"]


def fail(message):
    print(f"FAIL vt_share: {message}")
    sys.exit(1)


def clock_cells(top):
    """Buffers, inverters and clock gates between the clock ports and the registers."""
    nets = netlist.Nets(top)
    buffers = []
    gates = []
    pending = [nets.find(port) for port in CLOCK_PORTS]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in nets.loads.get(net, []):
            if CLOCK_BUFFER.match(instance.master) and pin == "A":
                buffers.append(instance)
                output = instance.pins.get("Y")
            elif instance.master.startswith("ICG") and pin == "CLK":
                gates.append(instance)
                output = instance.pins.get("GCLK")
            else:
                continue
            if isinstance(output, str):
                pending.append(nets.find(output))
    return buffers, gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="a Verilog netlist, or an OpenROAD database")
    parser.add_argument("--out", default="build/checks/vt_share")
    args = parser.parse_args()
    os.chdir(ROOT)
    if not os.path.isfile(args.design):
        fail(f"no file {args.design}")

    try:
        path = netlist.from_database(args.design, args.out) if args.design.endswith(".odb") else args.design
        modules = netlist.read(path)
    except (netlist.NetlistError, subprocess.TimeoutExpired) as error:
        fail(str(error))
    if "txbf" not in modules:
        fail(f"no module txbf in {path}")

    # CELLS BY THRESHOLD
    counts = netlist.leaf_counts(modules, "txbf")
    shares = {"L": 0, "R": 0, "SL": 0}
    excluded = 0
    macros = 0
    flops = {"L": 0, "R": 0, "SL": 0}
    for master, count in counts.items():
        match = FLAVOR.search(master)
        if match is None and master.startswith("fakeram"):
            macros += count
            continue
        if match is None:
            fail(f"{master} is neither an ASAP7 cell nor a macro")
        if PHYSICAL.match(master):
            excluded += count
            continue
        shares[match.group(1)] += count
        if FLOP.match(master):
            flops[match.group(1)] += count
    cells = sum(shares.values())
    if cells == 0:
        fail(f"no standard cells in {path}")
    percent = {flavor: 100.0 * count / cells for flavor, count in shares.items()}

    print(f"  standard cells {cells} (fill, tap and decap {excluded} and macros {macros} left out)")
    print(f"  LVT {shares['L']} ({percent['L']:.1f}%), RVT {shares['R']} ({percent['R']:.1f}%), "
          f"SLVT {shares['SL']} ({percent['SL']:.1f}%)")
    print(f"  flip-flops LVT {flops['L']}, RVT {flops['R']}, SLVT {flops['SL']}")

    # CLOCK NETWORK
    flat = not any(instance.master in modules for instance in modules["txbf"].instances)
    if not flat:
        fail(f"{path} is hierarchical, so its clock network cannot be traced; give the database or a flat netlist")
    buffers, gates = clock_cells(modules["txbf"])
    not_lvt = [instance for instance in buffers if not instance.master.endswith("_ASAP7_75t_L")]
    not_lvt_masters = sorted({instance.master for instance in not_lvt})
    gate_flavors = sorted({FLAVOR.search(instance.master).group(1) for instance in gates})

    print(f"  clock buffers and inverters {len(buffers)} ({len(not_lvt)} not LVT), "
          f"clock gates {len(gates)} ({', '.join(gate_flavors) or 'none'})")

    problems = []
    if percent["SL"] > SLVT_CAP_PCT:
        problems.append(f"SLVT {percent['SL']:.1f}% of cells is over the specification's cap of {SLVT_CAP_PCT:.0f}%")
    if flops["R"] or flops["SL"]:
        problems.append(f"{flops['R'] + flops['SL']} flip-flops are not LVT")
    if not_lvt:
        problems.append(f"{len(not_lvt)} clock buffers are not LVT ({', '.join(not_lvt_masters[:4])})")
    if problems:
        fail("; ".join(problems))
    print(f"PASS vt_share: SLVT {percent['SL']:.1f}% of {cells} cells (cap {SLVT_CAP_PCT:.0f}%), "
          f"flip-flops and {len(buffers)} clock buffers LVT")


if __name__ == "__main__":
    main()
