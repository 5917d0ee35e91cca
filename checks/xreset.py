#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ORDERS = ["together", "core_first", "axi_first"]


def fail(message):
    print(f"FAIL xreset: {message}")
    sys.exit(1)


def module_names(path):
    with open(path) as source:
        return re.findall(r"^\s*module\s+(\w+)", source.read(), re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/checks/xreset")
    parser.add_argument("--design", default="design.json",
                        help="the design description whose RTL files are simulated (an ECO's patched copy)")
    parser.add_argument("--replace", action="append", default=[],
                        help="an RTL file whose modules take the place of the design's own")
    args = parser.parse_args()
    os.chdir(ROOT)

    # TOOLS AND SOURCES
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    if not os.path.isfile(args.design):
        fail(f"no design description {args.design}")
    with open(args.design) as file:
        design = json.load(file)
    files = list(design["files"])
    for replacement in args.replace:
        if not os.path.isfile(replacement):
            fail(f"no file {replacement}")
        replaced = set(module_names(replacement))
        files = [path for path in files if not replaced & set(module_names(path))]
        files.append(replacement)
    models = [path for name in design["macros"] for path in glob.glob(f"sim/{name}.v")]
    if len(models) != len(design["macros"]):
        fail(f"a simulation model is missing for one of {design['macros']}")

    # The kit ships its cell models in the RVT flavor only. The LVT cells that the RTL
    # instantiates have the same function, so a renamed copy is written under the build folder.
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit_models = glob.glob(f"{flow_home}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v")
    if len(kit_models) != 1:
        fail(f"expected one sequential cell model in {flow_home}/platforms/asap7/verilog/stdcell, found {len(kit_models)}")
    os.makedirs(args.out, exist_ok=True)
    cells = os.path.join(args.out, "asap7_seq_lvt.v")
    with open(kit_models[0]) as source, open(cells, "w") as target:
        target.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", source.read()))

    # BUILD
    image = os.path.join(args.out, "xreset.vvp")
    command = ["iverilog", "-g2012", "-s", "xreset_tb", "-o", image,
               "checks/xreset_tb.sv", *files, *models, cells]
    build = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(args.out, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n" + build.stdout + build.stderr)
    if build.returncode != 0:
        errors = [line for line in (build.stdout + build.stderr).splitlines() if "error" in line.lower()]
        fail(f"Icarus could not build the RTL ({len(errors)} errors, first: {errors[:1]}), see {args.out}/build.log")

    # RUNS
    problems = []
    samples = 0
    for order in ORDERS:
        log_path = os.path.join(args.out, f"{order}.log")
        try:
            run = subprocess.run(["vvp", "-n", image, f"+order={order}"],
                                 capture_output=True, text=True, timeout=600)
            output = run.stdout + run.stderr
        except subprocess.TimeoutExpired:
            problems.append(f"{order}: timed out")
            continue
        with open(log_path, "w") as log:
            log.write(output)
        for line in [line for line in output.splitlines() if line.startswith("XRESET ERROR")][:6]:
            print(f"  {order}: {line}")
        simulator_errors = re.findall(r"^.*(?:VVP ERROR|internal error|Segmentation).*$", output, re.M)
        if run.returncode != 0 or simulator_errors:
            problems.append(f"{order}: simulator exit {run.returncode} {simulator_errors[:1]}")
            continue
        result = re.search(r"^XRESET RESULT order=(\w+) (clean|errors=(\d+)) samples=(\d+)", output, re.M)
        if result is None or result.group(1) != order:
            problems.append(f"{order}: no result line, see {log_path}")
        elif result.group(2) != "clean":
            problems.append(f"{order}: {result.group(3)} errors")
        elif int(result.group(4)) == 0:
            problems.append(f"{order}: no output was sampled")
        else:
            samples += int(result.group(4))
            print(f"  {order}: clean over {result.group(4)} core cycles")

    if problems:
        fail("; ".join(problems))
    print(f"PASS xreset: no unknown control output in {samples} sampled core cycles over {len(ORDERS)} reset orders")


if __name__ == "__main__":
    main()
