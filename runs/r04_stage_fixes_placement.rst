========================================
r04 Placement after the four stage fixes
========================================

Commit 5e97a84 (82,802 cells after synthesis, 7,759 flops) through global
placement and the placement repair of the flow (``repair_design`` in
3_4_place_resized), at 4 threads. Synthesis took 6 min, floorplan 2.5 min and
global placement 10 min. The floorplan check passes with 54.8% of the
40,877 um2 core at global placement; the tree and the timing repair will add
cells, and the outline is fixed at RTL freeze.

.. code-block:: text

   global placement, before repair
   func negative endpoints: 15
   scan_out[4]                    1 endpoints  worst    -19.6
   u_csd/chain_data              14 endpoints  worst   -144.8

   after repair_design (3_4_place_resized)
   func negative endpoints: 0
   func core_clk worst setup slack 19.2
   func axi_clk worst setup slack 112.7
   shift negative endpoints: 0
   shift core_clk worst setup slack 5607.6
   shift axi_clk worst setup slack 5507.1

The four stages of r03 now pass. The CSD output misses at global placement came
from one unbuffered net (``u_csd/g_chain[3].held_sum_i[4]``, 61 fF and 763 ps of
slew), which the repair buffers. Both modes meet the placed timing goal of the
trial netlist (core_clk no worse than -47 ps, axi_clk no worse than -94 ps) with
scan flops, clock gates, 5% OCV and the uncertainties, at placement parasitics
and ideal clocks. No SLVT cell was used yet.

Not run here: the clock tree, hold at the fast corner, routing.
