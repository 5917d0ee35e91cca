=====================================================================
r15 Release 1.2: port buffers, scan enable tree, macro clock pins
=====================================================================

``make signoff`` at commit 51e44ce as a whole, from an empty build folder,
8 threads a stage. The RTL, the outline and the settings of r14 stay; the
flow gains four changes, and ``make signoff`` now builds through the ECO
stage and judges the release database.

Changes
-------

* Port buffers at their pins (``flow/port_cells.tcl``, before repair). The
  flow inserts the port buffers before global placement, which pulled them
  next to the logic: r14's ``chain_data`` buffers stood up to 80.2 um from
  the east edge, with 39.9 ps of unbuffered wire to the pin on estimates and
  the Liberty model's clock-to-output 45.4 ps fast at SS. Each buffer alone
  on a port net now goes beside its pin. Port registers stay where placement
  put them (specification, section Logic band).
* Scan enable tree (``flow/scan_enable.tcl``, before repair). Repair had
  buffered ``scan_en``'s 7,762 pins as a chain. The buffers of placement are
  removed and the pins are cut by recursive bisection into 324 groups under
  ``BUFx4``, 27 under ``BUFx8`` and 4 under ``BUFx12``, driven by the port
  buffer as ``BUFx16f``.
* Macro clock pins in the window. After the leaf balance, every macro clock
  buffer whose pin arrives less than 15 ps ahead of the flip-flops' late end
  is sized up, at most to ``BUFx16f``.
* ``axi_clk`` balanced against the 1,398 ``core_clk`` flip-flops that
  exchange data with it, in place of the mean of the whole tree.

Worst setup path of r14
-----------------------

r14's worst setup path at SS, from ``u_axi/req_addr[6]`` to
``u_regs/ru_read[9]``, read on r14's routed database with sign-off's SS
SPEF:

.. code-block:: text

   25.56  233.42 ^ axi_clk_delay_buf10756/Y (BUFx4_ASAP7_75t_L)
   37.01  270.43 ^ axi_clk_delay_buf10755/Y (BUFx4_ASAP7_75t_L)
   44.94  315.37 ^ clkbuf_0_axi_clk/Y (BUFx8_ASAP7_75t_L)
   ...
    2.99  392.70 ^ u_axi/req_addr[6]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   ...
   30.25 1286.27 ^ clkbuf_leaf_415_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
    0.61 1286.88 ^ u_regs/ru_read[9]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
          16.10   slack (MET)

The launch clock passes the ten ``axi_clk`` delay buffers at the root; the
capture register hangs on ``clkbuf_leaf_415`` with no balance stage. On the
tree step's estimates the ``ru_read`` registers arrive at 425.7 to 430.0 ps,
just above the balance floor of 422.5 ps, while the leaf balance raised the
``core_clk`` mean to 440.3 ps and the ``axi_clk`` tree followed the mean
(413.5 ps). The loss against r13 is therefore the later launch: the ``axi_clk``
tree moved with the whole tree's mean while the flip-flops that capture
from it did not. The flip-flops that exchange data with ``axi_clk`` average
435.4 ps on the same estimates, so balancing against them starts the
``axi_clk`` tree about 5 ps earlier. The path still carries the full 5% OCV
on both trees, because the two clocks share no clock path.

Judged at the tree step and at global routing
---------------------------------------------

The changes were run from r14's placement through the tree step and global
routing in a work folder of its own, at 6 threads, while r14 was rebuilt
beside it; r15's tree step then printed the same figures at 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure (estimates at SS)
     - r14
     - change
   * - longest output boundary wire, last cell to pin
     - 80.2 um, 39.9 ps (``chain_data[1]``)
     - 4.2 um, 1.7 ps (``chain_data[26]``)
   * - longest input boundary wire, pin to first cell
     - 17.7 um, 7.0 ps (hold buffer at ``s_axi_wdata[16]``)
     - 10.4 um, 4.9 ps (hold buffer at ``tone_data[0]``)
   * - ``scan_en`` buffers in series (``make check-fanout``)
     - 2 to 57
     - 5 to 6
   * - ``scan_en`` arrival spread
     - 3,977.5 ps
     - 207.0 ps
   * - macro clock pins of store slices 0 and 1, against the flip-flops' late end
     - +8.7 to +17.7 ps after it
     - +3.6 to +5.2 ps after it, one 5.6 ps ahead
   * - ``axi_clk`` mean ahead of its target
     - 26.8 ps (whole ``core_clk`` tree)
     - 23.1 ps (crossing flip-flops, 434.8 ps)
   * - setup after the tree step's repair
     - +40.15 ps
     - +39.53 ps
   * - hold buffers after the tree (``make report-hold``, all levels)
     - 4,437
     - 4,436
   * - setup after global routing's repair
     - +40.13 ps
     - +40.01 ps
   * - hold buffers added after global routing
     - 138
     - 154
   * - global routing overflow
     - 0
     - 0

Hold-buffer count
-----------------

The resizer's line after r14's tree reads ``Inserted 4437 hold buffers``,
and that figure is the true one. It names each buffer ``holdN`` inside the
module of the pin that it protects, and ``make report-hold`` matched only
names that begin with ``hold``, so it counted the 1,845 buffers at the top
level and missed the 2,592 inside the units:

.. code-block:: text

   top-level hold 1845, in modules 2592, total 4437; masters BUFx2_ASAP7_75t_R 4437
   modules u_store 1919 u_ingest 108 u_seq 390 u_staging_bank0 8 u_axi 67 u_decoder 3 u_regs 93 ...

The report now matches ``holdN`` at any level and reads 4,437 buffers
(323.5 um2) on r14's tree step database, and 4,575 after global routing.
The figures of 1,845 and 138 given for r14 before were the top-level count
and the resizer's line after global routing. The comparison above uses the
corrected count for both runs.

Timing models
-------------

The clock-to-output tables of the Liberty models are now written from flat
timing at each load of the tables (doc/integration.rst, section Timing at the
ports). The step was tried on release 1.1's release database, rebuilt at
commit e462253 in a folder of its own (``make eco`` from an empty build
folder, 78 minutes; its ECO stage changed no cell, as in r14), with that
rebuild's sign-off SPEF, running only ``flow/views.tcl`` for each corner and
the model check. The models that the old script wrote from it are byte-equal
to release 1.1's. Model less flat timing, worst clock to output, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Release 1.1 models, old check
     - Release 1.1 models, new check
     - New models, new check
   * - SS
     - -45.4 (``chain_data[5]``)
     - -7.6 (``chain_data[21]``)
     - -0.1 to +0.1
   * - TT
     - -31.3 (``chain_data[5]``)
     - -9.1 (``chain_data[21]``)
     - -0.2 to +0.1
   * - FF
     - -24.0 (``chain_data[5]``)
     - -10.9 (``chain_data[21]``)
     - -0.1 to +0.1

The old check read the tables at 10 fF, where a timing tool reads them at
10 fF plus the capacitance that the output pin declares (the boundary net, up
to 15.9 fF), so most of the 45.4 ps came from the check itself. The new check
reads them as the tool does and holds clock to output to 2 ps like setup and
hold; ``make views-model-bad`` shows it failing on a model whose
``chain_valid`` arc is 10 ps short. Setup and hold stay within 1.0 ps. Each
``views.tcl`` session takes about 3.7 minutes in place of 1.2, most of it in
seven more reads of the SPEF. The arcs still carry the latest arrival only, as
``write_timing_model`` makes them, so an SoC that checks hold at the block's
outputs from these models sees the late clock-to-output figure.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - synthesis
     - 182
     - 82,776 cells, 7,733 flip-flops, as r14
   * - floorplan
     - 89
     - as r14
   * - placement
     - 238
     - as r14
   * - clock trees and repair
     - 603
     - 420 port buffers at their pins; ``scan_en`` tree 324, 27 and 4 buffers; 353 leaf delay buffers; 14 macro clock buffer resizes; setup +39.53 ps on estimates; 4,436 hold buffers
   * - global and detailed routing
     - 2,726
     - no overflow; setup +40.01 ps on estimates, 154 hold buffers; detailed routing 38.6 minutes at 31.8 GB peak, 8 passes (17,281, 3,102, 2,190, 62, 3, 2, 2, 0 violations), 519,825 um of wire, 920,151 vias
   * - finish and GDS
     - 269
     - ``6_final``
   * - ECO stage
     - 480
     - setup +10.0 ps and hold +5.6 ps on sign-off's parasitics, over the margins of 5 and 3 ps: 0 cells changed, routing kept
   * - sign-off and own checks
     - about 1,260
     - below

``make signoff`` took 100.8 minutes from the empty build folder, with a peak of
31.8 GB (detailed routing).

Sign-off of the release database
--------------------------------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1153 s
   PASS  goals        5 of 5 items passed, 0 s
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
   * - func, r15
     - +0.0100
     - +0.0227
     - +0.2117
     - +0.0151
     - +0.2733
     - +0.0056
   * - func, r14
     - +0.0161
     - +0.0219
     - +0.2090
     - +0.0151
     - +0.2712
     - +0.0060
   * - shift, r15
     - +5.3870
     - +0.0227
     - +5.5592
     - +0.0151
     - +5.6503
     - +0.0056

* Worst setup at SS: ``u_axi/req_addr[6]`` to ``u_regs/ru_read[9]``, as in
  r14. Worst hold at FF: ``u_ingest/record_group[0]`` to
  ``u_staging_bank0/u_macro/addr_in[0]``, a macro input.
* Sign-off's ``clock_skew`` figure 48.2 ps (r14 52.2), port register skew
  10.7 ps, register clock pin slew 48.0 ps at TT.
* IR drop 0.855% (5.98 mV) on ``VDD`` and 0.818% (5.73 mV) on ``VSS``,
  estimates. Power 60.34 mW at TT on the workload bench (macros 35.97, clock
  8.40, leakage 1.10 mW), an estimate.
* DRC 0 (37,600 stock markers), LVS clean, router 0. 87,171 placed cells,
  11,748 um2 of cells. Mutants 27 of 30, control 20 of 20 (3 set aside), the
  same three survivors; coverage 99.9% of lines and 98.6% of branches; bench
  and gate simulation 265.7 Mtones/s, latency 13 cycles, report load
  8.462 us.

Own checks on the same database
-------------------------------

.. code-block:: text

   PASS xreset: no unknown control output in 1165 sampled core cycles over 3 reset orders
   PASS scan_shift: 8 chains, 7733 of 7733 scan flops, longest 1082, 1162 shift cycles with no X
   clock_tree slow: core_clk 7580 registers, insertion delay mean 367.0 ps (342.6 to 394.0), skew 51.4 ps
   clock_tree slow: axi_clk 161 registers, insertion delay mean 372.0 ps (368.4 to 382.0), skew 13.6 ps
   PASS clock_tree slow: trees 5.0 ps apart (limit 30 ps)
   clock_tree fast: core_clk 7580 registers, insertion delay mean 223.7 ps (204.6 to 245.7), skew 41.1 ps
   PASS clock_tree fast: trees -6.3 ps apart (limit 30 ps)
   PASS vt_share: SLVT 0.9% of 87171 cells (cap 25%), flip-flops and 2229 clock buffers LVT
   PASS bench_figures: tone rate 265.7 Mtones/s, latency 13 cycles, report load 8.462 us at L = 4
   PASS utilization: 55.3% of a 41849 um2 core (cells 11925, macros 11236 um2; 56% within 1.5 points)
   FLOORPLAN CHECK PASS (0 failed)
   fanout: scan_en                      SIGNAL   7762 pins, 5 to 6 buffers in series
   PASS fanout_depth: scan_en reaches 7762 pins through up to 6 buffers in series (limit 8)
   fanout: core_clk                     CLOCK    4630 pins, 3 to 11 buffers in series
   fanout: scan_en reaches 7762 SE pins from 1072.6 to 1237.8 ps at SS, spread 165.2 ps
   ports: longest output boundary distance at chain_data[26]: output315 (BUFx2_ASAP7_75t_L) 4.2 um from the pin, wire 2.0 ps at SS
   ports: longest output boundary wire delay at chain_data[98]: output394 (BUFx2_ASAP7_75t_L) 3.4 um from the pin, wire 2.3 ps at SS
   ports: longest input boundary distance at tone_data[6]: hold14808 (BUFx2_ASAP7_75t_R) 12.1 um from the pin, wire 4.3 ps at SS
   ports: longest input boundary wire delay at scan_in[0]: scan_in_0_buffer (BUFx12f_ASAP7_75t_SL) 3.8 um from the pin, wire 5.8 ps at SS

The clock tree check counts the eight macro clock pins among its 7,580
registers, so the ``core_clk`` skew with the macros is 51.4 ps at SS and
41.1 ps at FF, against the specification's aim of 60 ps (r14: 62.8 and
42.7), and the flip-flops alone spread 48.2 ps (sign-off's figure). The own
pending row ``clock_skew`` is closed. ``make report-hold`` counts 4,436 hold
buffers after the tree and 4,590 in the release database, 154 of them after
global routing (r14: 4,437 and 4,575).

Boundary wires
--------------

``make report-ports`` on each release database with its sign-off SPEF at SS,
without derates:

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r15
   * - longest output boundary wire, last cell to pin
     - 80.2 um, 39.9 ps on estimates at the tree step (``chain_data[1]``)
     - 4.2 um, 2.0 ps (``chain_data[26]``); largest delay 2.3 ps (``chain_data[98]``)
   * - longest input boundary wire, pin to first cell
     - 17.7 um, 7.0 ps on estimates at the tree step
     - 12.1 um, 4.3 ps (hold buffer at ``tone_data[6]``); largest delay 5.8 ps (``scan_in[0]``, 3.8 um)

Every boundary cell now stands within 12.1 um of its pin. The first cell of
some ``tone_data`` inputs is a hold buffer that the tree step's repair put
between the pin and the port buffer. The ``chain_data`` registers stay up to
73.6 um from the east edge, behind their port buffers.

Worst setup path
----------------

The crossing path lost a further 6.1 ps against r14 although its target
moved. On r15's routed database with sign-off's SS SPEF the launch clock
arrives at 394.2 ps (r14 392.7) and the capture clock, on the early side
with its derate, at 338.9 ps (r14 345.9), now on ``clkbuf_leaf_411``. The
``core_clk`` flip-flops average 391.7 ps there (r14 397.9) and ``axi_clk``
394.8 ps, so the routed ``core_clk`` tree came out about 6 ps earlier than
r14's while the ``axi_clk`` tree, with the same ten delay buffers at its
root, stayed. On estimates the ``axi_clk`` tree stopped 23.1 ps ahead of its
crossing flip-flops; routed it ended 3 ps behind the ``core_clk`` mean, a
shift of about 26 ps where r14's was about 21 ps and the flow assumes 28.
Balancing against the crossing flip-flops is right in kind but moves the
target by only 5 ps, less than the spread of that shift from run to run. The
path meets timing by 10.0 ps; it is listed as open, and the next step is to
take one of the ten ``axi_clk`` delay buffers out on the routed database
(about 23 ps earlier launch) once the hold of ``axi_clk`` to ``core_clk`` at FF
is read on the same database.

What this run decided
---------------------

Release 1.2 is the release database of this run: ``make signoff`` from an
empty build folder at commit 51e44ce gave SIGNOFF PASS and every own check
passed. The macro clock resizing and the leaf balance bring the skew with
the macros within the aim, the scan enable is a tree of five to six buffers
in series, and no port carries a long boundary wire.

Hand-off views of release 1.2
-----------------------------

``make views`` at commit 76230ee, after ``make signoff`` in the same build
folder (every stage kept, its stamps matched), built the views of the release
database and read them back in 1,114 s:

.. code-block:: text

   PASS views_model_check: setup, hold and clock to output of the model within 1.0 ps of flat timing at every port (ss, tt, ff), see build/views/txbf_model_check.rst
   PASS views: 427 signal pins and 2 supply pins agree with the database (LEF and GDS in KLayout, LEF in OpenROAD, netlist, txbf_ss.lib, txbf_tt.lib, txbf_ff.lib, txbf_func.sdc, txbf_shift.sdc)

   Corner Figure          Paths Lowest                  Highest
   SS     setup           254   -0.6 (s_axi_wdata[13])  +0.5 (fb_data[30])
   SS     hold            254   -0.1 (s_axi_awaddr[15]) +0.1 (tone_data[50])
   SS     clock to output 164   -0.1 (fb_ready)         +0.1 (s_axi_bvalid)
   TT     setup           254   -1.0 (s_axi_wdata[3])   +0.2 (scan_in[7])
   TT     hold            254   -0.1 (tone_data[67])    +0.1 (s_axi_awaddr[15])
   TT     clock to output 164   -0.1 (chain_data[8])    +0.1 (chain_data[84])
   FF     setup           254   -0.9 (s_axi_wdata[31])  +0.1 (fb_data[14])
   FF     hold            254   -0.1 (s_axi_wstrb[1])   +0.1 (tone_data[11])
   FF     clock to output 164   -0.1 (chain_data[92])   +0.1 (scan_out[6])

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Bytes
   * - GDS
     - ``txbf.gds``
     - 126,131,468
   * - abstract
     - ``txbf.lef``
     - 71,722
   * - netlist with scan chains
     - ``txbf.v``
     - 14,110,233
   * - scan description and shift order
     - ``txbf_scan.rst``, ``txbf_scan_order.tsv``
     - 2,759 and 362,995
   * - Liberty at SS, TT and FF
     - ``txbf_ss.lib``, ``txbf_tt.lib``, ``txbf_ff.lib``
     - 332,817, 332,440 and 332,172
   * - SPEF at SS, TT and FF (one set of extraction rules, so the three are equal)
     - ``txbf_ss.spef``, ``txbf_tt.spef``, ``txbf_ff.spef``
     - 142,330,981 each
   * - SDC for integration
     - ``txbf_func.sdc``, ``txbf_shift.sdc``
     - 190,120 and 186,062
   * - pin map
     - ``txbf_pins.rst``, ``txbf_pins.tsv``
     - 2,601 and 26,264, the same map as release 1.1
   * - clock crossing slack
     - ``txbf_clock_crossing.tsv``
     - 401
   * - model against flat timing
     - ``txbf_model_check.rst``
     - 6,490

Slack between the clocks, from ``txbf_clock_crossing.tsv``, in ps:

.. code-block:: text

   corner  check  from      to        slack
   ss      setup  core_clk  axi_clk   154.2
   ss      setup  axi_clk   core_clk   10.0
   ss      hold   core_clk  axi_clk    64.5
   ss      hold   axi_clk   core_clk   94.1
   ff      hold   core_clk  axi_clk    29.9
   ff      hold   axi_clk   core_clk   35.7

Taking one ``axi_clk`` delay buffer out (about 23 ps at SS, and about 14 ps at
FF if it scales with the insertion delay) would leave about 33 ps of setup from ``axi_clk`` into
``core_clk`` and about 21 ps of hold the same way at FF, and would widen the
other two figures; it needs a reroute of the two nets at the tree's root and
has not been done.

Release run
-----------

``signoff run signoff/txbf.toml --release -j 3 --out build/signoff_release``
judged the same release database against the release bars at commit
e155b94, whose ``runs/signoff.csv`` holds r15's figures, in 40 minutes
beside a CI run:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS txbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Two earlier starts of the same run were stopped before their verdict, because
the machine ran short of memory beside the ECO trial's detailed routing
(runs/r16); their results were not used.

CI, ``.ci/run`` on a clean clone of commit e155b94 with an empty HOME, passed
14 of 14 steps in 1,222 s, the function checks of ECO 1's configuration
among them (991 s).
