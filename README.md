# Coelacanth-TXBF

Coelacanth-TXBF is the HE transmit beamforming steering engine of one 4x4 radio in a
Wi-Fi 6E access-point SoC. For every tone it multiplies the four stream samples by a 4x4
complex steering matrix and rotates each chain by its cyclic-shift phase. The matrices
are decoded on chip from compressed beamforming reports (IEEE 802.11ax Givens angles,
codebooks (2,4), (4,6), (5,7) and (7,9)) or written by firmware over AXI4-Lite. The block
is hardened as one flat ASAP7 macro at 1.0625 GHz with eight `fakeram_256x128` SRAMs:
two stage the report, six hold 512 steering entries.

![Cells of each unit and the SRAM macros of txbf](runs/images/layout.png)

The picture is the routed block of run r10, drawn by `make picture`: the cells of each
unit in its own colour, the macro row along the south edge as four facing pairs with
their pin channels, staging at the west. Die 264.384 x 165.24 um.

## Status

Not signed off. The block is routed to GDS at full size and the RTL is frozen (below).
`make signoff` at commit 2524a65 judged the routed database of run r10 (`6_final`, flow
of commit 9311127) as a whole: SIGNOFF FAIL with 25 checks passed. Setup and hold are
met in both modes at every corner, and the RTL check now passes on the routed netlist,
so the run's only failure was the pending row of r09's setup miss, which had nothing
left under it and has been removed; clocks and electrical are open (below). The
project's own checks passed on the same database. The ECO stage and `make release` have
not run on this database, so no release database exists, and the hand-off views were
built from `6_final`. Every open item stands in `signoff/pending` with its figure. Timing
figures rest on the typical-only view of `fakeram_256x128` and are estimates for paths
that touch a macro; so are power and IR drop, which take the macros' power from
Liberty only.

| Target (specification) | Measured | Source |
| --- | --- | --- |
| core_clk 941 ps, setup at SS with 5% OCV, 28 ps uncertainty | +1.5 ps at SS (`u_axi/req_addr[5]` to `u_regs/ru_read[11]`), +222.2 ps at TT, +282.1 ps at FF | sign-off of `6_final`, r10 |
| Hold at SS and FF, 8 ps uncertainty | +27.0 ps at SS, +17.7 ps at TT, +5.5 ps at FF | r10 |
| Scan shift 100 MHz | setup +5.39 ns at SS, +5.56 at TT, +5.65 at FF; hold as above | r10 |
| RTL match | every register, clock, reset and macro input proved equal to the RTL | r10 |
| DRC, LVS, antennas | DRC 0 (37,869 markers in the rules that stock blocks also break), LVS clean, router 0, antennas: the kit has none | r10 |
| Slew 320 ps, capacitance | 370.7 ps at SS at 3 pins (the enables of the three `u_store` host clock gates) | r10, open |
| Clock pin slew at TT, 60 ps | 93.2 ps at 28 of 7,733 register clock pins | r10, open |
| Static IR drop 3% per rail, 1.5 mW a macro | 0.88% on VDD (6.1 mV), 0.90% on VSS (6.3 mV), estimate | r10 |
| Power (workload bench) | 59.8 mW at TT (macros 36.0, clock network 7.8, leakage 1.1 mW), estimate (activity without cell delays) | r10 |
| Outline 1.6:1, utilization 56% | die 264.384 x 165.24 um (1.600:1), core 260.064 x 160.92 um, 55.3% (cells 11,902 um2, macros 11,236 um2) | floorplan check on `6_final`, r10 |
| SLVT at most 25% of cells | SLVT 0.4% of 87,501 cells; flip-flops and all 1,859 clock buffers and inverters LVT | `make check-vt-share`, r10 |
| Clock trees | `core_clk` insertion 359.4 ps (SS) and 219.2 ps (FF), skew 100.4 and 71.9 ps against an aim of 60 ps; `axi_clk` 10.2 ps (SS) and -3.4 ps (FF) from `core_clk`, within 30 ps; port registers within -13.4 to +25.2 ps of the mean | `make check-clock-tree` with sign-off's SPEF, r10 |
| Hold buffers | 1,942 after the tree (141.6 um2), against 5,573 (406.3 um2) in r09 | `make report-hold`, r10 |
| Scan | 8 chains, 7,733 flops, longest 1,082, shifted with no X | `make check-scan-shift`, r10 |
| Tone rate at L = 4, at least 265 Mtones/s | 265.7 Mtones/s, RTL bench and gate simulation alike | r10, `runs/bench_figures.rst` |
| Latency at most 13 cycles | 13 cycles | r10 |
| 512-group report load under 10 us | 8.46 us | r10 |
| Cells (planned 100,000 in the limits, about 50,000 in the plan) | 82,776 after synthesis; 87,501 in the routed block | r10 |
| Coverage (90% of lines and branches) | 99.9% of lines (1,040 of 1,041), 98.6% of branches (419 of 425) | r10 |
| Mutants caught (bars 85% and 70%) | 27 of 30 (90%), 18 of 20 in control logic (90%) | r10 |

Open, with the cause where it is known:

* Clock slew at TT reaches 93.2 ps at 28 register clock pins, worst behind
  `u_seq/s3_clk`. The tree step moves the far registers of a leaf to a twin of its
  driver, but on two leaves the far registers stood on both sides of the driver, and
  both groups went to one twin whose net still spans 146 um. Since commit 3d69cc0 the
  split groups the registers by place and gives each far group a twin of its own; that
  has not been through a full run (runs/r10).
* Slew at SS reaches 370.7 ps at the enables of the three `u_store` host clock gates,
  which one `NAND2x1` drives across 75 um. Placement estimates read the net at 304 ps,
  so no repair took it. Since commit 3d69cc0 repair takes slew to 20% under the limit;
  that has not been through a full run, and the ECO round's `repair_design` would also
  fix it.
* Setup at SS holds by 1.5 ps only. Global routing repaired to a 30 ps margin, and the
  new worst path lost about 29 ps to sign-off's extraction.
* Skew of `core_clk` is 100.4 ps at SS against the aim of 60 ps derived in the
  specification (section Clock trees). The registers behind `u_store/read_clk` arrive
  first and the leaves beside the macro clock buffers last; the tree builder balances
  gated against free branches only coarsely (runs/r10). It stands in `signoff/pending`
  as an own row.
* The ECO stage has not run on this database, so its DRT-1231 handling is untried and
  `make release` has not run through. The views of r10's `6_final` were built and all
  read back (runs/views_model_check); their Liberty clock-to-output arcs come out up to
  38.4 ps below flat timing at SS, because the model leaves out the wire from the port
  buffer to the pin.

The five mutants that survived the draw change nothing that a port can show, by the
reasoning given here, which the mutant tool could not prove in its time: a CSD stage
clock gate whose enable is stuck on (the register reloads the value it holds), an
inverted clock at a table clock gate (zero-delay simulation only), bit 277 of the
decoder's entry word (the imaginary part of V[3][2], which is always zero because the
last row of a Givens-coded V is real), the reset term of a sequencer clock gate (the
pipeline already advances once the output register is cleared), and `emit` stuck at 1
in the load condition of the decoder's `dec_entry` (the store reads `dec_entry` only
while `dec_wr` is high, and every `dec_wr` comes with a fresh load from the same
`out_group`, which changes only on a real emit).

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
SS and FF SPEF). In r10 `make final` took 2 hours 53 minutes to GDS at 8 threads, 107
minutes of it in detailed routing, and `make signoff` then 46 minutes for sign-off and
the checks on the stages it found up to date.
`make release` runs the ECO stage first, which extracts with `signoff`, repairs the
routed database on those parasitics and writes `build/txbf/release.odb` and
`release.gds`, and then judges that release database the same way; it has not yet run
through (r08 and r09 stopped in the ECO's router).

`make views` builds the hand-off views of the release database into `build/views/`
(GDS, LEF, netlist with its scan description, SDC, SPEF and Liberty at SS, TT and FF,
one corner a session) from parasitics extracted into a folder of their own, and reads
them back against the database; `make views-bad` shows the read-back failing on a bad
abstract and GDS. `make model` runs the Python model's self-tests and checks every
vector file against it (doc/model.rst). Other targets: `make synth`, `make floorplan`,
`make place`, `make cts`, `make route`, `make final`, `make eco`, `make checks`, `make
report-slack`, `make report-hold` (hold buffers by cause) and `make picture`. Each stage
saves its database under `build/txbf/` and reruns only when the content of its inputs
changes.
