==================================================
r12 Leaf threshold, port buffer, release round
==================================================

Commit 4211020 at 8 threads, from floorplan to GDS (``make final``; synthesis
was unchanged from r11 and kept), then ``make release`` at commit 6ad47ac:
the ECO round on sign-off's parasitics of this run's routed database, and
sign-off of the release database as a whole. The RTL and the outline are
those of the freeze.

Against r11 the run takes two changes of the tree step and one of the ECO
round:

Clock pin slew
  The tree step splits or upsizes every leaf whose register clock pins read
  over 55 ps at SS on placement estimates, where r11 took 85 ps. r11's 14
  pins over 60 ps at TT sat on three leaves that the tree step had read at
  68.7 to 81.2 ps. Read on r11's tree-step database against r11's sign-off,
  the routed TT slew of a register clock pin came to 0.72 of the estimate at
  the median and 1.18 at the most, and no leaf under 55 ps reached more than
  54.0 ps at TT.

Port buffer
  Every input whose net reaches a cell other than a buffer gets a port buffer
  in the tree step. ``buffer_ports`` leaves out inputs under case analysis,
  so ``scan_mode`` reached its loads unbuffered in r11, and that buffer was
  the one cell that the ECO round's trial on r11 changed.

ECO round
  The round keeps the routing when it changes no cell, and rebuilds every
  signal wire on the guides of global routing when it does (below).

The router on a routed block
----------------------------

Before this run, the ECO round's routing steps were run on r11's routed
database with no edit at all: load, remove the fillers, open and close
incremental global routing, then one pass of ``detailed_route`` (6 threads,
in a work folder of its own, beside this run's tree step):

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       Completing 20% with 0 violations.
       Completing 30% with 98 violations.
       Completing 40% with 98 violations.
       Completing 50% with 98 violations.
   [ERROR DRT-1231] Pin u_decoder/element\[1\]\[33\]$_DFFE_PP_/SI does not have access point
       Completing 60% with 134 violations.
       Completing 70% with 134 violations.
   Error: drt_nochange.tcl, 9 DRT-1231

With nothing changed, the router raised 98 violations by 30% of its first
pass, the count that the round's trial with one changed cell read at the
same point, and it stopped on the same unchanged register as the round on
r11 with 17 changed cells. So the violations and the DRT-1231 stops of r08,
r09 and r11 come from the router's pass over a routed block as such, not
from anything that the round changed. The router computes pin access again
from scratch (DRT-0165 ran its full 8 minutes), and the access points it
then chooses need not be those that the existing wires reach; the OpenROAD
issue "DRT: incremental Pin Access with odb callbacks" describes the same
behaviour of its incremental routing. The experiment's script and log stayed
in the scratch folder and are not committed.

So the round now leaves the routing as it stands when it changes no cell,
and otherwise destroys every signal wire and routes the block again on the
guides, as the flow's own detailed routing does (about 91 minutes at
8 threads in r11). That second path has not been run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis
     - kept
     - as r11: 82,776 cells, 7,733 flip-flops
   * - floorplan
     - 3.6
     - as r11
   * - placement and repair
     - 10.7
     - as r11: 890 buffers on 505 nets for 476 fanout and 29 slew violations
   * - clock trees and repair
     - 24.7
     - 8 macro clock buffers, 225 cells swapped to LVT, 9 leaves split into 12 twins and 4 leaf drivers upsized, ``scan_mode`` port buffer, chains stitched again, 25 setup and 1,838 hold buffers
   * - global routing and repair
     - 19.1
     - no overflow; setup repaired to +40.02 ps on estimates (49 buffers, 290 cells resized, 221 of them to another Vt), 205 hold buffers
   * - detailed routing
     - 117.8
     - 0 violations after 7 passes (24,380, 3,742, 2,414, 65, 4, 4, 0), 519,334 um of wire, 923,422 vias, 31.1 GB peak
   * - finish and GDS
     - 8.9
     - ``6_final.odb``, ``6_final.gds``

Detailed routing took 117.8 minutes against r11's 91.4, with one pass fewer
and first-pass counts within 0.3% of r11's. Nothing else ran beside it, and
where the time went was not looked into.

.. code-block:: text

   clock: 225 clock network cells swapped to LVT
   clock: axi_clk mean arrival 18.7 ps ahead of core_clk
   clock: 2 of 5 registers of clknet_6_35__leaf_core_clk_regs, up to 91.3 um from its driver, moved to clock_split_buf_0 at (158.8, 30.8)
   clock: 2 of 5 registers of clknet_6_35__leaf_core_clk_regs, up to 43.5 um from its driver, moved to clock_split_buf_1 at (201.4, 40.6)
   clock: 8 of 9 registers of clknet_3_6__leaf_u_mapper/r_clk, up to 70.7 um from its driver, moved to clock_split_buf_2 at (144.9, 108.4)
   clock: 6 of 7 registers of clknet_3_7__leaf_u_mapper/r_clk, up to 71.7 um from its driver, moved to clock_split_buf_3 at (144.9, 108.0)
   clock: 10 of 11 registers of clknet_3_4__leaf_u_seq/s2_clk, up to 76.7 um from its driver, moved to clock_split_buf_4 at (142.5, 105.8)
   clock: 4 of 9 registers of clknet_3_5__leaf_u_seq/s2_clk, up to 88.9 um from its driver, moved to clock_split_buf_5 at (156.7, 110.9)
   clock: 4 of 9 registers of clknet_3_5__leaf_u_seq/s2_clk, up to 59.4 um from its driver, moved to clock_split_buf_6 at (16.5, 112.7)
   clock: 4 of 9 registers of clknet_3_5__leaf_u_seq/s3_clk, up to 84.9 um from its driver, moved to clock_split_buf_7 at (156.7, 110.8)
   clock: 4 of 9 registers of clknet_3_5__leaf_u_seq/s3_clk, up to 60.0 um from its driver, moved to clock_split_buf_8 at (18.3, 112.7)
   clock: 10 of 11 registers of clknet_3_4__leaf_u_seq/s3_clk, up to 74.2 um from its driver, moved to clock_split_buf_9 at (143.8, 106.8)
   clock: driver of clknet_4_5__leaf_u_store/g_channel[0].write_clk, 8 registers within 62.0 um, from BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L
   clock: driver of clknet_4_2__leaf_u_store/g_channel[0].write_clk, 9 registers within 53.5 um, from BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L
   clock: 6 of 7 registers of clknet_4_4__leaf_u_store/g_channel[0].write_clk, up to 63.0 um from its driver, moved to clock_split_buf_10 at (59.4, 42.2)
   clock: 10 of 11 registers of clknet_4_2__leaf_u_store/g_channel[1].write_clk, up to 66.5 um from its driver, moved to clock_split_buf_11 at (154.3, 14.3)
   clock: driver of clknet_4_0__leaf_u_store/g_channel[1].write_clk, 11 registers within 46.9 um, from BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L
   clock: driver of clknet_4_3__leaf_u_store/g_channel[1].write_clk, 14 registers within 55.5 um, from BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L
   clock: 9 leaves split, 4 leaf drivers upsized
   clock: buffer added at input scan_mode
   [INFO RSZ-0032] Inserted 1838 hold buffers.
       final |  ... |   40.024 | ... |      0 | u_store/read_data\[126\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 205 hold buffers.

The three leaves that missed in r11 (``clknet_3_4__leaf_u_seq/s3_clk``,
``clknet_6_35__leaf_core_clk_regs`` and the ``u_mapper`` leaves) are among
those split; the same split of the first two in r11's ECO round had broken
its routing, and here they route with the rest of the block.

Hold buffers
------------

``make report-hold`` on the tree step's database counts 1,987 hold buffers
(144.9 um2), against 2,035 (148.4 um2) in r11 and 5,573 (406.3 um2) in r09.

.. code-block:: text

   capture        launch       leaf       buffers  area um2
   data input     logic        none           467      34.0
   macro input    logic        none            15       1.1
   other cell     logic        none            86       6.3
   other cell     input port   none           564      41.1
   scan input     logic        none             1       0.1
   scan input     register     different      428      31.2
   scan input     register     same           128       9.3
   several kinds  logic        none             4       0.3
   several kinds  register     different       21       1.5
   several kinds  register     none           273      19.9
   hold buffers: 1987, 144.9 um2

ECO round and release database
------------------------------

``make release`` ran the ECO stage first, in 16.6 minutes: sign-off's
extraction of ``6_final`` (4.4 minutes), the round, and the flow's finish and
GDS steps as flow variant ``eco``. The round's timer read setup +29.7 ps and
hold +7.3 ps on those parasitics, both over its margins (5 ps and 3 ps), so
it changed no cell and kept the routing:

.. code-block:: text

   eco: before the round
   worst slack max 29.7
   worst slack min 7.3
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   eco: 0 new or resized cells
   eco: 0 nets rerouted
   eco: no cell changed, so the routing stands
   eco: after the round, with the old parasitics on unchanged nets
   worst slack max 29.7
   worst slack min 7.3

``build/txbf/release.odb`` is ``6_final`` with its fillers placed again and
the finish step run once more. A round that does change cells goes through
the full reroute described above, which no run has tried yet.
