====================
Coelacanth-TXBF runs
====================

Every run that decided something is listed here, failed ones too, with a short
record beside it. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
the setup uncertainty of the specification, in picoseconds. Placement figures
use placement parasitics and ideal clocks, before any timing repair, so they are
estimates. Every timing figure rests on the typical-only view of
``fakeram_256x128`` and is an estimate for that reason too.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - core_clk WNS
     - core_clk TNS
     - axi_clk WNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area um2
   * - `r01_trial_synthesis <r01_trial_synthesis.rst>`__
     - a86268d
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 124,844
     - 16,585
   * - `r02_booth_placement <r02_booth_placement.rst>`__
     - 3b1c192
     - global placement
     - -174
     - -39,000 (all clocks)
     - +56
     - not run
     - not run
     - not run
     - 86,501
     - 10,885
   * - `r03_no_skid_placement <r03_no_skid_placement.rst>`__
     - e237dc4
     - global placement
     - -166
     - -46,158
     - +155
     - not run
     - not run
     - not run
     - 85,485
     - 10,748
   * - `r04_stage_fixes_placement <r04_stage_fixes_placement.rst>`__
     - 5e97a84
     - placement repair (3_4)
     - +19 (-145 before repair)
     - 0 (-1,613 before repair)
     - +113
     - not run
     - not run
     - not run
     - 82,802
     - 10,577
   * - `r05_ci_placement <r05_ci_placement.rst>`__
     - 06eadd7
     - global placement (CI); detailed placement of r04 failed
     - +7.4
     - 0
     - +143.6
     - not run
     - not run
     - not run
     - 83,048
     - 10,597
   * - `r06_detailed_placement <r06_detailed_placement.rst>`__
     - 06eadd7 (database of r05)
     - detailed placement, in a session of its own
     - n/a
     - n/a
     - n/a
     - not run
     - not run
     - not run
     - 79,760 placed
     - n/a
   * - `r07_first_route <r07_first_route.rst>`__
     - d645c2d
     - global routing; detailed routing stopped (DRT-0255)
     - -10.2 (global routing, only ``scan_en`` paths)
     - -222 (same paths)
     - met
     - +15.0 (flow, both corners)
     - 0
     - not reached
     - 90,224 (no taps)
     - 12,100
   * - `r08_freeze_route <r08_freeze_route.rst>`__
     - b27665e (ECO 3f013df)
     - GDS; sign-off of the routed database; the ECO stopped (DRT-1231)
     - -41.7 (sign-off, extracted)
     - -212
     - included in core_clk figures
     - -4.9 at SS, +1.5 at FF
     - 0
     - 0
     - 89,875
     - 11,887
   * - `r09_release_eco <r09_release_eco.rst>`__
     - 0115218 (sign-off b275194)
     - GDS; whole sign-off of the routed database; the ECO stopped again (DRT-1231)
     - -18.2 (sign-off, extracted)
     - -81.8
     - included in core_clk figures
     - -1.9 at SS, +1.1 at FF
     - 0
     - 0
     - 89,799
     - 11,882
   * - `r10_closure <r10_closure.rst>`__
     - 9311127 (sign-off 2524a65)
     - GDS; whole sign-off of the routed database: setup, hold and RTL match met, clock and gate-enable slew open
     - +1.5 (sign-off, extracted)
     - 0
     - included in core_clk figures
     - +27.0 at SS, +5.5 at FF
     - 0
     - 0
     - 87,501
     - 11,725
   * - `r11_release <r11_release.rst>`__
     - 2a9774b (sign-off 55bb73a)
     - GDS; whole sign-off of the routed database: SIGNOFF OPEN, clock pin slew the one open item; ECO round left 180 router violations
     - +25.2 (sign-off, extracted)
     - 0
     - included in core_clk figures
     - +27.5 at SS, +4.7 at FF
     - 0
     - 0
     - 87,680
     - 11,781
   * - `r12_leaf_threshold <r12_leaf_threshold.rst>`__
     - 4211020 (release 6ad47ac, sign-off ae6d9a5)
     - GDS, ECO round with no cell changed, whole sign-off of the release database: SIGNOFF PASS
     - +29.7 (sign-off, extracted)
     - 0
     - included in core_clk figures
     - +28.8 at SS, +7.3 at FF
     - 0
     - 0
     - 87,659
     - 11,780
   * - `r13_release_repeat <r13_release_repeat.rst>`__
     - fe338dd
     - ``make release`` from an empty build folder: repeats r12 to every recorded figure, SIGNOFF PASS
     - +29.7 (sign-off, extracted)
     - 0
     - included in core_clk figures
     - +28.8 at SS, +7.3 at FF
     - 0
     - 0
     - 87,659
     - 11,780
   * - `r14_leaf_balance <r14_leaf_balance.rst>`__
     - 96f3d17
     - GDS, ECO round with no cell changed, whole sign-off of the release database: SIGNOFF PASS; core_clk skew 93.9 to 62.8 ps at SS; release 1.1
     - +16.1 (sign-off, extracted)
     - 0
     - included in core_clk figures
     - +21.9 at SS, +6.0 at FF
     - 0
     - 0
     - 87,422
     - 11,805
   * - `r15_release_1_2 <r15_release_1_2.rst>`__
     - 51e44ce
     - make signoff from an empty build folder to the release database: SIGNOFF PASS; port buffers at their pins, scan enable tree, macro clock buffers resized; core_clk skew 51.4 ps at SS with the macros; release 1.2
     - +10.0 (sign-off, extracted)
     - 0
     - included in core_clk figures
     - +22.7 at SS, +5.6 at FF
     - 0
     - 0
     - 87,171
     - 11,748
   * - `r16_eco_trial <r16_eco_trial.rst>`__
     - e442561
     - ECO round with cells to change on r14's routed database (setup margin 30 ps): 16 cells resized, every signal net routed again with 0 violations; sign-off: every check passed except record
     - +33.1 (sign-off, extracted)
     - 0
     - included in core_clk figures
     - +21.9 at SS, +6.0 at FF
     - 0
     - 0
     - 87,422
     - 11,805
   * - `r17_eco1_layout <r17_eco1_layout.rst>`__
     - e155b94
     - first ECO 1 layout round on release 1.2: 10 cells added, router 0 violations, 220 nets rerouted against the planned 46; sign-off run in part
     - +9.7 (flow extraction)
     - 0
     - included in core_clk figures
     - +22.9 at SS, +5.6 at FF
     - 0
     - 0 in the checks run
     - 87,181
     - n/a
   * - `r18_eco1_held_wiring <r18_eco1_held_wiring.rst>`__
     - 6a2cf08
     - ECO 1 on release 1.2 with every other wire held: 46 nets rerouted, router 0 violations; sign-off of the ECO database failed drc (10 corner spacing markers) and routing (rules run stopped for lack of memory); release 1.2 judged again, SIGNOFF PASS
     - +10.1 (sign-off, extracted)
     - 0
     - included in core_clk figures
     - +23.2 at SS, +5.6 at FF
     - 0
     - 10
     - 87,181
     - 11,749
   * - `r19_eco1_sessions <r19_eco1_sessions.rst>`__
     - 6d9d658
     - ECO 1 on a new build of release 1.2, one router run a session: 6 runs, 48 nets rerouted (46 planned, 2 held nets joined), no other wire changed; ECO database SIGNOFF PASS, 29 checks; release 1.2's checks all passed, rtl in a run of its own
     - +10.05 (sign-off, extracted)
     - 0
     - included in core_clk figures
     - +23.2 at SS, +5.6 at FF
     - 0
     - 0
     - 87,181
     - 11,749
   * - `r20_release_1_3 <r20_release_1_3.rst>`__
     - 2c793c3
     - make signoff with --release from an empty build folder, one command: release 1.2 SIGNOFF PASS, 29 checks; ECO 1's database SIGNOFF PASS, 30 checks, both byte-equal to r19's; own checks pass on both; release 1.3 declared
     - +10.05 (sign-off, extracted)
     - 0
     - included in core_clk figures
     - +23.2 at SS, +5.6 at FF
     - 0
     - 0
     - 87,181
     - 11,749
   * - `r21_periods_rebuild <r21_periods_rebuild.rst>`__
     - 9a5807b
     - make signoff from an empty build folder after the periods moved to one grade setting: release 1.2 byte-equal to r20's, SIGNOFF PASS with 27 checks, own checks pass, views rebuilt; ECO 1's round stopped twice (a waiting script's fault, lack of memory), then run on its own: ECO 1's database byte-equal to r20's
     - +10.0 (sign-off, extracted)
     - 0
     - included in core_clk figures
     - +22.7 at SS, +5.6 at FF
     - 0
     - 0
     - 87,171
     - 11,748
   * - `r22_grade_1125mhz <r22_grade_1125mhz.rst>`__
     - d422930
     - 1.125 GHz grade at 888.9 ps, synthesis to routing with release 1.2's pins; the routed database SIGNOFF PASS with 29 checks, frozen included; ECO stage stopped
     - +4.0 (sign-off, extracted)
     - 0
     - included in core_clk figures
     - +6.1 at SS, +9.5 at FF
     - 0
     - 0
     - 87,625
     - 11,788
   * - `r23_release_1_4 <r23_release_1_4.rst>`__
     - 5aba4a0
     - release 1.4 (ECO 2, new layout with release 1.2's pins) through its ECO stage; sign-off 28 passed, clocks failed (clock pin slew 60.745 ps at TT); release 1.2 rebuilt byte-equal
     - +28.3 (sign-off, extracted)
     - 0
     - included in core_clk figures
     - +21.9 at SS, +4.0 at FF
     - 0
     - 0
     - 87,262
     - 11,764
   * - `r24_leaf_drivers <r24_leaf_drivers.rst>`__
     - 593eb26
     - release 1.4 from the tree step with leaf stages and far leaf drivers at their registers, through its ECO stage; SIGNOFF PASS against the release bars, 30 checks, clock pin slew 43.8 ps; attempt B (da0e818) failed clock pin slew at 61.31 ps
     - +14.1 (sign-off, extracted)
     - 0
     - included in core_clk figures
     - +25.8 at SS, +6.1 at FF
     - 0
     - 0
     - 87,236
     - 11,760
   * - `views_model_check <views_model_check.rst>`__
     - 01bacc1
     - hand-off views of r09's routed database, timing models against flat timing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

The bench figures of each landing are in ``bench_figures.csv``, written by
``make check-bench-figures``, and ``bench_figures.rst`` sets those of the RTL
bench beside those of sign-off's gate simulation.
