===========================================
r03 Global placement on the resized outline
===========================================

Commit e237dc4 (no output skid, 85,485 cells) through global placement at 4
threads: synthesis 6 min, floorplan 2.6 min, placement 10.8 min. The floorplan
check passes, with 55.8% of a 40,877 um2 core and the die at 1.600:1.

Negative endpoints grouped by register, from ``make report-slack``:

.. code-block:: text

   negative endpoints: 447
   u_decoder/g_stage.held_sum_first          9 endpoints  worst    -31.1
   u_mapper/g_chain.total_i                 35 endpoints  worst    -63.6
   u_mapper/g_lane.held_carry_i             88 endpoints  worst   -165.7
   u_mapper/g_lane.held_sum_q               88 endpoints  worst   -165.4
   u_regs/ack_rdata                         14 endpoints  worst    -92.0

Causes, read from the paths:

- Mapper product stage. The phase register drives the stream select of the
  sample through a buffer tree (about 245 ps), the select and its Booth
  recoding take about 170 ps, and a second fan-out tree about 100 ps before
  the row gates and the 13-row tree (about 480 ps).
- Mapper accumulate stage. The first-product flag that clears the accumulator
  feedback reaches about 800 loads through a 430 ps buffer tree.
- Register read path. The 74-row RU map read mux in the sequencer and the read
  data mux of the register block sit in one core cycle.
- The store address path (RU map AND-OR, a 9-bit add and a long wire to the
  channel register) missed by 96 ps in r02 and passes here, so it is placement
  dependent.

Fix: move the sample select and recoding one cycle earlier, give each lane its
own copy of the first-product flag behind its clock gate, and register the RU
map read data one stage earlier. These are RTL changes; the flow is unchanged.
