=========================================
r02 Global placement of the Booth netlist
=========================================

Synthesis, floorplan and timing-driven global placement at 4 threads on the
86,501-cell netlist, in the CI copy of the tree. Utilization came out at 51.9%
on the outline that had been sized for the larger netlist, so the CI step for the
floorplan check failed, and the outline was resized to a die of 261.36 x 163.35
um (core 257.04 x 159.03 um).

.. code-block:: text

   TIMING func core_clk setup WNS -174.2 ps at u_mapper/g_lane[2].held_carry_i[13]
   TIMING func axi_clk  setup WNS   55.7 ps
   TIMING func total setup TNS -39.0 ns

These are placement estimates before any repair. The worst paths are read in
r03, which repeats the run on the resized outline.
