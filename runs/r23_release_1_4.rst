================================================================
r23 Release 1.4: report groups on the subcarrier list, new layout
================================================================

Commits 7d16183 (the release ECO round's constraint view) and 5aba4a0 (ECO 2),
with an empty build folder on a new machine. ECO 2 mends the group count of
the sequencer, so that the store follows the subcarrier list of an HE160
report at Ng = 4 (IEEE Std 802.11ax-2021, section HE Compressed Beamforming
Report field), and makes ``CONFIG`` read version 3.

An ECO on release 1.3's database could have carried the logic change, since
the group offset drops by one only for tones -512 to -496 and 512 to 528,
which a decrement of about ten cells in front of the four ``s1_offset``
flip-flops gives. It would have needed release 1.3 rebuilt first, ECO 1's
round of held wiring on release 1.2, and a second such round with a plan of
its own. Release 1.4 was laid out anew instead, from the patched copy of ECO 1
and ECO 2 with release 1.2's flow settings and pin table, so that it comes
from committed sources in one flow run and ECO 1's round leaves the build.
Placement, tree and routing are therefore release 1.4's own, and ``frozen``
keeps ports, pins, pin order and outline against release 1.2.

Function
--------

``signoff run signoff/txbf_eco2.toml -j 4 --only lock,design,bench,mutants,coverage``
(``make GRADE=eco2 signoff-fn``) on the patched copy:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 153 s
   PASS  coverage     3 of 3 items passed, 174 s
   PASS  mutants      2 of 2 items passed, 1541 s

The draws are those of release 1.3 (three survivors in the main draw). In the
control draw mutant 94, the reset term of ``u_seq.u_s3_gate`` stuck at 0, now
survives where release 1.3's run set it aside; it is the case that the
specification, section Mutants, argues, and 19 of 20 are caught. The new case
``report_grid`` checked 500 chain samples of 500 tones after 751 feedback
beats. On release 1.3's RTL (ECO 1's copy, bench expecting version 2) it
failed at the first wrong tone:

.. code-block:: text

   BENCH FAIL tone 126 (k = -508): expected (-1366,985) (2026,22) (-1157,-1266) (-1766,-438), got (1661,735) (2520,491) (-1222,-6) (-849,1041)

With that run counting instead of stopping, 8 of the 500 tones were wrong,
those of the two RUs that cross -512 and 512 (-508 to -496 and 516 to 528).
That run sets the bases from the list. With the bases that release 1.3's rule
gave, the old rule computed on the list puts 375 of the 500 subcarriers on a
later group; no bench run was made that way.

Release 1.2 and the ECO round's view
------------------------------------

``make final`` and ``make eco`` (release 1.2, 8 threads a stage) ran from
22:21 to 00:16 beside release 1.4's flow. The round now drops
``TXBF_SCAN_FREE`` before it reads the constraints and printed:

.. code-block:: text

   eco: before the round, SS setup 10.0 ps, hold 22.7 ps
   eco: before the round, FF setup 269.6 ps, hold 5.6 ps
   eco: 0 new or resized cells
   eco: no cell changed, so the routing stands

Sign-off of the same database (r15, repeated in r20 and r21) gave setup
+10.0 ps at SS and hold +22.7 ps at SS and +5.6 ps at FF, the same figures;
its FF setup, +273.3 ps, is 3.7 ps above the round's. ``build/txbf/release.odb``
equals r20's byte for byte (md5 ef1a608d0cea1d2d058ffa912538f375), so release
1.2 rebuilds unchanged and was not judged again. What the round printed with
the old view on this database was not run again.

Release 1.4 flow
----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Figures
   * - synthesis
     - about 5
     - 83,033 cells (release 1.2: 82,776), no SLVT cell
   * - floorplan and global placement
     - 6
     - 427 pins placed fixed from release 1.2's table
   * - tree step with repair
     - 12
     - 702 cells resized (584 VT swaps), 28 buffers, 1,943 hold buffers (release 1.2: 4,436)
   * - global routing with repair
     - 8
     - no overflow; 263 resized, 37 buffers, 163 hold buffers (release 1.2: 154)
   * - detailed routing
     - 50
     - 31.6 GB, 0 violations
   * - finish
     - 6
     -

At global routing ``make GRADE=eco2 report-slack`` (sign-off view, global
routing estimates) gave +40.0 ps on ``core_clk`` and +42.5 ps on ``axi_clk``
with no negative endpoint, so detailed routing started.

The ECO stage on sign-off's extraction of the routed database printed:

.. code-block:: text

   eco: before the round, SS setup 26.4 ps, hold 21.9 ps
   eco: before the round, FF setup 256.4 ps, hold 2.5 ps

Hold at FF was under the round's 3 ps margin at
``u_staging_bank0/u_macro/we_in``, so the round added one hold buffer (+4.1 ps
on its estimate) and, as it does for any change, routed every signal wire
again (87,863 nets).

Sign-off
--------

``make signoff`` ran as one command from 01:17 to 03:05: release 1.2's stages
were up to date, then release 1.4's ECO stage (extraction, round, full
detailed routing of 50 minutes, finish), ``signoff run signoff/txbf_eco2.toml
--record -j 8`` and the own checks.

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 450 s
           fail slew/func/TT: 60.745 ps (at most 60), u_seq/tone_samples[72]$_DFF_P_/CLK; 5 of 7733 pins over
           fail slew/shift/TT: 60.745 ps (at most 60), u_seq/tone_samples[72]$_DFF_P_/CLK; 5 of 7733 pins over
   SIGNOFF FAIL txbf-eco2 (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off; estimates where a path touches a macro)
     - Release 1.2 (r15 to r21)
     - Release 1.4 (r23)
   * - setup at SS / TT / FF
     - +10.0 / +211.7 / +273.3 ps
     - +28.3 / +237.7 / +268.0 ps (``u_axi/req_wdata[18]`` to ``u_regs/host_wdata[316]``)
   * - hold at SS / TT / FF
     - +22.7 / +15.1 / +5.6 ps
     - +21.9 / +12.2 / +4.0 ps
   * - clock pin slew at TT (limit 60 ps)
     - 48.0 ps
     - 60.745 ps, 5 pins over
   * - ``core_clk`` skew with the 8 macro clock pins, SS / FF (``make check-clock-tree``)
     - 51.4 / 41.1 ps
     - 50.9 / 36.9 ps
   * - cells, SLVT share
     - 87,171, 0.9%
     - 87,262, 0.7%
   * - utilization, wire
     - 55.3%, 519,826 um
     - 55.4%, 522,921 um
   * - power at TT, static IR drop (estimates)
     - 60.34 mW, 0.85%
     - 60.12 mW, 0.80%
   * - ``frozen`` against release 1.2
     - start
     - ports, pins, pin order, outline: 0 changes each
   * - DRC, LVS, gate simulation
     - 0, clean, pass
     - 0, clean, 24 of 24

The five pins are registers of ``u_seq/tone_samples`` on the leaf net
``clock_delay_net_162``. Its driver, ``clock_delay_buf_162`` (BUFx12), is the
extra stage that the tree step's leaf balance adds in front of a leaf's
registers, and the step creates it where the leaf's driver stands
(``flow/clock_network.tcl``), at x = 41.6 um, while its 22 registers stand
from x = 9.7 to 31.8 um. The stage therefore drives the whole leaf wire. The
fix is to place each such stage at the centroid of its registers; it changes
the tree step of every build, release 1.2's included, and was not run in this
session. The item is listed in ``signoff/pending``, and ``signoff run
signoff/txbf_eco2.toml --only clocks`` then read ``OPEN clocks``. The run
against the release bars was not made.

Own checks
----------

.. code-block:: text

   PASS xreset: no unknown control output in 1165 sampled core cycles over 3 reset orders
   PASS scan_shift: 8 chains, 7733 of 7733 scan flops, longest 1082, 1162 shift cycles with no X
   PASS clock_tree slow: trees 4.7 ps apart (limit 30 ps)
   PASS clock_tree fast: trees -5.2 ps apart (limit 30 ps)
   PASS vt_share: SLVT 0.7% of 87262 cells (cap 25%), flip-flops and 2210 clock buffers LVT
   PASS bench_figures: tone rate 265.7 Mtones/s, latency 13 cycles, report load 8.462 us at L = 4, equal in the gate simulation of the final netlist from 4 starts
   PASS pin_table: 427 signal pins against pins_release_1_2.tsv, 0 differences
   FLOORPLAN CHECK PASS (0 failed)
   PASS fanout_depth: scan_en reaches 7762 pins through up to 5 buffers in series (limit 8)

Views
-----

``make views-release`` (release 1.2, 00:25) and ``make GRADE=eco2
views-release`` (release 1.4, 02:48 to 03:25), at 4 threads, then
``flow/views_lef_pins.py`` on the two abstracts:

.. code-block:: text

   PASS views_model_check: setup, hold and late and early clock to output of the models within 0.9 ps of flat timing at every port (ss, tt, ff), see build/views_eco2/txbf_model_check.rst
   PASS views: 427 signal pins and 2 supply pins agree with the database (LEF and GDS in KLayout, LEF in OpenROAD, netlist, txbf_ss.lib, txbf_ss_early.lib, txbf_tt.lib, txbf_tt_early.lib, txbf_ff.lib, txbf_ff_early.lib, txbf_func.sdc, txbf_shift.sdc)
   PASS views_lef_pins: 429 pins with 499 shapes, size 264.384 BY 165.24, equal in build/views_eco2/txbf.lef and build/views/txbf.lef

Release 1.2's views passed the same checks (within 1.0 ps). These are the
views of a database that is not signed off, because of the clock pin slew
above.

CI
--

``.ci/run`` on a clean clone of 5aba4a0 with an empty HOME, beside release
1.4's detailed routing: 22 passed, 0 failed, 22 expected, make ci 1,417 s. The
function lane (mutants and coverage of release 1.4) set the time, and the
bench at every L took 1,194 s, since ECO 1's ``fb_saturate`` runs at each L. Run again alone on a clean
clone of 334116e (documents and run records changed since): 22 of 22, make ci
1,198 s.

Not done
--------

* The clock pin slew fix and a new layout with it.
* ``signoff run signoff/txbf_eco2.toml --release`` and ``make release``.
* The 1.125 GHz grade with ECO 2.
* The old constraint view's printout on release 1.2's database was not run
  again for comparison.

