# Coelacanth-TXBF

Coelacanth-TXBF is the HE transmit beamforming steering engine of one 4x4 radio in a
Wi-Fi 6E access-point SoC. For every tone it multiplies the four stream samples by a 4x4
complex steering matrix and rotates each chain by its cyclic-shift phase. The matrices
are decoded on chip from compressed beamforming reports (IEEE 802.11ax Givens angles,
codebooks (2,4), (4,6), (5,7) and (7,9)) or written by firmware over AXI4-Lite. The block
is hardened as one flat ASAP7 macro at 1.0625 GHz with eight `fakeram_256x128` SRAMs:
two stage the report, six hold 512 steering entries.

![Cells of each unit and the SRAM macros of txbf](runs/images/layout.png)

Release 1.4's database of run r24, drawn by `make picture`: the cells of each unit in its
own colour, the macro row along the south edge as four facing pairs, staging at the west.
Die 264.384 x 165.24 um.

## Status

Release 1.4 (ECO 2, report groups on the 802.11ax subcarrier list, version 3 in `CONFIG`)
is **signed off**. In run r24 (commit 593eb26) its layout was built again from the tree
step, with the leaf delay stages and the far leaf drivers of the clock tree placed at
their registers, and `signoff run signoff/txbf_eco2.toml --release -j 8` on
`build/txbf_eco2/release.odb` gave SIGNOFF PASS with 30 checks passed (not applicable:
antenna, rebuilt, levels, faults). Every own check passed on the same database. The
figures below are from that run. Paths that touch a macro, power and IR drop rest on the
typical-only view of `fakeram_256x128` and are estimates.

| Target (specification) | Measured, r24 |
| --- | --- |
| core_clk 941 ps, setup at SS with 5% OCV, 28 ps uncertainty | +14.1 ps at SS (`u_regs/execute_select[1]` to `u_regs/host_wdata[285]`), +231.2 ps at TT, +260.9 ps at FF |
| Hold at SS and FF, 8 ps uncertainty | +25.8 ps at SS, +16.8 ps at TT, +6.1 ps at FF (`u_seq/s2_samples[11]` to `u_seq/tone_samples[11]`) |
| Scan shift 100 MHz | setup +5.39 ns at SS; hold as above |
| DRC, LVS, antennas | DRC 0 (38,290 markers in rules that stock blocks also break), LVS clean, antennas: the kit has none |
| Slew 320 ps; clock pin slew at TT 60 ps | clock pins 43.8 ps at most (`u_seq/tone_number[2]`); data slew met |
| Static IR drop 3% per rail | 0.80% (5.60 mV), estimate |
| Outline 1.6:1, utilization 56% | die 264.384 x 165.24 um (1.600:1), 55.4%; ports, pins, pin order and outline equal release 1.2's (`frozen`) |
| SLVT at most 25% of cells | 0.8% of 87,236 cells; flip-flops and 2,191 clock buffers LVT |
| core_clk skew, aim 60 ps (specification, section Clock trees) | 58.4 ps at SS and 43.8 ps at FF over the core_clk flip-flops and the 8 macro clock pins (make check-clock-tree, sign-off SPEF); r23 50.9 and 36.9 ps |
| Tone rate at L = 4, at least 265 Mtones/s | 265.7 Mtones/s (RTL and gate simulation) |
| Latency at most 13 cycles | 13 cycles |
| 512-group report load under 10 us | 8.46 us |
| Coverage 90%, mutants 85% and 70% | 99.9% of lines, 98.6% of branches; 27 of 30 mutants caught, 20 of 20 in the control draw |
| Power (workload bench) | 60.12 mW at TT, estimate |

ECO 2 numbers the report groups on the subcarrier list of an HE160 report at Ng = 4
(IEEE Std 802.11ax-2021, section HE Compressed Beamforming Report field): G(k) runs from
0 to 499, with no group at the centre of either 80 MHz segment, and `CONFIG` reads
version 3. The function is the frozen RTL with the patches of ECO 1 and ECO 2
(`eco/eco1`, `eco/eco2`), built in `build/txbf_eco2` and laid out anew with release 1.2's
flow settings and pin table (`constraints/pins_release_1_2.tsv`); `frozen` keeps ports,
pins, pin order and outline against release 1.2's database. The bench case `report_grid`
(after `axi` in one run, since sign-off allows twelve runs) loads one full-band report of
500 groups, sets every RU's base to the group of its start tone on the list, and sends one
tone at each of the 500 listed subcarriers, each of which must come out with the matrix of
its own group.

Releases 1.3 (run r20) and 1.2 (run r15) were signed off and stay buildable at commit
ca84851, with their benches and vectors; release 1.4 replaces them. At HEAD `make
signoff` still builds release 1.2's database, the reference of `frozen`, and r23 rebuilt it
byte-equal to r20's (md5 ef1a608d). Release 1.2's tree step leaves `TXBF_LEAF_STAGE_AT`
unset, and in r24 it gave its tree step database byte-equal to r23's; its later stages
were not run again after the tree step's scripts changed. ECO 1's layout round (`eco/eco1/eco1.tcl`,
`eco/eco1.mk`, `signoff/txbf_eco1.toml`) is not part of the build or of CI any more,
since release 1.4's RTL carries ECO 1's function; it runs at commit ca84851.

The release ECO round reads the functional constraints with `scan_en` held low, as
sign-off does.

Clock tree of release 1.4: the tree step places each leaf delay stage at the centroid of
its group of registers, and moves each leaf driver that stands more than 10 um from its
registers to their centroid (`TXBF_LEAF_STAGE_AT=loads`, specification, section Clock
trees). runs/r24_leaf_drivers.rst holds the runs that led to it.

Open items:

* `make release` has not run as one command. Its parts ran on release 1.4 in r24
  (`--release` sign-off, own checks, `make GRADE=eco2 views-release`), and release 1.2's
  stages after the tree step were not rerun. Release 1.4's views read back within 0.8 ps
  of flat timing and give release 1.2's 429 pins (views, views_model_check and
  views_lef_pins PASS).
* `runs/signoff.csv` holds r24's figures of release 1.4, written by `signoff run
  signoff/txbf_eco2.toml --record --only lock,design,size,placement,slack,power,routing,bench`
  after the release run.
* The release ECO round still routes every signal wire again for any change (in r23 one
  hold buffer cost 50 minutes of detailed routing; in r24 it changed no cell).
* ECO 2 was laid out by a new run rather than as an ECO on release 1.3's database, which
  could have carried its logic change (runs/r23 gives the reasons).
* The 1.125 GHz grade's figures (r22) come from release 1.3's function; the grade has not
  been laid out with ECO 2 or with the new tree step, and its release database is not
  built (own row `grade_1125mhz`).
* `report_grid` sends only the 500 listed subcarriers; the other tones of each group,
  including -512 to -509 and 512 to 515, are checked by the other cases against the model.
* Mutant 94 of the control draw (the reset term of `u_seq.u_s3_gate` stuck at 0) survived
  in r23's function run and was caught in both sign-off runs of r24. It
  is the case that the specification argues in section Mutants, and no better test has
  been written. The three survivors of the main draw remain as argued there.
* In r24 the sign-off of attempt B failed `gatesim` once: the four `fb_saturate` gate
  simulations gave no verdict within the tool's 20 minutes while a tree step, a routing
  run and CI shared the machine. They passed in r23 and in r24's release run, with the
  machine to itself. Sign-off runs need the machine alone.
* CI (.ci/run on a clean clone, empty HOME, the machine to itself) passed 22 of 22 steps
  at 8e1dc67 in 1,247 s and at 84274bf in 1,432 s, over the 20-minute aim (own row
  `ci_minutes`; 1,198 s at 334116e). The function lane (`signoff-fn`, nearly all of it
  mutants) sets the time, beside `bench-every-l` (998 s and 1,112 s).
* Hold buffers after global routing: 111 in release 1.4 (r24), within the 138 of r14;
  release 1.2 added 154.
* The SoC must read each corner's early model (`txbf_CORNER_early.lib`) for hold; models
  handed over before commit 94946f9 held only the latest clock-to-output arrival.
* ECO 1's size plan (release 1.3) was missed by two nets (own row `eco1_nets_rerouted`).

## 1.125 GHz grade

The 1.125 GHz grade is release 1.4's function (the patched copy of ECO 1 and ECO 2)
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
database are not built yet (runs/r22). Run r22 built the grade from release 1.3's function,
before ECO 2; the grade has not been laid out again with ECO 2's patch.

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
a run of `signoff run signoff/txbf_eco2.toml` (release 1.4) that ends in SIGNOFF PASS counts as signed off.

| Command | What it does |
| --- | --- |
| `make ci` | the test command that CI runs through `.ci/run`: sign-off's function checks of release 1.4, the 1.125 GHz grade's bench at 888.9 ps, release 1.4's bench at every L, the four-state reset check, every own check on its bad input, and the flow of release 1.4 and of the grade through global placement with the placed-database checks and `signoff run --early`; 22 steps, 1,247 s alone at 8e1dc67 |
| `make signoff` | release 1.2's database from a clean checkout (synthesis, floorplan, placement, clock trees, routing, finish, GDS and the ECO stage), the start that `frozen` compares with; then release 1.4 the same way from the patched copy with release 1.2's pins, `signoff run signoff/txbf_eco2.toml --record` on its release database and the own checks |
| `make release` | `make signoff` with `--release` in place of `--record`, then `make views` |
| `make views` | the hand-off views of release 1.2 (`build/views`) and of release 1.4 (`build/views_eco2`), each read back, and release 1.4's abstract checked against release 1.2's pins; about 35 minutes each at 4 threads |
| `make views-release` | GDS, LEF, netlist with its scan description, SDC, SPEF and Liberty at SS, TT and FF of the release database of `GRADE`, each read back |
| `make signoff-1125mhz` | release 1.2's database first, then the 1.125 GHz grade from synthesis through its own ECO stage, `signoff run signoff/txbf_1125mhz.toml --record` and the own checks |
| `make views-1125mhz` | the grade's hand-off views in `build/views_1125mhz`, read back, whose abstract must give release 1.2's pins (needs release 1.2's views) |
| `make signoff-6-final` | the same judgement of the flow's routed database before the ECO stage |
| `make eco-trial` | the ECO round on a database where it must change cells, in folders of its own |

Each stage saves its database under
`build/txbf/` and reruns only when the content of its inputs changes; the thread count is
part of each stage's command, so giving make another `NUM_CORES` rebuilds every stage.
Without `GRADE` a target builds release 1.2. `GRADE=eco2` gives any target release 1.4's
design file, build folder (`build/txbf_eco2`) and sign-off configuration, and
`GRADE=1125mhz` the grade's, with its periods. Smaller targets: `make synth`, `floorplan`, `place`, `cts`,
`groute` (global routing alone, to judge a change), `route`, `final`, `eco`,
`checks`, `report-slack`, `report-hold`, `report-ports`, `check-fanout`, `picture` and
`model` (doc/model.rst).

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, frozen as of commit 06eadd7 |
| `sim/`, `model/` | behavioural SRAM model; the bit-exact Python reference model |
| `tb/`, `tests/` | self-checking bench (frozen; ECO 1 and ECO 2 patch it), its vectors and the run at every L |
| `constraints/`, `flow/` | SDC by mode; flow settings and Tcl for pins, macros, power grid, scan, clocks and ECO |
| `checks/` | own checks: four-state reset, scan shift, clock tree, Vt share, bench figures |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `eco/` | the patches of ECO 1 and ECO 2 and release 1.4's design file; ECO 1's layout script and make rules, which run at ca84851 |
| `doc/` | specification, interface, integration notes, model notes, design review |
| `runs/` | run table, run records, layout picture |
