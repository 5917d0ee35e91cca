============================================================
r22 1.125 GHz grade, first implementation at 888.9 ps
============================================================

Commits 9a5807b to 4940320 (synthesis to global routing) and d422930
(routing): ``GRADE=1125mhz`` with ECO 1's patched copy of the frozen RTL,
synthesized for 888.9 ps, release 1.2's pins fixed from their table at the
floorplan, then placement, the tree step with its repair and global routing
with its repair, at 8 threads a stage, on the flow of release 1.3 without any
change of settings. Each step was judged in the sign-off view (scan enable
held low, propagated clocks where a tree exists) with ``make report-slack``
before the next one started.

Synthesis and placement
-----------------------

Synthesis at 888.9 ps gave 82,810 cells (release 1.3's synthesis 82,776 plus
ECO 1's edit) and no SLVT cell, since synthesis maps to LVT and RVT only. The
floorplan placed all 427 signal pins from the table, and ``make
check-floorplan`` with the table passed on the placed database (427 of 427,
0 differences). With ideal clocks and before any repair, the placed database
of the grade and release 1.2's own placed database (commit cbe6932), both
timed at 888.9 ps, read:

.. list-table::
   :header-rows: 1

   * - Placed database, timed at 888.9 ps
     - core_clk WNS
     - axi_clk WNS
     - Negative endpoints
     - Worst group
   * - release 1.2 (synthesized for 941 ps)
     - -102.0
     - +72.8
     - 99
     - ``u_csd/chain_data`` (13), ``scan_out[4]``, ``u_decoder/dec_wdata`` (44)
   * - grade (synthesized for 888.9 ps)
     - -213.9
     - +47.5
     - 99
     - ``u_csd/g_chain.held_sum_i`` and ``_q``, ``held_carry_i`` and ``_q`` (18 each)

The grade's worst path starts at ``u_csd/cosine_digits[3][12]``, whose
output drives 53.4 fF at 662 ps of slew before the fan-out repair of the
next step buffers it, so placement says little about the grade's stages. The
release's placed figures at 941 ps were -51.6 ps and 7 negative endpoints.

Tree step and global routing
----------------------------

.. list-table::
   :header-rows: 1

   * - Step (flow view, estimates)
     - Setup endpoints repaired
     - Worst after repair
     - Threshold voltage swaps
     - Hold buffers
   * - tree step, release 1.2 at 941 ps (r21)
     - 1,587
     - +39.5 ps
     - 700
     - 4,436
   * - tree step, grade
     - 2,244
     - +3.5 ps (``u_ingest/stage_wdata[102]/SI``)
     - 1,369
     - 1,833
   * - global routing, grade
     - 787
     - +40.0 ps
     - 709
     - 154

The flow's view times scan enable as a free input, so scan links count at
the functional period. In the sign-off view the tree step's database read
-6.4 ps at ``core_clk`` (``u_ingest/stage_wdata``, a scan link with 305 ps of
slew) and +3.4 ps at ``axi_clk`` (``core_rst_t2`` into ``u_axi/req_wdata``,
a crossing into ``axi_clk``), with 138 endpoints under 40 ps. The stage
clock-gate enables had +30.8 ps at worst (``u_mapper/g_chain.u_gate``), the
chain outputs +143.5 ps. After global routing's repair the sign-off view read,
on global routing's estimates:

.. code-block:: text

   func core_clk worst setup slack 39.5
   func axi_clk worst setup slack 77.6
   func endpoints under 60 ps: 779
   u_csd/cosine_digits                    38 endpoints  worst     39.5
   u_csd/g_chain.held_sum_q               44 endpoints  worst     40.0
   u_csd/chain_data                       48 endpoints  worst     40.2
   u_decoder/element                     102 endpoints  worst     40.6
   u_regs/ru_read                          9 endpoints  worst     42.8

Global routing left no overflow (17.2% of the resources used). The SLVT share
was 2.0% of 87,625 cells, with the flip-flops and all 2,092 clock buffers LVT
(``checks/vt_share.py`` on the globally routed database).

The tree step gave fewer hold buffers than release 1.2's (1,833 against
4,436) for the same 15 ps margin. This was not looked into.

Detailed routing and sign-off of the routed database
----------------------------------------------------

Two detailed routing runs of the grade were killed by the kernel for lack of
memory, at 06:27 beside release 1.2's sign-off run (r21) and at 07:12 beside
ECO 1's router runs, with 21 and 30 GB resident. The third ran alone from
07:26 (global routing again, then 50.7 minutes of detailed routing, peak 31.3
GB) and left 0 violations and 0 antenna pin violations. The flow's finish
report read +4.02 ps of worst setup slack.

``make GRADE=1125mhz signoff-6-final`` (commit d422930) judged that routed
database, ``build/txbf_1125mhz/6_final.odb``, with the grade's configuration
and its own extraction:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 180 s
   PASS  slack        36 of 36 items passed, 140 s
   PASS  drc          3 of 3 items passed, 1307 s
   PASS  gatesim      24 of 24 items passed, 1918 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS txbf-1125mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` compared ports, pins, pin order and outline with release 1.2's
database (``build/txbf/release.odb``, byte-equal to r20's and r21's).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - Release 1.2 at 941 ps (r21)
     - Grade at 888.9 ps, routed database
   * - setup SS / TT / FF
     - +10.0 / +211.7 / +273.3 ps
     - +4.0 / +200.3 / +242.1 ps
   * - worst setup path
     - ``u_axi/req_addr[6]`` to ``u_regs/ru_read[9]``
     - ``u_axi/req_addr[6]`` to ``u_regs/ru_read[4]``
   * - hold SS / TT / FF
     - +22.7 / +15.1 / +5.6 ps
     - +6.1 / +9.5 / +9.5 ps
   * - worst hold path at FF
     - ``u_ingest/record_group[0]`` to a staging macro's ``addr_in[0]``
     - ``u_ingest/stage_wdata[111]`` to ``u_regs/host_wdata[127]`` (scan link)
   * - worst hold path at SS
     - not recorded
     - ``scan_in[7]`` to ``u_axi/s_axi_rdata[26]``
   * - scan shift setup at SS
     - +5.39 ns
     - +5.38 ns
   * - cells, cell area
     - 87,171, 11,748 um2
     - 87,625, 11,788 um2
   * - SLVT share
     - 0.9%
     - 2.0% of 87,625 cells, against an estimate of 5.3% to 8.1% (repair made 1,369 threshold voltage swaps at the tree step and 709 at global routing)
   * - hold buffers (tree step, global routing)
     - 4,436, 154
     - 1,833, 154
   * - ``core_clk`` skew with the macros, SS / FF
     - 51.4 / 41.1 ps
     - 45.1 / 45.7 ps
   * - wire
     - 519,826 um
     - 523,305 um
   * - power at TT (estimate)
     - 60.34 mW
     - 63.60 mW (macros 38.03 at 1.59 mW each, leakage 1.11)
   * - static IR drop (estimate)
     - 0.85%
     - 0.88% (6.15 mV)
   * - tone rate, latency, report load
     - 265.7 Mtones/s, 13, 8.462 us
     - 281.2 Mtones/s, 13, 7.994 us (RTL and four gate-level starts)

The worst setup path is still the ``axi_clk`` to ``core_clk`` crossing into
``u_regs/ru_read``, as the specification expected; repair closed the 42.1 ps
it would have missed at equal delay. Hold at SS fell from +22.7 to +6.1 ps,
on the scan input ``scan_in[7]`` into the first flop of chain 7, whose port
has a minimum delay of 0; this was not looked into. The
own checks passed on the routed database: ``xreset``, ``scan_shift`` (8
chains, 1,162 shift cycles with no X), ``clock_tree`` (trees -1.2 ps apart at
SS and -8.7 ps at FF), ``vt_share``, ``bench_figures`` with the gate
simulation, the floorplan check with the pin table (427 pins, 0 differences)
and ``check-fanout`` (scan enable through up to 6 buffers).

ECO stage
---------

``make GRADE=1125mhz signoff-grade`` began the ECO stage on this database.
Sign-off's parasitics gave +4.0 ps of setup, under the round's 5 ps margin,
so the round resized one cell, rebuilt every signal wire (88,200 nets) and
started detailed routing again. That run was stopped after 8 minutes to free
the machine's memory for the sign-off above, and the grade's release database,
its sign-off against the release bars and its views are not built yet. A
round that rebuilds every wire for one cell is the ECO stage as designed for
release 1.2 (runs/r16); for the grade it costs a full detailed routing run.

Views of the routed database
----------------------------

``make GRADE=1125mhz views-final`` built the hand-off views of the routed
database in ``build/views_1125mhz`` (33 minutes at 4 threads, beside ECO 1's
router runs of r21). The hand-off SDC sets ``core_clk`` at 888.900 ps, and
the abstract gives release 1.2's pins:

.. code-block:: text

   PASS views_model_check: setup, hold and late and early clock to output of the models within 0.8 ps of flat timing at every port (ss, tt, ff)
   PASS views: 427 signal pins and 2 supply pins agree with the database (LEF and GDS in KLayout, LEF in OpenROAD, netlist, txbf_ss.lib, txbf_ss_early.lib, txbf_tt.lib, txbf_tt_early.lib, txbf_ff.lib, txbf_ff_early.lib, ...)
   PASS views_lef_pins: 429 pins with 499 shapes, size 264.384 BY 165.24, equal in build/views_1125mhz/txbf.lef and build/views/txbf.lef

These are views of the routed database before the ECO stage, not of a
release database.
