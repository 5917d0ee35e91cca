# Coelacanth-TXBF

Coelacanth-TXBF is the HE transmit beamforming steering engine of one 4x4 radio in a
Wi-Fi 6E access-point SoC. For every tone it multiplies the four stream samples by a 4x4
complex steering matrix and rotates each chain by its cyclic-shift phase. The matrices
are decoded on chip from compressed beamforming reports (IEEE 802.11ax Givens angles,
codebooks (2,4), (4,6), (5,7) and (7,9)) or written by firmware over AXI4-Lite. The block
is hardened as one flat ASAP7 macro at 1.0625 GHz with eight `fakeram_256x128` SRAMs:
two stage the report, six hold 512 steering entries.

![Routed layout of txbf](runs/images/routed.png)

The picture is the routed block of run r09 (M4 wiring and M7 straps): the macro row
along the south edge as four facing pairs with their pin channels, staging at the west,
and the logic above and beside it. Die 264.384 x 165.24 um.

## Status

Not signed off. The block is routed to GDS at full size and the RTL is frozen (below).
A whole sign-off run judged the routed database of run r09 (`6_final`, flow of commit
0115218) with the configuration of commit b275194: SIGNOFF OPEN, 24 checks passed, and
rtl, slack, clocks and electrical open. It found no DRC, LVS, routing, placement, grid,
macro, equivalence, structure, crossing, parasitics or gate-simulation error, measured
power and IR drop for the first time, and the misses below. In that run the RTL check's
reader was stopped by the kernel for lack of memory; its figures below come from the
whole run before it on the same database (runs/r09). The ECO stage, which targets
them, met its own timing targets on sign-off's parasitics but stopped in its detailed
routing (DRT-1231, runs/r09), so no release database exists yet. Every open item
stands in `signoff/pending` with its figure. The figures come from that run unless a
row says otherwise. Timing figures rest on the typical-only view of `fakeram_256x128`
and are estimates for paths that touch a macro; so are power and IR drop, which take
the macros' power from Liberty only.

| Target (specification) | Measured | Source |
| --- | --- | --- |
| core_clk 941 ps, setup at SS with 5% OCV, 28 ps uncertainty | -18.2 ps at SS, 11 of 16,605 endpoints, TNS -81.8 ps, on the CSD phase to sine table paths through one 102-load buffer; +226.8 ps at TT, +283.8 ps at FF | sign-off of `6_final`, r09 |
| Hold at SS and FF, 8 ps uncertainty | -1.9 ps at SS (`scan_in[6]` to a scan input, 2 endpoints), +3.3 ps at TT, +1.1 ps at FF | r09 |
| Scan shift 100 MHz | setup +5.47 ns at SS, +5.60 at TT, +5.68 at FF; hold as above | r09 |
| DRC, LVS, antennas | DRC 0 (92 of 459 windows; 37,888 markers in the 17 rules that stock blocks also break), LVS clean (metal and vias traced to the cell pins), router 0, antennas: the kit has none | r09 |
| Static IR drop 3% per rail, 1.5 mW a macro | 0.78% on VDD (5.5 mV), 0.86% on VSS (6.0 mV), estimate | r09 |
| Power (workload bench) | 60.0 mW at TT on the workload (macros 36.0, clock network 7.9, leakage 1.1 mW), estimate (activity without cell delays) | r09 |
| Outline 1.6:1, utilization 56% | die 264.384 x 165.24 um (1.600:1), core 260.064 x 160.92 um, 55.7% (cells 12,059 um2, macros 11,236 um2) | floorplan check on `6_final`, r09 |
| SLVT at most 25% of cells | SLVT 0.2% (204 of 89,799 cells), flip-flops all LVT; 242 clock network cells not LVT, which the ECO stage swaps | `make check-vt-share` on `6_final`, r09 |
| Clock trees | insertion 361.6 ps (SS) and 220.6 ps (FF) for `core_clk`, skew 101.0 and 57.7 ps; `axi_clk` mean 3.0 ps (SS) and 11.1 ps (FF) ahead of `core_clk`'s, within 30 ps; port registers within -6.8 to +13.6 ps of the mean | `make check-clock-tree` with sign-off's SPEF, r09 |
| Clock pin slew at TT, 60 ps | 141.9 ps at 40 of 7,759 register clock pins | r09 |
| Tone rate at L = 4, at least 265 Mtones/s | 265.7 Mtones/s | bench workload, `runs/bench_figures.csv` |
| Latency at most 13 cycles | 13 cycles | bench workload |
| 512-group report load under 10 us | 8.46 us | bench report_load |
| Cells (planned 100,000 in the limits, about 50,000 in the plan) | 83,048 after synthesis; 89,799 in the routed block | r09 |
| Coverage (90% of lines and branches) | 99.9% of lines (1,040 of 1,041), 98.6% of branches (419 of 425) | r09 |
| Mutants caught (bars 85% and 70%) | 27 of 30 (90%), 18 of 20 in control logic (90%) | r09 |

Open, with the cause where it is known:

* Setup at SS misses by 18.2 ps. The worst paths run from the CSD phase registers
  through `u_csd/place9078`, a `BUFx10` that the placement repair put on a 102-load
  net of the sine table; its far loads see up to 340 ps of slew, which also makes the
  electrical check's slew misses (17 to 26 pins a corner over 320 ps). The ECO round
  split that net and met +20.2 ps on a timer that read the same -18.2 ps as sign-off.
* Hold at SS misses by 1.9 ps at `scan_in[6]`, and `scan_in[5]` and `scan_in[6]` have
  no port buffer, because the chains were stitched after the flow buffered the ports.
  The ECO stage adds the buffers (and one at `scan_mode`) and met +5.2 ps of hold.
* Clock slew at TT reaches 141.9 ps at 40 register clock pins: six leaves behind the
  clock gates of `u_seq` and `u_mapper` reach the tone index registers 100 um from
  their drivers. The ECO stage moves those registers to buffers of their own.
* The ECO stage's detailed routing stops with DRT-1231 on a pin of an unchanged
  `u_store/g_channel` register (in r08 and r09 alike), even with the wires beside every
  changed cell rebuilt, and its fallback, a full reroute, takes about 107 minutes. So
  `make release` stops there, and `make views`, which reads the release database and
  its sign-off SPEF, has not run.
* The RTL check finds 1,465 of 7,435 registers and 12 staging macro inputs whose next
  state differs from the RTL. Equivalence proves the routed netlist equal to the
  synthesised one, and gate simulation passes on both, so the difference lies between
  the RTL and synthesis as the check reads them; the cause is not found.
* The 242 clock network cells that are not LVT fail the project's Vt check until the
  ECO stage swaps them.
* Some 8,000 hold buffers, most of them in scan links, take about 5% of the cell area.
  A chain order that follows the clock gates would need fewer.

The five mutants that survived r09's draw change nothing that a port can show, by the
reasoning given here, which the mutant tool could not prove in its time: a CSD stage
clock gate whose enable is stuck on (the register reloads the value it holds), an
inverted clock at a table clock gate (zero-delay simulation only), bit 277 of the
decoder's entry word (the imaginary part of V[3][2], which is always zero because the
last row of a Givens-coded V is real), the reset term of a sequencer clock gate (the
pipeline already advances once the output register is cleared), and, new in this draw,
`emit` stuck at 1 in the load condition of the decoder's `dec_entry` (the store reads
`dec_entry` only while `dec_wr` is high, and every `dec_wr` comes with a fresh load from
the same `out_group`, which changes only on a real emit).

## RTL freeze

The RTL is frozen as of commit 06eadd7, the last to change it, with the outline of
`flow/config.mk` from commit 9291a55: die 264.384
x 165.24 um and core 260.064 x 160.92 um (596 rows, 2.16 um inset), sized for 56% in
the routed block (see the specification, section Outline). From here on an RTL change
needs a reason from a report, a review finding or a failing test. Coverage is part of
CI from the freeze on.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `txbf.sv` is the top |
| `sim/` | behavioural model of `fakeram_256x128` in which a write replaces the word |
| `model/` | Python reference model, bit-exact, with its self-tests and table generators |
| `tb/`, `tests/` | self-checking bench, its vectors (`tests/cases/gen_vectors.py`) and the run at every L |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | ORFS settings and the Tcl hooks for pins, macros, power grid, scan and clock |
| `checks/` | the project's own checks: four-state reset, scan shift, clock tree, Vt share, bench figures |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, layout picture |

## Tools

The project needs the installed OpenROAD flow scripts (`$FLOW_HOME`) with the ASAP7
platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python
module (`$PYTHON_EXE`) and the `signoff` command, which is the project's sign-off. Only
a run of `signoff run signoff/txbf.toml` that ends in SIGNOFF PASS counts as signed off.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/txbf.toml --only lock,design,bench,mutants,coverage`, the
bench at every L from 3 to 8, the four-state reset check, every check on its bad input,
then synthesis, floorplan and global placement with the placed-database checks, `signoff
run --early` on the placed database, the floorplan check and the Vt share check.

`make signoff` rebuilds the block from a clean checkout to GDS (synthesis, floorplan,
placement, clock trees, routing, finish and GDS), runs `signoff run signoff/txbf.toml -D
database=6_final` on the routed database, then the project's own checks on the same
database (`make checks check-final-floorplan`, the clock tree check on that run's SS and
FF SPEF). To GDS it takes about two hours and forty minutes at 8 threads (r09), 107
minutes of it in detailed routing, and sign-off about 35 minutes at 13 jobs. `make
release` runs the ECO stage first, which extracts with `signoff`, repairs the routed
database on those parasitics and writes `build/txbf/release.odb` and `release.gds`, and
then judges that release database the same way; its routing stopped in r08 and r09
(DRT-1231), so it has not yet run through. The steps of `make signoff` were run one by
one in r09; the target as now written has not been run as a whole.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make final`, `make eco`, `make views` (GDS, LEF, netlist, SDC, and SPEF and Liberty at
SS, TT and FF in `build/views/`, from the release database and the SPEF of its sign-off
run, one corner a session; not yet run, since no release database exists), `make checks`, `make
report-slack` and `make picture`. Each stage saves its database under `build/txbf/`
and reruns only when the content of its inputs changes.
