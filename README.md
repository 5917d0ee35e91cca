# Coelacanth-TXBF

Coelacanth-TXBF is the HE transmit beamforming steering engine of one 4x4 radio in a
Wi-Fi 6E access-point SoC. For every tone it multiplies the four stream samples by a 4x4
complex steering matrix and rotates each chain by its cyclic-shift phase. The matrices
are decoded on chip from compressed beamforming reports (IEEE 802.11ax Givens angles,
codebooks (2,4), (4,6), (5,7) and (7,9)) or written by firmware over AXI4-Lite. The block
is hardened as one flat ASAP7 macro at 1.0625 GHz with eight `fakeram_256x128` SRAMs:
two stage the report, six hold 512 steering entries.

![Cells of each unit and the SRAM macros of txbf](runs/images/layout.png)

The picture is the routed block of run r11, drawn by `make picture`: the cells of each
unit in its own colour, the macro row along the south edge as four facing pairs with
their pin channels, staging at the west. Die 264.384 x 165.24 um.

## Status

Release 1.0 is declared, and it is **not signed off**. It is the routed database of run
r11 (`6_final`), built by `make final` at commit 2a9774b and judged as a whole by `make
signoff` at commit 55bb73a: SIGNOFF OPEN with 27 checks passed and one open item, clock
pin slew at TT (below). RTL match, setup and hold in both modes at every corner, slew
and capacitance, DRC, LVS, IR drop, power, bench, gate simulation, mutants and coverage
pass, and the project's own checks passed on the same database. Its hand-off views were
built with `make views-final` steps at commit 72e8de2 and all read back (runs/r11). The
ECO round and so `make release` have not produced a release database: in r11 the round
left 180 router violations (below), so release 1.0 is the flow's routed database and
`signoff run --release` was not run. Every open item (clock pin slew, clock skew, the
ECO round) stands in `signoff/pending` with its figure; the weaknesses found without a
target of their own are listed below it. Timing figures rest on the typical-only view of `fakeram_256x128` and are
estimates for paths that touch a macro; so are power and IR drop, which take the
macros' power from Liberty only.

| Target (specification) | Measured | Source |
| --- | --- | --- |
| core_clk 941 ps, setup at SS with 5% OCV, 28 ps uncertainty | +25.2 ps at SS (`u_axi/req_addr[1]` to `u_regs/ru_read[1]`), +199.7 ps at TT, +265.7 ps at FF | sign-off of `6_final`, r11 |
| Hold at SS and FF, 8 ps uncertainty | +27.5 ps at SS, +18.8 ps at TT, +4.7 ps at FF | r11 |
| Scan shift 100 MHz | setup +5.39 ns at SS, +5.56 at TT, +5.66 at FF; hold as above | r11 |
| RTL match | every register, clock, reset and macro input proved equal to the RTL | r11 |
| DRC, LVS, antennas | DRC 0 (37,822 markers in the rules that stock blocks also break), LVS clean, router 0, antennas: the kit has none | r11 |
| Slew 320 ps, capacitance | met at every corner | r11 |
| Clock pin slew at TT, 60 ps | 74.9 ps at 14 of 7,733 register clock pins | r11, open |
| Static IR drop 3% per rail, 1.5 mW a macro | 0.90% on VDD (6.27 mV), 0.76% on VSS (5.33 mV), estimate | r11 |
| Power (workload bench) | 59.7 mW at TT (macros 36.0, clock network 7.8, leakage 1.1 mW), estimate (activity without cell delays) | r11 |
| Outline 1.6:1, utilization 56% | die 264.384 x 165.24 um (1.600:1), core 260.064 x 160.92 um, 55.4% (cells 11,958 um2, macros 11,236 um2) | floorplan check on `6_final`, r11 |
| SLVT at most 25% of cells | SLVT 0.8% of 87,680 cells; flip-flops and all 1,858 clock buffers and inverters LVT | `make check-vt-share`, r11 |
| Clock trees | `core_clk` insertion 365.2 ps (SS) and 223.5 ps (FF), skew 92.9 and 67.8 ps against an aim of 60 ps; `axi_clk` 4.6 ps (SS) and -7.6 ps (FF) from `core_clk`, within 30 ps; port registers within -19.5 to +20.7 ps of the mean | `make check-clock-tree` with sign-off's SPEF, r11 |
| Hold buffers | 2,035 after the tree (148.4 um2); r10 1,942, r09 5,573 (406.3 um2) | `make report-hold`, r11 |
| Scan | 8 chains, 7,733 flops, longest 1,082, shifted with no X | `make check-scan-shift`, r11 |
| Tone rate at L = 4, at least 265 Mtones/s | 265.7 Mtones/s, RTL bench and gate simulation alike | r11, `runs/bench_figures.rst` |
| Latency at most 13 cycles | 13 cycles | r11 |
| 512-group report load under 10 us | 8.46 us | r11 |
| Cells (planned 100,000 in the limits, about 50,000 in the plan) | 82,776 after synthesis; 87,680 in the routed block | r11 |
| Coverage (90% of lines and branches) | 99.9% of lines (1,040 of 1,041), 98.6% of branches (419 of 425) | r11 |
| Mutants caught (bars 85% and 70%) | 27 of 30 (90%), 18 of 20 in control logic (90%) | r11 |

Open, with the cause where it is known:

* Clock pin slew at TT reaches 74.9 ps at 14 register clock pins (r10: 93.2 ps at
  28): ten `u_seq/tone_number` registers, one `u_decoder/dec_wdata` register and three
  `u_mapper` registers at 60.1 to 60.9 ps. The tree builder gives these leaves
  registers up to 91 um apart, and the tree step splits a leaf only above 85 ps at SS
  on placement estimates, which these stayed under. Three attempts have missed it: one
  twin per split leaf (r10), one twin per far group (r11), and the split in the ECO
  round, whose routing did not close. The next fix is a lower threshold in the tree
  step (runs/r11).
* The ECO round has not produced a release database. In r11 it split the two leaves
  above, rebuilt two block-wide clock branch nets that feed the new twins, and the
  router held 180 violations through every pass; the round also stopped once more
  with DRT-1231 on an unchanged register, which its retry now clears. The round now
  splits no leaf and stops when the router leaves violations. Tried in that form, it
  changed one cell and rebuilt two nets, and its router still reported 98 violations
  in its first pass, so the cause lies in the router's pass over the routed block, not
  in the split alone; it is not yet known (runs/r11).
* Skew of `core_clk` is 92.9 ps at SS against the aim of 60 ps derived in the
  specification (section Clock trees). The registers behind `u_store/read_clk` arrive
  first and the leaves beside the macro clock buffers last; the tree builder balances
  gated against free branches only coarsely (runs/r10). It stands in `signoff/pending`
  as an own row.
* The scan enable reaches some flops through 65 buffers in series: repair buffered the
  7,733-load net as a chain. Shift timing is met (+5.39 ns at SS), but a balanced tree
  would be shallower.
* The Liberty models' clock-to-output arcs come out up to 42.5 ps below flat timing at
  SS (`chain_data[5]`), because the model leaves out the wire from the port buffer to
  the pin; setup and hold agree within 0.7 ps (runs/r11).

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
SS and FF SPEF). In r11 `make final` took 2 hours 39 minutes from the floorplan to GDS
at 8 threads (synthesis kept), 91 minutes of it in detailed routing, and `make signoff`
then 53 minutes for sign-off and the checks. The thread count is part of each stage's
command line and so of its stamp: giving make another `NUM_CORES` rebuilds every stage.
`make release` runs the ECO stage first, which extracts with `signoff`, repairs the
routed database on those parasitics and writes `build/txbf/release.odb` and
`release.gds`, and then judges that release database the same way; it has not yet run
through (r08 and r09 stopped in the ECO's router, r11's round left 180 violations).

`make views` builds the hand-off views of the release database into `build/views/`, and
`make views-final` those of the flow's routed database, from which release 1.0 was built
(GDS, LEF, netlist with its scan description, SDC, SPEF and Liberty at SS, TT and FF,
one corner a session) from parasitics extracted into a folder of their own, and reads
them back against the database; `make views-bad` shows the read-back failing on a bad
abstract and GDS. `make model` runs the Python model's self-tests and checks every
vector file against it (doc/model.rst). Other targets: `make synth`, `make floorplan`,
`make place`, `make cts`, `make route`, `make final`, `make eco`, `make checks`, `make
report-slack`, `make report-hold` (hold buffers by cause) and `make picture`. Each stage
saves its database under `build/txbf/` and reruns only when the content of its inputs
changes.
