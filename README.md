# Coelacanth-TXBF

Coelacanth-TXBF is the HE transmit beamforming steering engine of one 4x4 radio in a
Wi-Fi 6E access-point SoC. For every tone it multiplies the four stream samples by a 4x4
complex steering matrix and rotates each chain by its cyclic-shift phase. The matrices
are decoded on chip from compressed beamforming reports (IEEE 802.11ax Givens angles,
codebooks (2,4), (4,6), (5,7) and (7,9)) or written by firmware over AXI4-Lite. The block
is hardened as one flat ASAP7 macro at 1.0625 GHz with eight `fakeram_256x128` SRAMs:
two stage the report, six hold 512 steering entries.

![Placement of txbf](runs/images/placed.png)

The picture is the global placement of commit 5e97a84 (run r04): the macro row along the
south edge as four facing pairs with their pin channels, staging at the west, and the
logic above it.

## Status

Not signed off. The design is placed at full size; clock tree, routing, GDS and the
sign-off run are the next work. The figures below come from the commit named in each row.

| Target (specification) | Measured | Source |
| --- | --- | --- |
| core_clk 941 ps, setup at SS with 5% OCV and 28 ps uncertainty | +7.4 ps at global placement, TNS 0, functional mode; +5.5 ns in shift (estimate: placement parasitics, ideal clocks, typical-only SRAM view) | r05, CI run of commit 06eadd7 |
| axi_clk 1882 ps, 56 ps uncertainty | +143.6 ps functional; +5.5 ns in shift (same estimate) | r05 |
| Hold at FF, clock tree, routed timing | not run: detailed placement fails (see below) | r05 |
| Tone rate at L = 4, at least 265 Mtones/s | 265.7 Mtones/s | bench workload, `runs/bench_figures.csv` |
| Latency at most 13 cycles | 13 cycles | bench workload |
| 512-group report load under 10 us | 8.46 us | bench report_load |
| Outline 1.6:1, utilization 56% | die 261.36 x 163.35 um (1.600:1), 54.8% at global placement, before the tree and repair | `make check-floorplan`, r05 |
| SLVT at most 25% of cells | 0% of 79,829 cells at global placement (no timing repair yet) | `make check-vt-share`, r05 |
| Cells (planned 100,000 in the limits, about 50,000 in the plan) | 83,048 after synthesis, L = 4 | r05 |
| Mutants caught (bars 85% and 70%) | 27 of 30 (90%), 19 of 20 in control logic (95%) | CI run of commit 06eadd7 |
| Static IR drop 3% per rail | not run | |
| DRC, LVS, antennas, hold at FF | not run | |

Open items are listed with their figures in `signoff/pending`. The four surviving
mutants change nothing that a port can show, which the mutant tool could not prove in
its time: a CSD stage clock gate whose enable is stuck on (the register reloads the
value it holds), an inverted clock at a table clock gate (zero-delay simulation only),
bit 277 of the decoder's entry word (the imaginary part of V[3][2], which is always zero
because the last row of a Givens-coded V is real), and the reset term of a sequencer
clock gate (the pipeline already advances once the output register is cleared).

The global placement of r04 was taken on through the flow's detailed placement, which
failed to legalize 3,771 cells (most of them decoder cells in the staging channel,
DPL-0036, within the default 27 um of displacement); without a limit every cell was
placed but 2,496 end caps failed the row check (DPL-0033). That is the first item of
the next pass, ahead of the clock tree and routing.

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

It runs `signoff run signoff/txbf.toml --only lock,design,bench,mutants`, the bench at
every L from 3 to 8, the four-state reset check, every check on its bad input, then
synthesis, floorplan and global placement with the placed-database checks, `signoff run
--early` on the placed database, the floorplan check and the Vt share check.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make final`, `make signoff` (the whole flow and the full sign-off run; the stages after
global placement are written but have not yet run through, see r05), `make checks`,
`make report-slack` and `make picture`. Each stage saves its database under
`build/txbf/` and reruns only when the content of its inputs changes.
