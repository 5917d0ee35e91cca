===================================
r01 First synthesis of the full RTL
===================================

The first synthesis of every unit at full size, with the flow's settings of the
time: ORFS synthesis with ``-noabc``, no adder map, hierarchical, LVT and RVT
cells, L = 4. An earlier trial that let ABC choose SLVT cells gave 121,734 cells
with 37.8% SLVT, over the cap of 25%, so synthesis now maps to LVT and RVT only
and leaves SLVT to timing repair.

.. code-block:: text

   unit               instances    cells   flops   area um2
   txbf_csa                  34    62896       0     9225.3
   txbf_decoder               1    17376    2239     2083.0
   txbf_csd                   1    17081     833     1853.2
   txbf_seq                   1     7126    1414      942.5
   txbf_mapper                1     6345     889      750.7
   txbf_store                 1     4932    1184      641.0
   total                     82   124844    7780    16585.2

The carry-save trees of the mapper, the CSD rotators and the decoder rotators
were more than half of the block, with one partial-product row per multiplier
bit. Keeping ``txbf_csa`` as its own module also cost a tie cell for every
constant at its boundary.

Fixes that followed:

- Helper modules are flattened into their unit (104,567 cells with the same RTL).
- Radix-4 Booth rows in all three multiplier arrays, about half the rows
  (86,501 cells, 10,885 um2). Every bench run passed at every L from 3 to 8
  before and after.

The block stays well above the plan's estimate of about 50,000 cells. L = 4 is
the smallest number of lanes that meets the 13-cycle latency (L = 3 gives 15
cycles), so it is also the choice nearest that estimate.
