#!/usr/bin/env python3
import argparse
import csv
import datetime
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUNS = {"workload": ["tone_rate_mtps", "latency_cycles"], "report_load": ["report_load_us"]}
SOURCES = ["rtl", "sim", "tb", "tests", "model", "eco"]
COLUMNS = ["date", "commit", "L", "tone_rate_mtps", "latency_cycles", "report_load_us"]


def fail(message):
    print(f"FAIL bench_figures: {message}")
    sys.exit(1)


def build_and_run(design, out):
    """Builds the bench with Verilator and runs the two runs that measure the figures."""
    if shutil.which("verilator") is None:
        fail("verilator is not installed")
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    sources = design["files"] + ["checks/icg_model.sv"] + bench["files"]
    build = subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
                            "-Wno-lint", "-Wno-style", "-j", "4", "--top-module", bench["top"],
                            "-Mdir", os.path.join(out, "obj"), *sources],
                           capture_output=True, text=True)
    with open(os.path.join(out, "build.log"), "w") as log:
        log.write(build.stdout + build.stderr)
    if build.returncode != 0:
        fail(f"the bench does not build, see {out}/build.log")
    logs = {}
    for run in RUNS:
        if f"+test={run}" not in bench["plusargs"]:
            fail(f"the design file has no +test={run} run")
        path = os.path.join(out, f"run.test={run}.log")
        try:
            result = subprocess.run([os.path.join(out, "obj", f"V{bench['top']}"), f"+test={run}",
                                     f"+period_ns={period}"], capture_output=True, text=True, timeout=600)
        except subprocess.TimeoutExpired:
            fail(f"+test={run} timed out")
        with open(path, "w") as log:
            log.write(result.stdout + result.stderr)
        logs[run] = path
    return logs


def read_run(path):
    if not os.path.isfile(path):
        fail(f"no log {path}")
    with open(path) as file:
        text = file.read()
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if "BENCH FAIL" in text or not any(line == "BENCH PASS" for line in lines):
        fail(f"{path} does not end in BENCH PASS")
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    lanes = re.findall(r"\bL = (\d+)\s*$", text, re.M)
    return figures, lanes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json", help="design file with the bench runs and the period")
    parser.add_argument("--limits", default="signoff/txbf.limits.toml", help="limits file with the bench goals")
    parser.add_argument("--from", dest="source", help="a signoff output folder whose bench logs are read")
    parser.add_argument("--out", default="build/checks/bench_figures")
    parser.add_argument("--csv", default="runs/bench_figures.csv")
    parser.add_argument("--gatesim", action="store_true",
                        help="also judge the gate simulation of the final netlist in the --from folder, every start")
    args = parser.parse_args()
    os.chdir(ROOT)
    os.makedirs(args.out, exist_ok=True)
    for path in (args.design, args.limits):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    with open(args.design) as file:
        design = json.load(file)

    # LOGS
    if args.source:
        logs = {run: os.path.join(args.source, "bench", f"run.test={run}.log") for run in RUNS}
    else:
        logs = build_and_run(design, args.out)

    # FIGURES
    figures = {}
    lanes = set()
    for run, names in RUNS.items():
        found, run_lanes = read_run(logs[run])
        lanes.update(run_lanes)
        for name in names:
            if name not in found:
                fail(f"{logs[run]} prints no FIGURE {name}")
            try:
                figures[name] = float(found[name])
            except ValueError:
                fail(f"FIGURE {name} reads '{found[name]}', not a number")
    if len(lanes) != 1:
        fail(f"the runs report L as {sorted(lanes) or 'nothing'}")
    lane_count = lanes.pop()

    # GATE SIMULATION
    # Each start state of the final netlist must print the RTL's figures exactly.
    gate_starts = 0
    if args.gatesim:
        if not args.source:
            fail("--gatesim needs --from")
        for run, names in RUNS.items():
            pattern = os.path.join(args.source, "gatesim", "final", f"run.test={run}.*.log")
            paths = sorted(glob.glob(pattern))
            if not paths:
                fail(f"no gate simulation log {pattern}")
            gate_starts = len(paths) if not gate_starts else min(gate_starts, len(paths))
            for path in paths:
                found, run_lanes = read_run(path)
                for name in names:
                    if found.get(name) is None or float(found[name]) != figures[name]:
                        fail(f"{path} prints {name} {found.get(name)}, the RTL bench {figures[name]:g}")

    # GOALS
    with open(args.limits, "rb") as file:
        goals = tomllib.load(file).get("goal", [])
    if not goals:
        fail(f"{args.limits} has no goals")
    problems = []
    judged = set()
    for goal in goals:
        name = goal["figure"].removeprefix("bench_")
        if name not in figures:
            continue
        judged.add(name)
        if "min" in goal and figures[name] < goal["min"]:
            problems.append(f"{name} {figures[name]:g} is under {goal['min']:g}")
        if "max" in goal and figures[name] > goal["max"]:
            problems.append(f"{name} {figures[name]:g} is over {goal['max']:g}")
    unjudged = sorted(set(figures) - judged)
    if unjudged:
        problems.append(f"no goal in the limits for {unjudged}")

    # RECORD
    # Uncommitted or untracked sources mark the commit dirty, because the figures come from the working tree.
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    changes = subprocess.run(["git", "status", "--porcelain", "--", args.design, *SOURCES],
                             capture_output=True, text=True)
    if commit.returncode != 0 or changes.returncode != 0:
        fail("the commit cannot be read from git")
    commit_name = commit.stdout.strip() + ("-dirty" if changes.stdout.strip() else "")
    row = {"date": datetime.date.today().isoformat(), "commit": commit_name, "L": lane_count}
    row.update({name: f"{value:g}" for name, value in figures.items()})
    rows = []
    if os.path.isfile(args.csv):
        with open(args.csv, newline="") as file:
            rows = [old for old in csv.DictReader(file) if old.get("commit") != row["commit"]]
    rows.append(row)
    os.makedirs(os.path.dirname(args.csv) or ".", exist_ok=True)
    with open(args.csv, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)

    summary = (f"tone rate {figures['tone_rate_mtps']:g} Mtones/s, latency {figures['latency_cycles']:g} cycles, "
               f"report load {figures['report_load_us']:g} us at L = {lane_count}")
    if gate_starts:
        summary += f", equal in the gate simulation of the final netlist from {gate_starts} starts"
    if problems:
        fail(f"{summary}; " + "; ".join(problems))
    print(f"PASS bench_figures: {summary}, written to {args.csv}")


if __name__ == "__main__":
    main()
