=====================================================
r13 Release run from an empty build folder
=====================================================

``make release`` at commit fe338dd, whose flow is that of r12 (commit
4211020), as a whole from an empty build folder: synthesis, floorplan,
placement, clock trees, routing, finish and GDS, the ECO round, sign-off of
the release database with ``--record``, and the project's own checks on the
same database. Eight threads a stage, as in every run since r05. Nothing
else ran beside detailed routing; CI ran from a clean clone beside the
first stages (13 of 13 steps passed in 1,203 s).

What it decided
---------------

The release of r12 can be rebuilt from committed files alone. Every figure
that sign-off wrote to ``runs/signoff.csv`` came out equal to r12's, and so
did the routed wire (519,334 um) and the vias (923,422). The whole run took
about 94 minutes on this machine, against about 3.5 hours for r12's stages.
Detailed routing took 35.2 minutes (r12: 117.8) at 31.5 GB peak, with pass
counts of 17,858, 3,309, 2,139, 60, 4, 4 and 0; the r12 record gives
24,380, 3,742, 2,414, 65, 4, 4 and 0 for the same stage, which ended in the
same wire and vias. Where the two first-pass counts come from was not looked
into.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - synthesis (Yosys, then the flow's synthesis step)
     - 156 + 11
     - 82,776 cells, 7,733 flip-flops
   * - floorplan
     - 78
     - as r12
   * - placement
     - 230
     - as r12
   * - clock trees and repair
     - 445
     - as r12: 9 leaves split, 4 leaf drivers upsized, ``scan_mode`` port buffer, 25 setup buffers
   * - global and detailed routing
     - 2,631
     - no overflow; setup repaired to +40.02 ps on estimates, 49 buffers, 205 hold buffers; 0 router violations
   * - finish and GDS
     - 277
     - ``6_final``
   * - ECO stage
     - 432
     - sign-off's extraction, then the round: setup +29.7 ps and hold +7.3 ps, 0 cells changed, routing kept

Sign-off of the release database
--------------------------------

.. code-block:: text

   SIGNOFF PASS txbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   record       18 figures were written to runs/signoff.csv, not compared

.. list-table:: Worst slack of each mode and corner, ns (typical-only SRAM view: estimates on macro paths)
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - +0.0297
     - +0.0288
     - +0.2000
     - +0.0191
     - +0.2658
     - +0.0073
   * - shift
     - +5.3865
     - +0.0288
     - +5.5603
     - +0.0191
     - +5.6527
     - +0.0073

Other figures of the same report:

* Register clock pin slew at TT 54.6 ps at ``u_seq/s2_samples[47]``, 0 of
  7,733 pins over 60 ps. Port register skew at SS 22.0 ps on ``core_clk``
  (limit 47.05) and 7.8 ps on ``axi_clk``.
* Slew and capacitance: 0 pins over at any corner in either mode; worst
  slew 267.2 ps at SS (limit 320).
* IR drop 0.904% (6.33 mV) on ``VDD`` and 0.781% (5.46 mV) on ``VSS``,
  estimates (macro power from Liberty).
* Power 59.75 mW at TT on the workload bench: macros 35.97, clock network
  7.78, leakage 1.10 mW; an estimate, as the macro power comes from Liberty.
* DRC 0 in the deck's 258 rules (37,740 markers in the rules that stock
  blocks also break); LVS: no short, 0 of 88,226 nets open, every port
  labelled; router 0.
* 87,659 placed cells, 11,779.5 um2 of cells, 55.4% utilization, die
  264.384 x 165.24 um (43,686.8 um2).
* Mutants 27 of 30 caught (90%), control logic 20 of 20 (3 set aside);
  coverage 99.9% of lines and 98.6% of branches.
* Bench in gate simulation: 265.7 Mtones/s, latency 13 cycles, report load
  8.462 us.

Own checks on the same database
-------------------------------

.. code-block:: text

   PASS xreset: no unknown control output in 1165 sampled core cycles over 3 reset orders
   PASS scan_shift: 8 chains, 7733 of 7733 scan flops, longest 1082, 1162 shift cycles with no X
   clock_tree slow: core_clk 7580 registers, insertion delay mean 365.4 ps (315.9 to 409.9), skew 93.9 ps
   clock_tree slow: axi_clk 161 registers, insertion delay mean 369.3 ps (366.6 to 377.1), skew 10.5 ps
   PASS clock_tree slow: trees 3.9 ps apart (limit 30 ps)
   clock_tree fast: core_clk 7580 registers, insertion delay mean 223.6 ps (189.3 to 254.4), skew 65.1 ps
   clock_tree fast: axi_clk 161 registers, insertion delay mean 215.4 ps (213.0 to 220.7), skew 7.7 ps
   PASS clock_tree fast: trees -8.2 ps apart (limit 30 ps)
   PASS vt_share: SLVT 0.7% of 87659 cells (cap 25%), flip-flops and 1866 clock buffers LVT
   PASS bench_figures: tone rate 265.7 Mtones/s, latency 13 cycles, report load 8.462 us at L = 4, written to runs/bench_figures.csv
   PASS utilization: 55.4% of a 41849 um2 core (cells 11957, macros 11236 um2; 56% within 1.5 points)
   FLOORPLAN CHECK PASS (0 failed)

Skew of ``core_clk`` is 93.9 ps at SS and 65.1 ps at FF, against the
specification's aim of 60 ps. On the tree step's placement estimates the
same tree read 96.6 ps at SS and 70.2 ps at FF, so the routed tree came
out 3 to 5 ps tighter than its estimate.

Where the spread comes from
---------------------------

A listing of every ``core_clk`` leaf on the tree step's database (placement
estimates at SS, late arrival) split the registers as follows:

.. code-block:: text

   arrival ps   free tree   behind a clock gate
   370-379              0                    14
   380-389              0                   244
   390-399              1                   706
   400-409              1                   217
   410-419             31                   573
   420-429          1,077                   695
   430-439          1,125                   256
   440-449          1,314                   228
   450-459            662                   223
   460-469            205                     0

The free tree spreads over about 50 ps by itself, from 410 to 463 ps, and
the gated groups start about 40 ps earlier: the first 50 leaves are those of
``u_store/read_clk``, ``u_mapper/r_clk``, ``u_seq/s3_clk`` and the
``u_store`` host and write gates, eight buffer levels from the port where
the free leaves are ten. Of the leaves whose registers arrive more than
40 ps ahead of the late end, 255 in all, 57 also feed buffers of the tree
(the macro clock buffers and the split twins hang on such nets) and most
carry the tree builder's dummy inverters beside their registers. The leaf
balance of r14 follows from this listing.
