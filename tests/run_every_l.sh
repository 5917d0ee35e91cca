#!/bin/bash
set -u
cd "$(dirname "$0")/.."

design=${1:-design.json}
out=${2:-build/tb/every_l}
mkdir -p "$out"
status=0

# SOURCES
export design
files=$(python3 -c 'import json, os; print(" ".join(json.load(open(os.environ["design"]))["files"]))') || exit 1
bench=$(python3 -c 'import json, os; b = json.load(open(os.environ["design"]))["bench"]; print(" ".join(b["files"]))') || exit 1
mapfile -t runs < <(python3 -c 'import json, os; print("\n".join(json.load(open(os.environ["design"]))["bench"]["plusargs"]))')
period=$(python3 -c 'import json, os; print(json.load(open(os.environ["design"]))["clocks"][0]["period_ns"])') || exit 1
top_file=$(grep -l '^module txbf ' $files | head -1)
if [ -z "$top_file" ]; then
  echo "FAIL: no file holds module txbf"
  exit 1
fi

# The stage clock gates instantiate the kit's ICG cell, which has no plain Verilog model.
cat > "$out/icg_model.sv" <<'EOF'
module ICGx1_ASAP7_75t_L (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

printf "%-3s %-16s %-14s %s\n" L latency_cycles tone_rate_mtps runs
for lanes in 3 4 5 6 7 8; do
  build="$out/L$lanes"
  mkdir -p "$build"

  # Verilator's -G reaches only the simulation top, which is the bench, so each L is
  # built from a copy of the top module with its default changed.
  sed -E "0,/parameter int L = [0-9]+/s//parameter int L = $lanes/" "$top_file" > "$build/txbf.sv"
  if ! grep -q "parameter int L = $lanes\b" "$build/txbf.sv"; then
    echo "FAIL: L = $lanes, the default of L was not found in $top_file"
    status=1
    continue
  fi
  sources=""
  for file in $files; do
    if [ "$file" = "$top_file" ]; then
      sources="$sources $build/txbf.sv"
    else
      sources="$sources $file"
    fi
  done

  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       -j 4 --top-module txbf_tb -Mdir "$build/obj" \
       $sources "$out/icg_model.sv" $bench > "$build/build.log" 2>&1; then
    echo "FAIL: L = $lanes does not build, see $build/build.log"
    status=1
    continue
  fi

  failed=""
  latency="-"
  rate="-"
  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
    log="$build/$name.log"
    "$build/obj/Vtxbf_tb" $run +period_ns=$period > "$log" 2>&1
    if [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
      failed="$failed $run"
    fi
    if ! grep -q "L = $lanes\$" "$log"; then
      failed="$failed $run(CONFIG)"
    fi
    if [ "$run" = "+test=workload" ]; then
      latency=$(awk '/^FIGURE latency_cycles/ {print $3}' "$log")
      rate=$(awk '/^FIGURE tone_rate_mtps/ {print $3}' "$log")
    fi
  done
  if [ -n "$failed" ]; then
    printf "%-3s %-16s %-14s FAIL:%s\n" "$lanes" "${latency:--}" "${rate:--}" "$failed"
    status=1
  else
    printf "%-3s %-16s %-14s all %d pass\n" "$lanes" "$latency" "$rate" "${#runs[@]}"
  fi
done

exit $status
