===========================================
r14 Leaf balance of the core_clk tree
===========================================

``make release`` at commit 96f3d17 as a whole, 8 threads a stage:
synthesis was kept from r13 (its inputs were unchanged), and the floorplan,
placement and every later stage ran again because ``flow/config.mk`` took
the new setting. The RTL, the outline and every other setting are those of
r13.

Change
------

r13's routed tree spread by 93.9 ps at SS and 65.1 ps at FF over the
7,580 ``core_clk`` registers, against the specification's aim of 60 ps
(section Clock trees). Its listing of the leaves (runs/r13) showed the gated
groups about 40 ps ahead of the free tree and the free tree itself spread
over about 50 ps. The tree step now balances the leaves once the far leaves
are split (``txbf_balance_leaves`` in ``flow/clock_network.tcl``): each
leaf whose registers arrive on average more than ``TXBF_CLOCK_WINDOW``
(40 ps) ahead of the late end of the tree (99.9% of the registers, placement
estimates at SS) gets one more buffer stage, a twin of its driver, placed
at the driver, with the leaf's registers and the tree builder's dummy loads
moved behind it; buffers of the tree on the same net stay where they are.
The arrivals are read again after each round, for up to four rounds. The
``axi_clk`` tree is then delayed again to the new ``core_clk`` mean, and
the constraints are read again so that the port budgets follow the new
mean.

Three mistakes of the first tries were found on the tree step's log before
this run and are fixed in the commit: leaves were looked up by a name in
which the database escapes the hierarchy separator, so most were not found;
leaves with the tree builder's dummy inverters were skipped; and leaves
that also feed tree buffers were skipped. With those, round 0 delayed 260
leaves, round 1 97 more, and round 2 none:

.. code-block:: text

   clock: core_clk balance round 0, registers from 379.4 to 462.5 ps (0.1% to 99.9%), 260 leaves under 422.5 ps delayed
   clock: core_clk balance round 1, registers from 403.7 to 462.5 ps (0.1% to 99.9%), 97 leaves under 422.5 ps delayed
   clock: core_clk balance round 2, registers from 422.8 to 462.5 ps (0.1% to 99.9%), 0 leaves under 422.5 ps delayed
   clock: 357 leaf delay buffers
   clock: axi_clk mean arrival 28.9 ps ahead of core_clk

Judged at the tree step and at global routing
---------------------------------------------

The change was first run from r13's placement to global routing in a work
folder of its own, at 4 threads, beside r13's sign-off; the tree step and
global routing of this run then gave the same figures.

.. list-table::
   :header-rows: 1

   * - Figure (tree step database, placement estimates)
     - r13
     - r14
   * - ``core_clk`` skew at SS, ``make check-clock-tree``
     - 96.6 ps (355.2 to 451.8)
     - 55.9 ps (396.0 to 451.9)
   * - ``core_clk`` skew at FF
     - 70.2 ps
     - 46.9 ps
   * - ``axi_clk`` mean less ``core_clk`` mean at SS
     - -13.8 ps
     - -23.4 ps (limit 30)
   * - setup after the tree step's repair
     - +40.10 ps
     - +40.15 ps
   * - hold buffers after the tree (cells named ``hold*``)
     - 1,987 (144.9 um2)
     - 1,845 (134.5 um2)
   * - setup after global routing's repair
     - +40.02 ps, 49 buffers, 290 resized
     - +40.13 ps, 33 buffers, 343 resized
   * - hold buffers added after global routing
     - 205
     - 138
   * - global routing overflow
     - 0
     - 0

``make report-hold`` on the tree step's database:

.. code-block:: text

   capture        launch       leaf       buffers  area um2
   data input     logic        none           459      33.5
   macro input    logic        none            15       1.1
   other cell     logic        none            86       6.3
   other cell     input port   none           441      32.1
   scan input     logic        none             1       0.1
   scan input     register     different      432      31.5
   scan input     register     same           113       8.2
   several kinds  logic        none             3       0.2
   several kinds  register     different       42       3.1
   several kinds  register     none           253      18.4
   hold buffers: 1845, 134.5 um2

The resizer's own line after the tree reads ``Inserted 4437 hold buffers``
in this run and ``Inserted 1838 hold buffers`` in r13, while the databases
hold 1,845 and 1,987 cells named ``hold*``; the counts above are those of
the databases. Why the resizer's count differs from them was not looked
into.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - synthesis
     - kept
     - as r13: 82,776 cells, 7,733 flip-flops
   * - floorplan
     - 88
     - as r13
   * - placement
     - 241
     - as r13
   * - clock trees and repair
     - 668
     - as r13, and 357 leaf delay buffers; 30 setup buffers; setup +40.15 ps on estimates
   * - global and detailed routing
     - 2,545
     - no overflow; setup +40.13 ps on estimates, 33 buffers, 138 hold buffers; detailed routing 34.1 minutes at 31.2 GB peak, 8 passes (17,686, 3,030, 2,184, 75, 8, 7, 7, 0 violations), 518,953 um of wire, 921,507 vias
   * - finish and GDS
     - 251
     - ``6_final``
   * - ECO stage
     - 465
     - setup +16.1 ps and hold +6.0 ps on sign-off's parasitics, over the margins of 5 and 3 ps: 0 cells changed, routing kept

Sign-off of the release database
--------------------------------

``make release`` judged the release database as a whole in about 18 minutes
and wrote its figures to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS txbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Worst slack of each mode and corner, ns (typical-only SRAM view: estimates on macro paths)
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func, r14
     - +0.0161
     - +0.0219
     - +0.2090
     - +0.0151
     - +0.2712
     - +0.0060
   * - func, r13
     - +0.0297
     - +0.0288
     - +0.2000
     - +0.0191
     - +0.2658
     - +0.0073
   * - shift, r14
     - +5.3875
     - +0.0219
     - +5.5609
     - +0.0151
     - +5.6508
     - +0.0060

The worst setup path at SS runs from ``u_axi/req_addr[6]`` to
``u_regs/ru_read[9]``, the same pair of registers as r13's worst
(``req_addr[1]`` to ``ru_read[1]``), and lost 13.6 ps against r13; where the
loss sits in its clock arrivals was not looked into. The worst hold at FF
is a scan link, ``u_store/g_channel[2].host_word[7]`` to the scan input of
``u_seq/base_table[70][8]``.

* Register clock pin slew at TT 48.9 ps at
  ``u_store/g_channel[1].held_write_data[75]`` (r13 54.6), 0 of 7,733 pins
  over 60 ps; port register skew at SS 11.5 ps on ``core_clk`` (r13 22.0,
  limit 47.05) and 8.0 ps on ``axi_clk``. Sign-off's ``clock_skew`` figure
  is 52.2 ps (r13 83.9).
* Slew and capacitance: 0 pins over; worst slew 270.4 ps at SS.
* IR drop 0.895% (6.27 mV) on ``VDD`` and 0.792% (5.55 mV) on ``VSS``,
  estimates.
* Power 60.24 mW at TT on the workload bench (r13 59.75): clock network
  8.32 mW (r13 7.78), macros 35.97, leakage 1.10; an estimate.
* DRC 0 (37,595 stock markers), LVS clean, router 0.
* 87,422 placed cells, 11,805.1 um2 of cells, 55.5% utilization.
* Mutants 27 of 30 (90%), control 20 of 20 (3 set aside); coverage 99.9% of
  lines, 98.6% of branches; bench in gate simulation 265.7 Mtones/s,
  latency 13, report load 8.462 us.

Own checks on the same database
-------------------------------

.. code-block:: text

   PASS xreset: no unknown control output in 1165 sampled core cycles over 3 reset orders
   PASS scan_shift: 8 chains, 7733 of 7733 scan flops, longest 1082, 1162 shift cycles with no X
   clock_tree slow: core_clk 7580 registers, insertion delay mean 372.9 ps (344.7 to 407.5), skew 62.8 ps
   clock_tree slow: axi_clk 161 registers, insertion delay mean 369.9 ps (366.9 to 377.9), skew 11.0 ps
   PASS clock_tree slow: trees -3.0 ps apart (limit 30 ps)
   clock_tree fast: core_clk 7580 registers, insertion delay mean 227.9 ps (210.4 to 253.1), skew 42.7 ps
   clock_tree fast: axi_clk 161 registers, insertion delay mean 215.8 ps (213.2 to 221.3), skew 8.0 ps
   PASS clock_tree fast: trees -12.1 ps apart (limit 30 ps)
   PASS vt_share: SLVT 0.9% of 87422 cells (cap 25%), flip-flops and 2223 clock buffers LVT
   PASS bench_figures: tone rate 265.7 Mtones/s, latency 13 cycles, report load 8.462 us at L = 4, written to runs/bench_figures.csv
   PASS utilization: 55.5% of a 41849 um2 core (cells 11982, macros 11236 um2; 56% within 1.5 points)
   FLOORPLAN CHECK PASS (0 failed)

Skew of ``core_clk`` fell from 93.9 to 62.8 ps at SS and from 65.1 to
42.7 ps at FF, 2.8 ps over the aim at SS. The clock tree check counts the
eight macro clock pins among its 7,580 registers. A listing of the same
database with sign-off's SS parasitics (midway between early and late
arrival, as the check takes it) puts the earliest register at 344.7 ps
(``u_store/g_channel[2].held_write_data[75]``), the latest flip-flop at
396.9 ps (``u_decoder/dec_wdata[233]``), and the four macro clock pins of
store slices 0 and 1 at 401.3 to 407.5 ps. The flip-flops alone therefore
spread 52.2 ps, which is also sign-off's ``clock_skew`` figure, and meet
the aim; the macros miss it by 2.8 ps. The leaf balance reads only
flip-flops, and the macro clock buffers, each a twin of the nearest leaf
driver that drives one 25 fF clock pin, stay as the tree step built them.

On the routed database the earliest leaves are two that the balance
delayed twice (``clock_delay_net_191`` and ``_192``, 369.6 and 372.7 ps of
late arrival), so the routed delay of a balance stage came out below its
estimate. The estimate of the whole tree read 55.9 ps, 6.9 ps under the
routed figure.

What this run decided
---------------------

The leaf balance stays in the flow: it brings the flip-flops within the
aim, takes 142 hold buffers out after the tree and 67 after global
routing, and costs 357 buffers, 0.54 mW of clock power and 13.6 ps of the
setup margin at SS. The release database of this run is release 1.1.
Skew stays in ``signoff/pending`` as an own row with the figure above. The
next step is to count the macro clock pins in the balance and to take the
macro clock buffers one stage earlier or a size larger, which the data here
supports but no run has tried.

Hand-off views of release 1.1
-----------------------------

``make views`` at commit 56b264a, after ``make release`` and with every
stage kept (its stamps matched), built the views of the release database
into ``build/views/`` and read them back:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 227 s
   PASS views_model_check: setup and hold of the model within 1.0 ps of flat timing at every port (ss, tt, ff), see build/views/txbf_model_check.rst
   PASS views: 427 signal pins and 2 supply pins agree with the database (LEF and GDS in KLayout, LEF in OpenROAD, netlist, txbf_ss.lib, txbf_tt.lib, txbf_ff.lib, txbf_func.sdc, txbf_shift.sdc)

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Bytes
   * - GDS
     - ``txbf.gds``
     - 125,969,734
   * - abstract
     - ``txbf.lef``
     - 71,722
   * - netlist with scan chains
     - ``txbf.v``
     - 14,016,626
   * - scan description and shift order
     - ``txbf_scan.rst``, ``txbf_scan_order.tsv``
     - 2,744 and 362,995
   * - Liberty at SS, TT and FF
     - ``txbf_ss.lib``, ``txbf_tt.lib``, ``txbf_ff.lib``
     - 332,682, 332,263 and 332,057
   * - SPEF at SS, TT and FF (one set of extraction rules, so the three are equal)
     - ``txbf_ss.spef``, ``txbf_tt.spef``, ``txbf_ff.spef``
     - 142,290,200 each
   * - SDC for integration
     - ``txbf_func.sdc``, ``txbf_shift.sdc``
     - 184,962 and 185,202
   * - pin map
     - ``txbf_pins.rst``, ``txbf_pins.tsv``
     - 2,601 and 26,264
   * - clock crossing slack
     - ``txbf_clock_crossing.tsv``
     - 401
   * - model against flat timing
     - ``txbf_model_check.rst``
     - 6,459

Each Liberty model was written in a session of its own, with only its
corner's libraries loaded. The fast model's clock-to-output at
``chain_data[0]`` reads 299.1 ps against the slow model's 499.2 ps in the
same check, so it carries the fast delays:

.. code-block:: text

   Model less flat timing without derates, over every port path:
   SS     setup           254   -0.8 (s_axi_awaddr[14]) +0.4 (fb_data[59])
   SS     hold            254   -0.1 (fb_data[41])      +0.1 (s_axi_wdata[5])
   SS     clock to output 164   -45.4 (chain_data[5])   -1.0 (s_axi_rdata[27])
   TT     clock to output 164   -31.3 (chain_data[5])   -0.8 (scan_out[0])
   FF     setup           254   -0.1 (s_axi_awaddr[12]) +1.0 (s_axi_wdata[9])
   FF     hold            254   -0.1 (s_axi_araddr[3])  +0.1 (tone_data[33])
   FF     clock to output 164   -24.0 (chain_data[5])   -0.6 (s_axi_rdata[0])

Slack between the clocks, from the views' ``txbf_clock_crossing.tsv``, in ps:

.. code-block:: text

   corner  check  from      to        slack
   ss      setup  axi_clk   core_clk   16.1
   ss      hold   core_clk  axi_clk    68.9
   ff      hold   core_clk  axi_clk    35.9
   ff      hold   axi_clk   core_clk   24.1

The views of r13's release database were built the same way beforehand
(``make views-parasitics`` and ``make views-files`` with that database
named on the command line, into folders of their own) and also read back in
full; the model check there gave 46.7 ps at ``chain_data[3]`` at SS.

Release run
-----------

``signoff run signoff/txbf.toml --release -j 6 --out build/signoff_release``
judged the same release database against the release bars, beside
``make views``, in about 32 minutes, started at commit 56b264a while the
pending row and the records of this run were still being written:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS txbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
