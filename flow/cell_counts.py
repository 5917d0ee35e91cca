import re
import sys
from collections import defaultdict

CELL = re.compile(r"^\s*(\d+)\s+([0-9.E+-]+)\s+(\S+)$")
FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL)$")

units = defaultdict(lambda: defaultdict(float))
module = None
for line in open(sys.argv[1]):
    header = re.match(r"^=== (.+) ===$", line)
    if header:
        module = None if header.group(1) == "design hierarchy" else header.group(1)
        if module:
            units[module.split("$")[0]]["instances"] += 1
        continue
    match = CELL.match(line)
    if not module or not match:
        continue
    count, name = int(match.group(1)), match.group(3)
    flavor = FLAVOR.search(name)
    if not flavor:
        if name.startswith("fakeram"):
            units[module.split("$")[0]]["macros"] += count
        continue
    area = float(match.group(2))
    unit = units[module.split("$")[0]]
    unit["cells"] += count
    unit["area"] += area
    unit[flavor.group(1)] += count
    if re.match(r"(DFF|SDF)", name):
        unit["flops"] += count

total = defaultdict(float)
print(f"{'unit':<18}{'instances':>10}{'cells':>9}{'flops':>8}{'area um2':>11}{'SLVT %':>8}")
for name in sorted(units, key=lambda unit: -units[unit]["cells"]):
    unit = units[name]
    for key, value in unit.items():
        total[key] += value
    share = 100 * unit["SL"] / unit["cells"] if unit["cells"] else 0
    print(f"{name:<18}{unit['instances']:>10.0f}{unit['cells']:>9.0f}{unit['flops']:>8.0f}{unit['area']:>11.1f}{share:>8.1f}")
share = 100 * total["SL"] / total["cells"] if total["cells"] else 0
print(f"{'total':<18}{total['instances']:>10.0f}{total['cells']:>9.0f}{total['flops']:>8.0f}{total['area']:>11.1f}{share:>8.1f}")
print(f"macros: {total['macros']:.0f}")
