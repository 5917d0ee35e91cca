======================================================================
r21 Release 1.2 and ECO 1 rebuilt after the periods moved to one place
======================================================================

Commit 9a5807b moved the clock periods into one grade setting: the SDC takes
them from ``TXBF_CORE_PERIOD`` and ``TXBF_AXI_PERIOD`` with release 1.3's as
defaults, every script reads the SDC from ``TXBF_SDC_FUNC`` or
``TXBF_SDC_SHIFT``, and the Makefile passes the periods on every flow command.
That changes the text of the inputs of every stage of release 1.2, so ``make
signoff`` ran from an empty build folder at that commit, in a checkout of its
own, to show that release 1.2 and ECO 1 rebuild to r20's databases. The
1.125 GHz grade's synthesis, placement, tree and global routing ran beside it
at 8 threads in the main checkout (runs/r22), which slowed the parts that
shared the machine.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Start
     - Minutes
   * - ``make eco``: synthesis to the release database and its GDS
     - 04:41
     - 102.5
   * - ``signoff run signoff/txbf.toml --record -j 8``
     - 06:24
     - 27
   * - own checks of release 1.2
     - 06:51
     - 11
   * - ``make eco1-synth eco1-layout``, first attempt
     - 07:02
     - 24, stopped
   * - ``make eco1-synth eco1-layout``, again
     - 08:31
     - 19, killed
   * - ``make eco1-synth eco1-layout``, third attempt
     - 09:21
     - 63

Release 1.2's database ``build/txbf/release.odb`` equals r20's byte for byte
(md5 ef1a608d0cea1d2d058ffa912538f375). Its sign-off gave:

.. code-block:: text

   SIGNOFF PASS txbf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` was not applicable because that checkout has no neighbouring lock
folder, and ``record`` because ``--record`` writes the figures rather than
comparing them. The figures equal r20's: setup +10.0 ps at SS, hold +5.6 ps at
FF, 87,171 cells, 519,826 um of wire, 60.34 mW. The own checks all passed:

.. code-block:: text

   PASS xreset: no unknown control output in 1165 sampled core cycles over 3 reset orders
   PASS scan_shift: 8 chains, 7733 of 7733 scan flops, longest 1082, 1162 shift cycles with no X
   PASS clock_tree slow: trees 5.0 ps apart (limit 30 ps)
   PASS clock_tree fast: trees -6.3 ps apart (limit 30 ps)
   PASS vt_share: SLVT 0.9% of 87171 cells (cap 25%), flip-flops and 2229 clock buffers LVT
   PASS bench_figures: tone rate 265.7 Mtones/s, latency 13 cycles, report load 8.462 us at L = 4
   FLOORPLAN CHECK PASS (0 failed)
   PASS fanout_depth: scan_en reaches 7762 pins through up to 6 buffers in series (limit 8)

The ``core_clk`` tree read 51.4 ps of skew at SS and 41.1 ps at FF with the
macro clock pins, as in r20. Release 1.2's pin table, written again from this
database by ``make pin-table``, equals the committed table in every row.

ECO 1
-----

The first two attempts at ECO 1's part did not complete. The first attempt was stopped at 07:26, in its second router
run, by a waiting script meant to stop the run after ECO 1's round: it matched
the command line that make prints at the start of the recipe instead of the
start of ECO 1's sign-off. The second attempt, started at 08:31 in the same build
folder and marked as the first process for the kernel to kill on lack of
memory, was killed at 08:50 (router at 13.3 GB) while the grade's ECO stage
routed beside it. Both ended before
``build/eco1/eco1.odb`` was written. A third attempt, ``make eco1-synth eco1-layout`` in the same
build folder from 09:21 to 10:24 beside the grade's views only, completed.
It repeated r20's six router runs with the same two held nets joining, and
ECO 1's database ``build/eco1/eco1.odb`` equals r20's byte for byte (md5
1fe259c69c3fedbb2e6b41faa1867015):

.. code-block:: text

   eco1: the router left 0 violations
   eco1: nets added 10, nets rerouted 48 (2 of them held nets that joined the edit), other wires changed 0

ECO 1's sign-off and own checks were not run again on it. They stand from
r20 on the same bytes. Release 1.2's database, from which the
round starts, is byte-equal to r20's, and the round's scripts did not change
apart from reading the SDC from ``TXBF_SDC_FUNC``.

Release 1.2's hand-off views were built again from this database with
``make views-release`` at the same commit (37 minutes, beside the grade's
detailed routing): ``views_model_check`` passed within 1.0 ps at SS, TT and
FF, and ``views`` passed with 427 signal pins and 2 supply pins agreeing with
the database.
