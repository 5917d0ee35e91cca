==========================================
r11 Group split, slew margin, release round
==========================================

Commit 2a9774b at 8 threads, from floorplan to GDS (``make final``; synthesis
was unchanged from r10 and kept), then ``make release`` at commit 7788ce0:
the ECO round on sign-off's parasitics of this run's routed database, and
sign-off of the release database as a whole. The RTL and the outline are
those of the freeze.

Against r10 the run takes the three fixes that landed after r10's sign-off:

Clock pin slew
  The tree step's leaf split groups the far registers of a leaf by place
  (single linkage within 25 um) and gives each far group a twin of the leaf
  driver, fed from the driver's branch net.

Slew at the gate enables
  Repair after placement and after global routing takes slew to 20% under the
  limit (``SLEW_MARGIN`` 20), since placement estimates read r10's
  ``u_store`` gate enable net at 304 ps against 371 ps in sign-off.

Setup margin
  Setup is repaired to 40 ps over the constraint after the tree and after
  global routing. r10, repaired to 30 ps, kept only 1.5 ps at sign-off.

ECO round
  When the router of the round stops with DRT-1231, the round now finds the
  cell under the escaped name that the router prints. A trial of the round
  on r10's routed database, before this run, stopped on
  ``u_decoder/g_stage[0].cosine_digits[11]`` (scan enable pin) after 20
  minutes of routing, then failed to find the cell under the unescaped name
  and fell back to a full reroute, which was stopped. No new cell of that
  round stood within 15 um of the register, and pin access alone (the
  router's ``pin_access``, run in a second trial) found access points for
  every standard cell pin, so the stop is not a placement conflict.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis
     - kept
     - as r10: 82,776 cells, 7,733 flip-flops
   * - floorplan
     - 3.0
     - as r10
   * - placement and repair
     - 9.0
     - 8 scan chains (6 of 1,081 or 1,082 flops shown in the log), 890 buffers on 505 nets for 476 fanout and 29 slew violations
   * - clock trees and repair
     - 21.3
     - 8 macro clock buffers, 225 cells swapped to LVT, 2 leaves split into 4 twins, chains stitched again, 25 setup and 1,862 hold buffers
   * - global routing and repair
     - 23.4
     - no overflow, 661,428 um; setup from -5.95 ps to +40.15 ps on estimates (50 buffers, 278 cells resized, 209 of them to another Vt), 205 hold buffers
   * - detailed routing
     - 91.4
     - 0 violations after 8 passes (24,442, 3,315, 2,421, 92, 7, 1, 1, 0), 519,495 um of wire, 921,941 vias, 31.1 GB peak
   * - finish and GDS
     - 10.6
     - ``6_final.odb``, ``6_final.gds``; the flow's final report reads setup +25.19 ps at SS

.. code-block:: text

   clock: 225 clock network cells swapped to LVT
   clock: 4 of 9 registers of clknet_3_5__leaf_u_seq/s2_clk, up to 88.9 um from its driver, moved to clock_split_buf_0 at (156.7, 110.9)
   clock: 4 of 9 registers of clknet_3_5__leaf_u_seq/s2_clk, up to 59.4 um from its driver, moved to clock_split_buf_1 at (16.5, 112.7)
   clock: 4 of 9 registers of clknet_3_5__leaf_u_seq/s3_clk, up to 84.9 um from its driver, moved to clock_split_buf_2 at (156.7, 110.8)
   clock: 4 of 9 registers of clknet_3_5__leaf_u_seq/s3_clk, up to 60.0 um from its driver, moved to clock_split_buf_3 at (18.3, 112.7)
   clock: axi_clk mean arrival 18.7 ps ahead of core_clk
   [INFO RSZ-0032] Inserted 1862 hold buffers.
       final |  ... |   40.148 | ... |      0 | u_store/read_data\[172\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 205 hold buffers.

Where r10's split put the far registers of both sides on one twin whose net
spanned 146 um, each side now has its own twin.

Hold buffers
------------

``make report-hold`` on the tree step's database counts 2,035 hold buffers
(148.4 um2), against 1,942 (141.6 um2) in r10 and 5,573 (406.3 um2) in r09.

.. code-block:: text

   capture        launch       leaf       buffers  area um2
   data input     logic        none           475      34.6
   macro input    logic        none            15       1.1
   other cell     logic        none            86       6.3
   other cell     input port   none           564      41.1
   scan input     logic        none             1       0.1
   scan input     register     different      429      31.3
   scan input     register     same           156      11.4
   several kinds  logic        none             4       0.3
   several kinds  register     different       21       1.5
   several kinds  register     none           284      20.7
   hold buffers: 2035, 148.4 um2

ECO round
---------

Sign-off's extraction of ``6_final`` gave the round's timer setup +25.2 ps
and hold +4.7 ps before any change, so the 40 ps margin at global routing
kept 25 ps where r10 kept 1.5.

.. code-block:: text

   eco: before the round
   worst slack max 25.2
   worst slack min 4.7
   eco: buffer added at input scan_mode
   eco: 2 clock leaves split, 0 leaf drivers upsized
   eco: 17 new or resized cells
   eco: 33 nets rerouted
   [ERROR DRT-1231] Pin u_decoder/element\[1\]\[33\]$_DFFE_PP_/SI does not have access point
   eco: u_decoder/element\[1\]\[33\]$_DFFE_PP_/SI had no access point, 5 nets of u_decoder/element\[1\]\[33\]$_DFFE_PP_ rerouted

The router stopped once with DRT-1231, on an unchanged register again, after
its first pass (about 35 minutes at 8 threads). The round cleared the
register's five nets and routed again. That second routing did not converge:
from its first pass on it held 180 violations, through every later pass,
and the round then wrote the database anyway, because nothing in it counted
what the router left. ``make release`` was stopped in its finish step, before
sign-off.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 542.
   [INFO DRT-0199]   Number of violations = 180.
   ...
   [INFO DRT-0198] Complete detail routing.
   eco: 0 nets break the antenna rules after routing

Of the 180 violations (137 metal spacing, 28 shorts, 12 end-of-line
keep-out, 3 others), 143 name a clock net and 125 a supply net, and they are
spread over the whole block rather than around the new cells. The clock nets
named most are ``clknet_1_1_0_u_seq/s3_clk`` (14), the ``u_seq`` gated branch
that spans the block, and ``clknet_5_17_0_core_clk_regs`` (13), a
``core_clk`` branch: the round rebuilt both because each feeds a new twin
buffer. The others are the gated ``host_clk`` and ``write_clk`` nets of
``u_store``, which the rebuilt nets cross.
The round had split two leaves that the tree step had left:

.. code-block:: text

   clock: 2 of 5 registers of clknet_6_35__leaf_core_clk_regs, up to 91.3 um from its driver, moved to clock_split_buf_4 at (158.8, 30.8)
   clock: 2 of 5 registers of clknet_6_35__leaf_core_clk_regs, up to 43.5 um from its driver, moved to clock_split_buf_5 at (201.4, 40.6)
   clock: 10 of 11 registers of clknet_3_4__leaf_u_seq/s3_clk, up to 74.2 um from its driver, moved to clock_split_buf_6 at (143.8, 106.8)

A second round (commit 6fc583d) took every rebuilt net off any non-default
rule and counted the router's violations, so that the round stops when any
are left. It found no rebuilt net under a non-default rule (``eco: 0 rebuilt
nets taken off the non-default rule``), so the rule was not the cause, and
the round was stopped before its router ran, since at a fixed thread count it
would have repeated the first. The count itself was tried on the first
round's report, where it reads 180, and on the flow's routed database, 0.

Commit 69c025f takes the leaf split out of the round: far registers are to
be split off in the tree step, before routing, where the tree step's
threshold (85 ps at SS on placement estimates) did not catch these two
leaves.

The round in that form was then tried on this run's ``6_final`` and
sign-off's parasitics, through the flow's make in a work folder of its own,
at 8 threads. It changed one cell (the ``scan_mode`` port buffer) and
rebuilt two nets, and its router still reported 98 violations by 30% of its
first pass, as many at 50%, with 31 GB in use. It was stopped there to free
memory for a CI run. So the split is not the whole cause: the router's pass
over the routed block raises violations of its own, most of them against
the supply nets in the first round, on nets that the round did not touch.
Why the router does not keep the flow's clean routing is not known. It read
804,843 route guides, which cover every net of the block and not only the
rebuilt ones, and its first pass used as much memory as the flow's full
routing; that is where the next look goes.

Sign-off of the routed database
-------------------------------

With the round open, ``make signoff`` at commit 55bb73a judged ``6_final`` as a
whole, in 44 minutes at 8 jobs, with ``--record``. Its verdict was SIGNOFF
OPEN with 27 checks passed: clock pin slew is the one open item. RTL match,
setup and hold in both modes at every corner, slew and capacitance, DRC,
LVS, IR drop, power, bench, gate simulation, mutants and coverage passed.

.. list-table:: Worst slack of each mode and corner, ns
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - +0.0252
     - +0.0275
     - +0.1997
     - +0.0188
     - +0.2657
     - +0.0047
   * - shift
     - +5.3908
     - +0.0275
     - +5.5640
     - +0.0188
     - +5.6557
     - +0.0047

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 321 s
   PASS  slack        36 of 36 items passed, 330 s
   OPEN  clocks       14 of 16 items passed, 1247 s
         fail slew/func/TT: 74.942 ps (at most 60), u_seq/tone_number[6]$_DFF_P_/CLK; 14 of 7733 pins over
         fail slew/shift/TT: 74.942 ps (at most 60), u_seq/tone_number[6]$_DFF_P_/CLK; 14 of 7733 pins over
   PASS  rtl          7 of 7 items passed, 2155 s
   PASS  drc          3 of 3 items passed, 2246 s
   PASS  mutants      2 of 2 items passed, 2583 s
   SIGNOFF OPEN txbf (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS runs from ``u_axi/req_addr[1]`` into
``u_regs/ru_read[1]`` with 25.2 ps to spare, the path class that held r10's
1.5 ps: the 40 ps margin at global routing lost 14.9 ps to sign-off. The
worst hold slack is 4.7 ps at FF.

The gate enable slew that r10 missed (370.7 ps) is gone: the electrical
check passes at every corner, so the 20% slew margin of repair took that
net. Clock pin slew fell from 93.2 ps at 28 pins to 74.9 ps at 14 pins: the
group split served the two ``u_seq`` leaves that it split, and the misses
are now on leaves that the tree step did not split at all (below 85 ps at
SS on placement estimates): ten ``u_seq/tone_number`` registers, one
``u_decoder/dec_wdata`` register and three ``u_mapper`` registers at 60.1 to
60.9 ps. These were the leaves that the ECO round split.

Figures of the run: power 59.7 mW on the workload at TT (macros 36.0, clock
network 7.8, leakage 1.1 mW; activity without cell delays and macro power
from Liberty, so an estimate), static IR drop 0.90% (6.27 mV) on ``VDD`` and
0.76% (5.33 mV) on ``VSS`` (estimate), DRC 0 beyond the 37,822 markers of
the rules that stock blocks also break, LVS clean, router violations 0,
mutants 27 of 30 and 18 of 20 in control logic, coverage 99.9% of lines and
98.6% of branches, 87,680 placed cells in 11,781 um2, utilization 55.4%,
519,495 um of wire and 921,941 vias.

The project's own checks passed on the same database:

.. code-block:: text

   PASS xreset: no unknown control output in 1165 sampled core cycles over 3 reset orders
   PASS scan_shift: 8 chains, 7733 of 7733 scan flops, longest 1082, 1162 shift cycles with no X
   clock_tree slow: core_clk 7580 registers, insertion delay mean 365.2 ps (316.0 to 408.9), skew 92.9 ps
   clock_tree slow: axi_clk 161 registers, insertion delay mean 369.8 ps (367.0 to 378.2), skew 11.2 ps
   PASS clock_tree slow: trees 4.6 ps apart (limit 30 ps)
   clock_tree fast: core_clk 7580 registers, insertion delay mean 223.5 ps (189.3 to 257.1), skew 67.8 ps
   PASS clock_tree fast: trees -7.6 ps apart (limit 30 ps)
   PASS vt_share: SLVT 0.8% of 87680 cells (cap 25%), flip-flops and 1858 clock buffers LVT
   PASS bench_figures: tone rate 265.7 Mtones/s, latency 13 cycles, report load 8.462 us at L = 4, written to runs/bench_figures.csv
   PASS utilization: 55.4% of a 41849 um2 core (cells 11958, macros 11236 um2; 56% within 1.5 points)

Skew of ``core_clk`` is 92.9 ps at SS and 67.8 ps at FF (r10: 100.4 and
71.9), against the 60 ps aim of the specification; this run changed nothing
in the balancing, so the causes recorded for r10 stand.

Hand-off views
--------------

With no release database, the views of ``6_final`` were built by ``make
views-parasitics`` and ``make views-files`` with ``VIEWS_DATABASE=6_final``
(the steps of ``make views-final``, which was added afterwards), at commit
72e8de2, and all read back:

.. code-block:: text

   PASS views_model_check: setup and hold of the model within 0.7 ps of flat timing at every port (ss, tt, ff), see build/views/txbf_model_check.rst
   PASS views: 427 signal pins and 2 supply pins agree with the database (LEF and GDS in KLayout, LEF in OpenROAD, netlist, txbf_ss.lib, txbf_tt.lib, txbf_ff.lib, txbf_func.sdc, txbf_shift.sdc)

The first try failed in the scan description: ``views_scan`` followed the
scan enable back from each flop through at most 64 cells, and in this run
202 flops sit 65 buffers deep behind ``scan_en``. Commit 72e8de2 lets the
walk run to the port or to a net seen before. The depth itself is a weakness
of this netlist: repair buffers the 7,733-load scan enable net as a chain of
up to 65 stages (timed, shift setup +5.39 ns at SS), where a balanced tree
would need a handful.

.. list-table:: Views of r11's ``6_final``
   :header-rows: 1

   * - View
     - Size
   * - ``txbf.gds``
     - 126.1 MB
   * - ``txbf.lef``
     - 71.7 kB
   * - ``txbf.v``
     - 14.1 MB
   * - ``txbf_ss.spef``, ``txbf_tt.spef``, ``txbf_ff.spef``
     - 142.5 MB each
   * - ``txbf_ss.lib``, ``txbf_tt.lib``, ``txbf_ff.lib``
     - 332.7, 332.3 and 332.0 kB
   * - ``txbf_func.sdc``, ``txbf_shift.sdc``
     - 186.2 and 183.4 kB
   * - ``txbf_scan.rst``, ``txbf_scan_order.tsv``
     - 2.7 and 363.0 kB

The Liberty models' setup and hold agree with flat timing within 0.7 ps on
every input; their clock-to-output arcs come out up to 42.5 ps below flat
timing at SS (``chain_data[5]``), 29.1 ps at TT, because the model leaves out
the wire from the port buffer to the pin.

A stopped start
---------------

A third start of ``make release`` passed ``NUM_CORES=4`` on make's command
line, so that it could run beside sign-off. The thread count is part of each
stage's command line and so of its stamp, and the start rebuilt synthesis and
the floorplan at 4 threads before it was stopped in global placement; the
stages after placement and the routed database were not touched. ``make
place`` at 8 threads then wrote the stamps back. The ECO round without the
leaf split was started instead by the flow's own make in a separate work
folder, on this run's ``6_final`` and sign-off's parasitics.

What this run decided
---------------------

* Setup, hold and slew are closed on the flow's routed database: the
  40 ps setup margin kept 25.2 ps at SS, and the slew margin took the gate
  enable net.
* Clock pin slew is open at 74.9 ps at TT, on leaves that the tree step's
  threshold did not catch. The split belongs in the tree step with a lower
  threshold, where it costs no rerouting.
* The ECO round has still not produced a release database: its router
  raises violations on a routed block even when the round rebuilds two nets.
  Release 1.0 is built from ``6_final``.
