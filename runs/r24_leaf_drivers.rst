=================================================================
r24 Release 1.4: clock leaf stages and drivers at their registers
=================================================================

Release 1.4's first layout (r23) broke the clock pin slew limit of 60 ps at
TT on five ``u_seq/tone_samples`` registers (60.745 ps). This run mends the
tree step for release 1.4 and lays the block out again from the tree step,
with placement and everything before it kept (their inputs did not change).
Three tree steps were tried in turn. Release 1.2 leaves the new setting unset.

Cause
-----

Both misses come from one pattern: a clock buffer that drives a whole leaf
stands 15 to 30 um from its registers, so it drives the leaf wire alone.

* r23: the leaf balance adds a stage in front of a leaf's registers and put
  it where the leaf's driver stands. ``clock_delay_buf_162`` (BUFx12) stood at
  x = 41.6 um, and its 22 registers from x = 9.7 to 31.8 um.
* Attempt B below: the tree builder's own leaf buffer
  ``clkbuf_3_3_0_u_seq/s2_clk`` (BUFx12) stands at x = 39.0 um, and its 22
  ``u_seq/s2_samples`` registers from x = 7.8 to 24.4 um. In r23 the same
  buffer at the same place read 52.6 ps at TT. B's routing gave the net 7%
  more resistance (2,973 against 2,778 ohm) and 10% more capacitance
  (7.63 against 6.96 fF, coupling 2.52 against 1.98 fF) in sign-off's TT
  extraction, and 61.31 ps.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt (commit)
     - Tree step
     - Result
   * - A (working copy, not committed)
     - one delay stage a leaf, at the centroid of its loads
     - stopped after the tree step: the stage of ``clock_delay_buf_160`` takes
       8 ``tone_samples`` registers near x = 29 um and the 3 ``tone_nss``
       registers near x = 129 um, and these read 63.8 ps at SS on placement
       estimates (r23's tree step: 53.4 ps)
   * - B (da0e818)
     - registers of a leaf grouped by single linkage at 25 um, one stage a
       group at its centroid
     - 369 stages on 363 leaves; worst 54.4 ps at SS on placement estimates;
       routed and judged: SIGNOFF FAIL, ``clocks`` 61.31 ps at TT on 7
       ``u_seq/s2_samples`` pins
   * - C (593eb26)
     - as B, and before the balance every buffer that drives two or more
       registers (and dummy loads) and stands more than 10 um from their
       centroid moves to it
     - 55 leaf drivers moved (11.9 to 31.7 um), 346 stages; worst 51.7 ps at
       SS on placement estimates, on two single registers behind long-wire
       buffers (43.5 ps at TT in B's sign-off), and 45.7 ps on any leaf;
       routed and judged against the release bars: SIGNOFF PASS, clock pins
       43.8 ps at TT

The setting is ``TXBF_LEAF_STAGE_AT=loads``, given to the tree step of
``GRADE=eco2`` and ``GRADE=1125mhz`` only. ``make GRADE=release cts`` was run
after B's change and again after C's, and both times gave release 1.2's
``4_cts.odb`` byte-equal to r23's (md5 4c10e17a). Release 1.2's later stages
were not run again in this session; their stamps now call for it, because
the tree step's scripts changed.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Step
     - B
     - C
   * - tree step (minutes)
     - 15.6
     - 19.4
   * - global routing: overflow, hold buffers, repair WNS (flow view)
     - 0, 129, +40.1 ps
     - 0, 111, +40.2 ps
   * - global routing, sign-off view (``make report-slack``, global routing
       estimates)
     - not run
     - +40.2 ps ``core_clk``, +78.2 ps ``axi_clk``
   * - detailed routing
     - 57.5 min, 30.3 GB, 0 violations
     - 51.2 min, 30.4 GB, 0 violations
   * - ECO stage, before the round (SS setup, SS hold, FF hold)
     - +23.9, +12.4, +4.8 ps; no cell changed
     - +14.1, +25.8, +6.1 ps; no cell changed

Commit da0e818 quoted +40.0 and +42.5 ps at global routing for B. Those
figures came from a report file left by r23 (``report_slack_grt.log``); the
sign-off view was not run on B's global routing.

Sign-off of B
-------------

``make GRADE=eco2 signoff-grade SIGNOFF_RECORD=--record`` ran B's layout
through the ECO stage and sign-off. Attempt C's tree step, the second
release 1.2 tree step and a CI run shared the machine during its gate
simulation.

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 504 s
           fail slew/func/TT: 61.31 ps (at most 60), u_seq/s2_samples[72]$_DFF_P_/CLK; 7 of 7733 pins over
           fail slew/shift/TT: 61.31 ps (at most 60), u_seq/s2_samples[72]$_DFF_P_/CLK; 7 of 7733 pins over
   FAIL  gatesim      23 of 24 items passed, 2432 s
           fail final/test=fb_saturate: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
   SIGNOFF FAIL txbf-eco2 (not signed off): 27 passed; failed: gatesim, clocks; not applicable: antenna, rebuilt, levels, faults, record

The four ``fb_saturate`` gate simulations wrote no line before the tool's
20-minute limit. In r23, with the machine to itself, the same 24 runs passed
in 2,154 s. The other figures: setup +23.9 / +241.6 / +274.5 ps and hold
+12.4 / +7.4 / +4.8 ps at SS / TT / FF, DRC 0, LVS clean, ``frozen`` 0
changes, mutants 27 of 30 and 20 of 20 in the control draw, power 60.13 mW
and IR drop 0.80% (estimates). The own checks passed (skew 53.2 ps at SS and
39.0 ps at FF, scan shift, reset X, SLVT, pin table, fanout depth).
``runs/signoff.csv`` took B's figures.

Sign-off of C
-------------

``make GRADE=eco2 signoff-grade SIGNOFF_RECORD=--release`` ran from 08:15 to
08:56 with the machine to itself: ``signoff run signoff/txbf_eco2.toml
--release -j 8`` on ``build/txbf_eco2/release.odb`` (md5 cb24f259), then the
own checks. The record check compared C's figures with B's, which B's
``--record`` run had written, and passed.

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 422 s
   PASS  drc          3 of 3 items passed, 1326 s
   PASS  mutants      2 of 2 items passed, 1958 s
   PASS  gatesim      24 of 24 items passed, 2049 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS txbf-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off; estimates where a path touches a macro)
     - r23
     - r24 B
     - r24 C (release 1.4)
   * - setup at SS / TT / FF
     - +28.3 / +237.7 / +268.0 ps
     - +23.9 / +241.6 / +274.5 ps
     - +14.1 / +231.2 / +260.9 ps
   * - hold at SS / TT / FF
     - +21.9 / +12.2 / +4.0 ps
     - +12.4 / +7.4 / +4.8 ps
     - +25.8 / +16.8 / +6.1 ps
   * - worst clock pin slew at TT (limit 60 ps)
     - 60.745 ps, 5 pins over
     - 61.31 ps, 7 pins over
     - 43.8 ps
   * - ``core_clk`` skew with the macros, SS / FF (own check)
     - 50.9 / 36.9 ps
     - 53.2 / 39.0 ps
     - 58.4 / 43.8 ps
   * - hold buffers at global routing
     - 163
     - 129
     - 111
   * - cells, SLVT share
     - 87,262, 0.7%
     - 87,165, not read
     - 87,236, 0.8%
   * - wire, power, IR drop
     - 522,921 um, 60.12 mW, 0.80%
     - 523,288 um, 60.13 mW, 0.80%
     - 522,732 um, 60.12 mW, 0.80%

C's worst setup path runs from ``u_regs/execute_select[1]`` to
``u_regs/host_wdata[285]`` and its worst hold path at FF from
``u_seq/s2_samples[11]`` to ``u_seq/tone_samples[11]``. The skew over the
flip-flops and macro pins rose to 58.4 ps at SS against the specification's
aim of 60 ps. The balance reads the arrivals on placement estimates after the
leaf drivers have moved; where the routed tree drifts from those estimates
was not analysed in this run.

The own checks printed no ``FAIL`` line:

.. code-block:: text

   PASS xreset: no unknown control output in 1165 sampled core cycles over 3 reset orders
   PASS scan_shift: 8 chains, 7733 of 7733 scan flops, longest 1082, 1162 shift cycles with no X
   PASS clock_tree slow: trees 4.5 ps apart (limit 30 ps)
   PASS clock_tree fast: trees -5.1 ps apart (limit 30 ps)
   PASS vt_share: SLVT 0.8% of 87236 cells (cap 25%), flip-flops and 2191 clock buffers LVT
   PASS bench_figures: tone rate 265.7 Mtones/s, latency 13 cycles, report load 8.462 us at L = 4, equal in the gate simulation of the final netlist from 4 starts
   PASS pin_table: 427 signal pins against pins_release_1_2.tsv, 0 differences
   FLOORPLAN CHECK PASS (0 failed)
   PASS fanout_depth: scan_en reaches 7762 pins through up to 5 buffers in series (limit 8)

Afterwards ``signoff run signoff/txbf_eco2.toml --record --only
lock,design,size,placement,slack,power,routing,bench -j 4`` wrote C's figures
into ``runs/signoff.csv``, and ``make picture`` drew
``runs/images/layout.png`` from C's database.

Views and CI
------------

``make GRADE=eco2 views-release`` (4 threads, 08:56 to 09:37), then
``flow/views_lef_pins.py`` against release 1.2's abstract:

.. code-block:: text

   PASS views_model_check: setup, hold and late and early clock to output of the models within 0.8 ps of flat timing at every port (ss, tt, ff)
   PASS views: 427 signal pins and 2 supply pins agree with the database (LEF and GDS in KLayout, LEF in OpenROAD, netlist, txbf_ss.lib, txbf_ss_early.lib, txbf_tt.lib, txbf_tt_early.lib, txbf_ff.lib, txbf_ff_early.lib, txbf_func.sdc, txbf_shift.sdc)
   PASS views_lef_pins: 429 pins with 499 shapes, size 264.384 BY 165.24, equal in build/views_eco2/txbf.lef and build/views/txbf.lef

``.ci/run`` on a clean clone with an empty HOME: 22 of 22 steps at da0e818
(make ci 1,508 s, beside detailed routing) and at 5d442fe (1,458 s, beside
the views run).

Not done
--------

* ``make release`` as one command. Release 1.2's stages after the tree step
  were not run again, so its database was not rebuilt byte for byte in this
  run.
* The 1.125 GHz grade with ECO 2 and the new tree step.
* Attempt A was not committed; its figure comes from the working copy.
