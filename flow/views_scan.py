#!/usr/bin/env python3
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "checks"))
import netlist  # noqa: E402
from scan_shift import next_stages  # noqa: E402


def fail(message):
    print(f"FAIL views_scan: {message}")
    sys.exit(1)


def source(nets, net, ports):
    """The port that drives a net through buffers, inverters and clock gates, and the number of inversions."""
    inversions = 0
    # The walk ends at a port, at a cell that is not a buffer, inverter or clock gate, or on a net seen before. r11's
    # scan enable reached some flops through 65 buffers, so no depth bound is set.
    seen = set()
    while True:
        net = nets.find(net)
        if net in seen:
            return None, inversions
        seen.add(net)
        for port in ports:
            if net == nets.find(port):
                return port, inversions
        if net not in nets.driver:
            return None, inversions
        instance, _ = nets.driver[net]
        if instance.master.startswith("ICG"):
            net = instance.pins.get("CLK")
        elif "A" in instance.pins and re.match(r"(BUF|INV|HB|CKINV)", instance.master):
            inversions += instance.master.startswith(("INV", "CKINV"))
            net = instance.pins["A"]
        else:
            return None, inversions
        if not isinstance(net, str):
            return None, inversions


def chain(nets, index):
    """The flops of one chain in shift order, each with the inversions on the way to its scan input."""
    port = f"scan_out[{index}]"
    net = f"scan_in[{index}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        stages = next_stages(nets, net, port)
        if len(stages) != 1:
            fail(f"chain {index}: after {len(flops)} flops the chain reaches {len(stages)} stages")
        kind, target, link = stages[0]
        inversions += link
        if kind == "port":
            return flops, inversions
        if target.name in seen:
            fail(f"chain {index}: the chain loops back to {target.name}")
        seen.add(target.name)
        flops.append((target, inversions))
        inversions += 1
        net = target.pins.get("QN")
        if not isinstance(net, str):
            fail(f"chain {index}: {target.name} has no output net")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        modules = netlist.read(args.netlist)
    except (OSError, netlist.NetlistError) as error:
        fail(f"{args.netlist} can't be read ({error})")
    if "txbf" not in modules:
        fail(f"no module txbf in {args.netlist}")
    top = modules["txbf"]
    nets = netlist.Nets(top)
    clocks = [name for name in ("core_clk", "axi_clk") if name in top.ports]
    chains = len(top.ports.get("scan_in", (None, []))[1] or [])
    if not chains:
        fail("the netlist has no scan_in port")

    # CHAINS
    rows = []
    order = []
    for index in range(chains):
        flops, total = chain(nets, index)
        if not flops:
            fail(f"chain {index} holds no flop")
        domains = {source(nets, flop.pins.get("CLK"), clocks)[0] for flop, _ in flops}
        if len(domains) != 1 or None in domains:
            fail(f"chain {index} is clocked from {sorted(str(domain) for domain in domains)}")
        rows.append((index, domains.pop(), len(flops), total % 2, flops[0][0].name, flops[-1][0].name))
        for position, (flop, before) in enumerate(flops, 1):
            order.append((index, position, flop.name, before % 2, (total - before) % 2))

    # TEST ENABLES
    scan_flops = [instance for instance in top.instances if instance.master.startswith("SDF")]
    gates = [instance for instance in top.instances if instance.master.startswith("ICG")]
    enabled = {"flops": 0, "gates": 0}
    for kind, instances in (("flops", scan_flops), ("gates", gates)):
        for instance in instances:
            port, inversions = source(nets, instance.pins.get("SE"), ["scan_en"])
            if port == "scan_en" and inversions % 2 == 0:
                enabled[kind] += 1
    on_chains = sum(row[2] for row in rows)
    if on_chains != len(scan_flops) or enabled["flops"] != len(scan_flops) or enabled["gates"] != len(gates):
        fail(f"{on_chains} of {len(scan_flops)} scan flops are on the chains, scan_en high enables "
             f"{enabled['flops']} of them and {enabled['gates']} of {len(gates)} clock gates")

    # DESCRIPTION
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "txbf_scan_order.tsv"), "w") as file:
        file.write("chain\tposition\tinstance\tinverted_from_scan_in\tinverted_to_scan_out\n")
        for row in order:
            file.write("\t".join(str(value) for value in row) + "\n")

    header = ("Chain", "Clock", "Scan in", "Scan out", "Flops", "scan_out", "First flop", "Last flop")
    table = [(str(index), clock, f"scan_in[{index}]", f"scan_out[{index}]", str(length),
              "inverted" if parity else "as shifted in", first, last)
             for index, clock, length, parity, first, last in rows]
    widths = [max(len(row[column]) for row in table + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [
        "=====================",
        "txbf scan chains",
        "=====================",
        "",
        f"Written from {os.path.basename(args.netlist)} by flow/views_scan.py.",
        "",
        f"The block has {chains} chains through {on_chains} scan flops (SDFHx1). Each chain holds the flops",
        "of one clock, so no chain crosses between clocks and none needs a lockup latch.",
        "",
        "To shift, hold scan_mode and scan_en high and clock both clock ports at 100 MHz in phase.",
        f"scan_en drives the scan enable of all {len(scan_flops)} flops and the test enable of all {len(gates)} clock",
        "gates, so every flop shifts on every edge. scan_mode takes the reset synchronizers out of",
        "the reset paths. The resets do not act during the shift, because every register resets",
        "through its data input. For capture, scan_en goes low and scan_mode stays high.",
        "",
        "Position 1 of a chain takes scan_in. After n shift edges the bit shifted in first",
        "sits in position n, and a chain of n flops shows it at scan_out after edge n - 1.",
        "Every SDFHx1 passes its bit on inverted, so txbf_scan_order.tsv gives for each flop",
        "whether its state is scan_in inverted and whether scan_out shows it inverted.",
        "",
        rule,
        " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(),
        rule,
    ]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in table]
    lines.append(rule)
    with open(os.path.join(args.out, "txbf_scan.rst"), "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"views_scan: {chains} chains, {on_chains} flops, longest {max(row[2] for row in rows)}")


if __name__ == "__main__":
    main()
