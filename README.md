# Coelacanth-TXBF

Coelacanth-TXBF is the HE transmit beamforming steering engine of one 4x4 radio in a
Wi-Fi 6E access-point SoC. For every tone it multiplies the four stream samples by a 4x4
complex steering matrix and rotates each chain by its cyclic-shift phase. The matrices
are decoded on chip from compressed beamforming reports (IEEE 802.11ax Givens angles,
codebooks (2,4), (4,6), (5,7) and (7,9)) or written by firmware over AXI4-Lite. The block
is hardened as one flat ASAP7 macro at 1.0625 GHz with eight `fakeram_256x128` SRAMs:
two stage the report, six hold 512 steering entries.

![Cells of each unit and the SRAM macros of txbf](runs/images/layout.png)

The picture is the release database of run r14, drawn by `make picture`: the cells of
each unit in its own colour, the macro row along the south edge as four facing pairs with
their pin channels, staging at the west. Die 264.384 x 165.24 um.

## Status

Release 1.1 is declared and **signed off**. It is the release database of run r14, built
and judged as a whole by `make release` at commit 96f3d17: SIGNOFF PASS with 28 checks
passed (frozen, antenna, rebuilt, levels, faults and record not applicable), recorded in
`runs/signoff.csv`, and the project's own checks passed on the same database. Its
hand-off views were built by `make views` and read back, and `signoff run
signoff/txbf.toml --release`, started at commit 56b264a, ended in SIGNOFF PASS with 29 checks passed,
the recorded figures among them (runs/r14). r13 rebuilt the release of r12
from an empty build folder to every recorded figure, and r14 added the leaf balance of
the `core_clk` tree to it. Release 1.0, the routed database of r11, was not signed off
(clock pin slew at TT); release 1.1 replaces it.

Open: skew of `core_clk` is 2.8 ps over the specification's 60 ps aim once the macro
clock pins are counted (below). It is not a limit of sign-off and stands in
`signoff/pending` as an own row. Timing figures rest on the typical-only view of
`fakeram_256x128` and are estimates for paths that touch a macro; so are power and IR
drop, which take the macros' power from Liberty only.

| Target (specification) | Measured | Source |
| --- | --- | --- |
| core_clk 941 ps, setup at SS with 5% OCV, 28 ps uncertainty | +16.1 ps at SS (`u_axi/req_addr[6]` to `u_regs/ru_read[9]`), +209.0 ps at TT, +271.2 ps at FF | sign-off of the release database, r14 |
| Hold at SS and FF, 8 ps uncertainty | +21.9 ps at SS, +15.1 ps at TT, +6.0 ps at FF | r14 |
| Scan shift 100 MHz | setup +5.39 ns at SS, +5.56 at TT, +5.65 at FF; hold as above | r14 |
| RTL match | every register, clock, reset and macro input proved equal to the RTL | r14 |
| DRC, LVS, antennas | DRC 0 (37,595 markers in the rules that stock blocks also break), LVS clean, router 0, antennas: the kit has none | r14 |
| Slew 320 ps, capacitance | met at every corner (worst slew 270.4 ps at SS) | r14 |
| Clock pin slew at TT, 60 ps | 48.9 ps, 0 of 7,733 register clock pins over | r14 |
| Static IR drop 3% per rail, 1.5 mW a macro | 0.90% on VDD (6.27 mV), 0.79% on VSS (5.55 mV), estimate | r14 |
| Power (workload bench) | 60.24 mW at TT (macros 35.97, clock network 8.32, leakage 1.10 mW), estimate (activity without cell delays) | r14 |
| Outline 1.6:1, utilization 56% | die 264.384 x 165.24 um (1.600:1), core 260.064 x 160.92 um, 55.5% (cells 11,982 um2, macros 11,236 um2) | floorplan check on the release database, r14 |
| SLVT at most 25% of cells | SLVT 0.9% of 87,422 cells; flip-flops and all 2,223 clock buffers and inverters LVT | `make check-vt-share`, r14 |
| Clock trees | `core_clk` insertion 372.9 ps (SS) and 227.9 ps (FF); skew 62.8 and 42.7 ps over flip-flops and macro clock pins, 52.2 ps at SS over the flip-flops alone, against an aim of 60 ps (r13: 93.9 and 65.1); `axi_clk` -3.0 ps (SS) and -12.1 ps (FF) from `core_clk`, within 30 ps; port registers within -7.5 to +11.5 ps of the mean | `make check-clock-tree` with sign-off's SPEF, r14 |
| Hold buffers | 1,845 after the tree (134.5 um2) and 138 after global routing; r13 1,987 and 205, r09 5,573 (406.3 um2) | `make report-hold`, r14 |
| Scan | 8 chains, 7,733 flops, longest 1,082, shifted with no X | `make check-scan-shift`, r14 |
| Tone rate at L = 4, at least 265 Mtones/s | 265.7 Mtones/s, RTL bench and gate simulation alike | r14; gate simulation of the release netlist in `runs/bench_figures.rst` (r13) |
| Latency at most 13 cycles | 13 cycles | r14 |
| 512-group report load under 10 us | 8.46 us | r14 |
| Cells (planned 100,000 in the limits, about 50,000 in the plan) | 82,776 after synthesis; 87,422 in the routed block | r14 |
| Coverage (90% of lines and branches) | 99.9% of lines (1,040 of 1,041), 98.6% of branches (419 of 425) | r14 |
| Mutants caught (bars 85% and 70%) | 27 of 30 (90%), 20 of 20 in control logic (100%, 3 set aside) | r14 |

Open, and weaknesses found without a target of their own:

* Skew of `core_clk` is 62.8 ps at SS and 42.7 ps at FF over its 7,572 flip-flops and
  8 macro clock pins, against the aim of 60 ps derived in the specification (section
  Clock trees). The flip-flops alone spread 52.2 ps; the macro clock pins of store
  slices 0 and 1 arrive up to 10.6 ps after the latest flip-flop, because the leaf
  balance reads only flip-flops and leaves the macro clock buffers as built (runs/r14).
  Before the balance (r13) the gated groups arrived about 40 ps ahead of the free tree.
* The worst setup path at SS (+16.1 ps) lost 13.6 ps against r13 with the balance;
  where in its clock arrivals the loss sits was not looked into.
* The scan enable reaches some flops through 65 buffers in series: repair buffered the
  7,733-load net as a chain. Shift timing is met (+5.39 ns at SS), but a balanced tree
  would be shallower.
* The Liberty models' clock-to-output arcs come out up to 45.4 ps below flat timing at
  SS (`chain_data[5]`, r14), because the model leaves out the wire from the port buffer
  to the pin; setup and hold agree within 1.0 ps.
* The ECO round has only run with nothing to change. When it changes cells it destroys
  every signal wire and routes the block again on the guides (runs/r12); no run has
  taken that path yet. Routing over a routed block without that (r08 to r11) raised
  violations and stopped on unchanged registers (DRT-1231) even with no edit at all.
* The resizer's hold repair line after the tree reports 4,437 inserted buffers in r14
  (1,838 in r13), where the database holds 1,845 (1,987) cells named `hold*`; the
  difference was not looked into.

In the draw of r13 and r14 three mutants survived and three of the control draw were set aside by
the mutant tool; each changes nothing that a port can show, by the reasoning given here,
which the tool could not prove in its time. Survived: an inverted clock at a CSD table
clock gate (zero-delay simulation only), bit 277 of the decoder's entry word stuck at 0
(the imaginary part of V[3][2], which is always zero because the last row of a
Givens-coded V is real), and a CSD stage clock gate whose enable is stuck on (the
register reloads the value it holds). Set aside: `host_take` stuck at 1 in the store's
access flop (the macros then read the held address in every cycle, which gives the word
that the held address already selects), the reset term of a sequencer clock gate stuck at 0 (the pipeline already
advances once the output register is cleared), and `emit` stuck at 1 in the load
condition of the decoder's `dec_entry` (the store reads `dec_entry` only while `dec_wr`
is high, and every `dec_wr` comes with a fresh load from the same `out_group`, which
changes only on a real emit). No better test was written for them in this run.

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
| `doc/` | specification, interface, integration notes, model notes, design review |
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
database=6_final --record` on the routed database, then the project's own checks on the
same database (`make checks check-final-floorplan`, the clock tree check on that run's
SS and FF SPEF). `make release` runs the ECO stage after GDS, which extracts with
`signoff`, repairs the routed database on those parasitics and writes
`build/txbf/release.odb` and `release.gds`, and then judges that release database the
same way, with `signoff run signoff/txbf.toml --record`. In r13 `make release` took
94 minutes from an empty build folder at 8 threads a stage, 35 minutes of it in detailed
routing (31.5 GB peak) and about 18 in sign-off. The thread count is part of each stage's
command line and so of its stamp: giving make another `NUM_CORES` rebuilds every stage.
Once `make release` has passed, `signoff run signoff/txbf.toml --release -j 6 --out
build/signoff_release` judges the same release database against the release bars, in
a folder of its own.

`make views` builds the hand-off views of the release database into `build/views/`
(GDS, LEF, netlist with its scan description, SDC, SPEF and Liberty at SS, TT and FF,
one corner a session) from parasitics extracted into a folder of their own, and reads
them back against the database; `make views-final` does the same for the flow's routed
database, from which release 1.0 was built, and `make views-bad` shows the read-back
failing on a bad abstract and GDS. `make model` runs the Python model's self-tests and checks every
vector file against it (doc/model.rst). Other targets: `make synth`, `make floorplan`,
`make place`, `make cts`, `make route`, `make final`, `make eco`, `make checks`, `make
report-slack`, `make report-hold` (hold buffers by cause) and `make picture`. Each stage
saves its database under `build/txbf/` and reruns only when the content of its inputs
changes.
