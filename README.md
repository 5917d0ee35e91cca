# Coelacanth-TXBF

Coelacanth-TXBF is the HE transmit beamforming steering engine of one 4x4 radio in a
Wi-Fi 6E access-point SoC. For every tone it multiplies the four stream samples by a 4x4
complex steering matrix and rotates each chain by its cyclic-shift phase. The matrices
are decoded on chip from compressed beamforming reports (IEEE 802.11ax Givens angles,
codebooks (2,4), (4,6), (5,7) and (7,9)) or written by firmware over AXI4-Lite. The block
is hardened as one flat ASAP7 macro at 1.0625 GHz with eight `fakeram_256x128` SRAMs:
two stage the report, six hold 512 steering entries.

![Cells of each unit and the SRAM macros of txbf](runs/images/layout.png)

The release database of run r15, drawn by `make picture`: the cells of each unit in its
own colour, the macro row along the south edge as four facing pairs, staging at the west.
Die 264.384 x 165.24 um.

## Status

Release 1.3 is declared and **signed off**. It is ECO 1 (saturating feedback counts,
version 2 in `CONFIG`) on release 1.2, the database `build/eco1/eco1.odb` of run r20:
`make signoff SIGNOFF_RECORD=--release`, the sign-off half of `make release`, built both
from an empty build folder at commit 2c793c3 as one command and judged each against the
release bars. Release 1.2 (`signoff/txbf.toml --release`) gave SIGNOFF PASS with 29
checks passed, and ECO 1's database (`signoff/txbf_eco1.toml --release`, with `frozen`
against release 1.2) gave SIGNOFF PASS with 30 checks passed, the recorded figures
among them in both. Every own check passed on both databases, and `make views-release`
and `make views-eco1` built and read back the hand-off views of both (runs/r20). Both
databases equal r19's byte for byte. After the clock periods moved to one grade setting
(commit 9a5807b), `make signoff` from an empty build folder rebuilt release 1.2's database
byte-equal to r20's and signed it off again, and ECO 1's round, run again in its own
command after two stopped attempts, rebuilt ECO 1's database byte-equal to r20's (run r21). Figures below are
r15's, which r20 repeated in every recorded digit. Paths that touch a macro, power and IR drop rest on the typical-only
view of `fakeram_256x128` and are estimates.

| Target (specification) | Measured, r15 |
| --- | --- |
| core_clk 941 ps, setup at SS with 5% OCV, 28 ps uncertainty | +10.0 ps at SS (`u_axi/req_addr[6]` to `u_regs/ru_read[9]`), +211.7 ps at TT, +273.3 ps at FF |
| Hold at SS and FF, 8 ps uncertainty | +22.7 ps at SS, +15.1 ps at TT, +5.6 ps at FF |
| Scan shift 100 MHz | setup +5.39 ns at SS; hold as above |
| DRC, LVS, antennas | DRC 0 (37,600 markers in rules that stock blocks also break), LVS clean, antennas: the kit has none |
| Slew 320 ps; clock pin slew at TT 60 ps | met at every corner; clock pins 48.0 ps |
| Static IR drop 3% per rail | 0.85% on VDD (5.98 mV), 0.82% on VSS (5.73 mV), estimate |
| Outline 1.6:1, utilization 56% | die 264.384 x 165.24 um (1.600:1), 55.3% |
| SLVT at most 25% of cells | 0.9% of 87,171 cells; flip-flops and clock buffers LVT |
| core_clk skew, aim 60 ps (specification, section Clock trees) | 51.4 ps at SS and 41.1 ps at FF with the macro clock pins, 48.2 ps over the flip-flops alone |
| Tone rate at L = 4, at least 265 Mtones/s | 265.7 Mtones/s (RTL and gate simulation) |
| Latency at most 13 cycles | 13 cycles |
| 512-group report load under 10 us | 8.46 us |
| Coverage 90%, mutants 85% and 70% | 99.9% of lines, 98.6% of branches; 27 of 30 and 20 of 20 mutants caught |
| Power (workload bench) | 60.34 mW at TT, estimate |

ECO 1's layout script adds 10 cells, moves none, holds every other wire and routes the
changed nets in six router runs, each in an OpenROAD session of its own; 48 nets were
rerouted and no other wire changed (picture: runs/images/eco1_layout.png). Its views
give release 1.2's 429 pins. Against release 1.2 (r20's sign-off, estimates where a path
touches a macro):

| Figure | Release 1.2 | ECO 1 |
| --- | --- | --- |
| Setup at SS / TT / FF | +10.0 / +211.7 / +273.3 ps | +10.05 / +211.8 / +273.3 ps |
| Hold at SS / TT / FF | +22.7 / +15.1 / +5.6 ps | +23.2 / +15.0 / +5.6 ps |
| frozen (ports, pins, pin order, outline, clock tree, placement) | start | 0 changes each |
| DRC, LVS | 0, clean | 0, clean |
| IR drop VDD, power at TT | 0.85%, 60.34 mW | 0.85%, 60.34 mW |
| Cells added, removed, moved; nets rerouted (plan) | | 10, 0, 0; 48 (46) |

Open items:

* The 1.125 GHz grade's ECO stage, release database, sign-off against the release bars
  and the views of that database are not built; its routed database is signed off and
  its views built (runs/r22). At +4.0 ps of
  setup the ECO stage's 5 ps margin makes it resize one cell and rebuild every signal
  wire, a full detailed routing run of 31 GB.
* After commit 9a5807b, `make signoff` did not run as one command: its ECO 1 part was
  stopped twice and ECO 1's round was run again on its own; ECO 1's sign-off was not run
  again on its byte-equal database (runs/r21).
* Hold at SS on the grade's routed database is +6.1 ps, against +22.7 ps for release
  1.2, on the scan input `scan_in[7]` into chain 7 (`u_axi/s_axi_rdata[26]`); not looked into.
* The grade's unbuilt release database is own row `grade_1125mhz` in `signoff/pending`.
  CI took 22 minutes at d422930 beside another run, and 17.4 minutes (1,043 s) alone at
  2d11840, within the 20-minute aim.

* The worst setup path, from `axi_clk` into `core_clk`, meets timing by 10.0 ps, 6.1 ps
  less than in r14. Balancing `axi_clk` against its crossing flip-flops moved the target
  by 5 ps, less than the routed trees moved (runs/r15).
* Hold repair after global routing added 154 buffers, 16 more than in r14; with the
  4,436 of the tree step (r14 4,437) the release database holds 4,590 (r14 4,575),
  counted at every level of the hierarchy (runs/r15).
* The SoC must read each corner's early model (`txbf_CORNER_early.lib`) for hold. The
  models handed over before commit 94946f9 held only the latest clock-to-output arrival,
  which at FF lies 5.7 to 14.6 ps after the earliest on ECO 1's database (same transition,
  10 fF), so hold at the SoC read from them was that much optimistic.
* Three mutants survive and three are set aside; the specification (section Mutants)
  argues each, and no better test has been written for them.
* The ECO round's path that changes cells ran once (r16, `make eco-trial` on r14's routed
  database): 16 cells resized, the block routed again with 0 violations, setup +16.1 to
  +33.1 ps. Its sign-off passed every check but `record`, which compares a trial with
  release 1.2's recorded figures.
* ECO 1 rerouted 48 nets against the 46 of its size plan: two held nets beside the edit
  (`host_rdata[12]`, `u_regs/_1918_`) joined it where the router could not keep them clear
  of the new wires. Three approaches missed the plan (runs/r17 to r19), and r20 repeated
  48 (own row `eco1_nets_rerouted` in `signoff/pending`).
* `rtl` on ECO 1's database proves 24,750 of 24,752 compare points; two bits of the CSD
  phase (`u_csd.phase[0][10]`, `u_csd.phase[2][10]`) rest on 20,000 random cycles.
* The ECO bench gained five cases for the register-logic survivors of the `txbf_regs`
  draws, and every draw of `make eco1-mutants-regs` now passes both bars; 21 survivors are
  left, argued in the specification (section ECO 1).

## 1.125 GHz grade

The 1.125 GHz grade is release 1.3's function (ECO 1's patched copy of the frozen RTL)
closed at `core_clk` 888.9 ps and `axi_clk` 1,777.8 ps in the same outline and with
every pin of release 1.2, placed fixed from `constraints/pins_release_1_2.tsv`. Its
limits are `signoff/txbf_1125mhz.limits.toml`, its configuration
`signoff/txbf_1125mhz.toml`, and `GRADE=1125mhz` builds it in `build/txbf_1125mhz`. The
plan is section 1.125 GHz grade of the specification, reviewed in doc/design_review.rst
(G1 to G4, K1 to K12). **The grade is not signed off yet.** Its routed database before
the ECO stage (`build/txbf_1125mhz/6_final.odb`, run r22 at commit d422930, on the flow of
release 1.3 with no setting changed) gave SIGNOFF PASS with 29 checks passed, `frozen`
(ports, pins, pin order, outline against release 1.2) among them, and every own check
passed on it. Its hand-off views (`make GRADE=1125mhz views-final`) read back within 0.8 ps
of flat timing, and their abstract gives release 1.2's 429 pins. The grade's ECO stage,
its release database, its sign-off against the release bars and the views of that
database are not built yet (runs/r22).

| Figure (sign-off, r22; estimates where a path touches a macro) | Release 1.2 at 941 ps | Grade at 888.9 ps, routed |
| --- | --- | --- |
| Setup at SS / TT / FF | +10.0 / +211.7 / +273.3 ps | +4.0 / +200.3 / +242.1 ps (`u_axi/req_addr[6]` to `u_regs/ru_read[4]`) |
| Hold at SS / TT / FF | +22.7 / +15.1 / +5.6 ps | +6.1 / +9.5 / +9.5 ps |
| SLVT share | 0.9% | 2.0% of 87,625 cells |
| Hold buffers, tree step and global routing | 4,436 and 154 | 1,833 and 154 |
| core_clk skew with the macros, SS / FF | 51.4 / 41.1 ps | 45.1 / 45.7 ps |
| Power at TT, static IR drop (estimates) | 60.34 mW, 0.85% | 63.60 mW, 0.88% |
| Tone rate, latency, report load | 265.7 Mtones/s, 13, 8.46 us | 281.2 Mtones/s, 13, 7.99 us |
| Pins against release 1.2's table | | 427 of 427 equal |

![Cells of each unit of the 1.125 GHz grade's routed database](runs/images/grade_1125mhz.png)

The grade's routed database of run r22, drawn by `make picture`, in the outline and with
the macro row of release 1.2.

## Build, test and sign off

The project needs the installed OpenROAD flow scripts (`$FLOW_HOME`) with the ASAP7
platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python
module (`$PYTHON_EXE`) and the `signoff` command, which is the project's sign-off. Only
a run of `signoff run signoff/txbf.toml` that ends in SIGNOFF PASS counts as signed off.

| Command | What it does |
| --- | --- |
| `make ci` | the test command that CI runs through `.ci/run`: sign-off's function checks of the block and of ECO 1's patched copy, the 1.125 GHz grade's bench at 888.9 ps, the bench at every L, the four-state reset check, every own check on its bad input, and the flow of the block and of the grade through global placement with the placed-database checks and `signoff run --early`; 23 steps, 17.4 minutes alone at 2d11840 |
| `make signoff` | the block from a clean checkout to the release database (synthesis, floorplan, placement, clock trees, routing, finish, GDS and the ECO stage), then `signoff run signoff/txbf.toml --record` on it and the own checks; then ECO 1 on that database (`eco/eco1/eco1.tcl`), `signoff run signoff/txbf_eco1.toml --record` and the own checks on the ECO database; 3 h 51 min in r20 (release 1.2 to its GDS 95 minutes at 8 threads a stage, its sign-off and checks 33, ECO 1's round 61 at 4 threads, its sign-off and checks 43), peak 31 GB |
| `make release` | `make signoff` with `--release` in place of `--record` for both configurations, then `make views` |
| `make views` | `make views-release`, then `make views-eco1`, about 35 minutes each at 4 threads |
| `make views-release` | GDS, LEF, netlist with its scan description, SDC, SPEF and Liberty at SS, TT and FF of release 1.2's database in `build/views`, each read back |
| `make views-eco1` | the same views of ECO 1's database (release 1.3) in `build/views_eco1`, whose abstract must give release 1.2's pins |
| `make signoff-1125mhz` | release 1.2's database first (the start that `frozen` compares with), then the 1.125 GHz grade from synthesis through its own ECO stage, `signoff run signoff/txbf_1125mhz.toml --record` and the own checks |
| `make views-1125mhz` | the grade's hand-off views in `build/views_1125mhz`, read back, whose abstract must give release 1.2's pins (needs `make views-release`) |
| `make signoff-6-final` | the same judgement of the flow's routed database before the ECO stage |
| `make eco-trial` | the ECO round on a database where it must change cells, in folders of its own |

Each stage saves its database under
`build/txbf/` and reruns only when the content of its inputs changes; the thread count is
part of each stage's command, so giving make another `NUM_CORES` rebuilds every stage.
`GRADE=1125mhz` gives any target the grade's periods, design file, build folder and
sign-off configuration. Smaller targets: `make synth`, `floorplan`, `place`, `cts`,
`groute` (global routing alone, to judge a change), `route`, `final`, `eco`,
`checks`, `report-slack`, `report-hold`, `report-ports`, `check-fanout`, `picture` and
`model` (doc/model.rst).

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, frozen as of commit 06eadd7 |
| `sim/`, `model/` | behavioural SRAM model; the bit-exact Python reference model |
| `tb/`, `tests/` | self-checking bench, its vectors and the run at every L |
| `constraints/`, `flow/` | SDC by mode; flow settings and Tcl for pins, macros, power grid, scan, clocks and ECO |
| `checks/` | own checks: four-state reset, scan shift, clock tree, Vt share, bench figures |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `eco/` | ECO 1 patches, layout script and make rules |
| `doc/` | specification, interface, integration notes, model notes, design review |
| `runs/` | run table, run records, layout picture |
