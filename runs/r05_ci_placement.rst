===================================================
r05 CI placement of 06eadd7, and detailed placement
===================================================

The CI run of commit 06eadd7 from a clean clone, with an empty HOME, at 4
threads: synthesis 352 s, floorplan 148 s, global placement 514 s. The netlist
differs from r04 only by the AXI reset fix of the register block; the Booth
helper rewrite of that commit is the same logic.

.. code-block:: text

   PASS utilization: 54.8% of a 40877 um2 core (cells 11157, macros 11236 um2)
   PASS vt_share: SLVT 0.0% of 79829 cells (cap 25%)
   TIMING func core_clk setup WNS 7.4 ps at u_decoder/element[2][92]$_DFFE_PP_/D
   TIMING func axi_clk setup WNS 143.6 ps at u_axi/req_wdata[5]$_DFFE_PP_/D
   TIMING func total setup TNS 0.0 ps
   TIMING shift core_clk setup WNS 5534.5 ps at scan_out[6]
   TIMING shift axi_clk setup WNS 5509.0 ps at scan_out[7]
   TIMING shift total setup TNS 0.0 ps

Global placement now meets 941 ps before any repair in both modes, at
placement parasitics and ideal clocks.

Detailed placement
------------------

The r04 database was taken on through the flow's repair and detailed placement
(``make cts``), which stopped there:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 3771 instances:
   [INFO DPL-0035]  u_decoder/_34288_
   [ERROR DPL-0036] Detailed placement failed.

The first failing cells sit in the channel of the staging pair (x 59 to 63 um,
y 16 to 22 um), where the decoder's staging read logic gathers. The channel
itself holds only 22% of its row area in cells, so the cells are not short of
space overall; they lie further than the default limit of 27 um from free
sites. A second attempt without a displacement limit placed every cell but then
failed the row check on 2,496 end caps:

.. code-block:: text

   [INFO DPL-0310] Assigned 79760 cells into segments.
   [WARNING DPL-0004] Placed in rows check failed (2496).
   [ERROR DPL-0033] detailed placement checks failed.

So the rows and end caps around the macro channels need another look before
the clock tree; that is the first item of the next pass. Neither the clock tree
nor routing has run.
