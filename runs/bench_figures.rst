=====================================
Measured tone rate and latency
=====================================

We measured the tone rate, the latency and the report load time of the block
with its self-checking testbench, once on the RTL and once on the routed
netlist of run r09. Both count ``core_clk`` edges at the specification's
941 ps period with ``L`` = 4. The tone rate and latency come from the
``workload`` run and the load time from ``report_load``, and
``checks/bench_figures.py`` reads them from the logs and holds them to the
limits.

.. list-table::
   :header-rows: 1

   * - Source
     - Tone rate (Mtones/s)
     - Latency (cycles)
     - 512-group report load (us)
   * - Limit (specification, section Figures and bench runs)
     - at least 265.0
     - at most 13
     - at most 10.0
   * - RTL bench at commit 9daf1e7
     - 265.7
     - 13
     - 8.462
   * - gate simulation of r09's routed netlist (signoff run on 6_final), each of four start states
     - 265.7
     - 13
     - 8.462
   * - RTL bench in r13's ``make release`` at commit fe338dd (``make check-bench-figures``)
     - 265.7
     - 13
     - 8.462
   * - gate simulation of the release netlist of r13 (release 1.1), each of four start states
     - 265.7
     - 13
     - 8.462

Both meet every limit. The rate is one tone every four cycles,
1000 / (4 x 0.941) = 265.7 Mtones/s, which is the most that ``L`` = 4 allows
and 1.76 times the 151 Mtones/s of a 160 MHz HE PPDU. The latency is exactly
the 13 edges of the specification's pipeline (section Pipeline and latency),
with no edge to spare. The load time is close to the specification's
estimate of 8.43 us.

RTL bench
=========

The script behind ``make check-bench-figures`` built the bench with Verilator
5.046 and ran ``+test=workload`` and ``+test=report_load`` with
``+period_ns=0.941``. We pointed its record at a scratch file, so
``runs/bench_figures.csv`` was left as it was.

.. code-block:: text

   python3 checks/bench_figures.py --out <scratch>/bench_rtl --csv <scratch>/bench_rtl.csv
   checked 2048 chain samples of 2048 tones, 575 feedback beats, 128 AXI accesses, L = 4
   checked 556 chain samples of 556 tones, 769 feedback beats, 85 AXI accesses, L = 4
   PASS bench_figures: tone rate 265.7 Mtones/s, latency 13 cycles, report load 8.462 us at L = 4

Gate simulation
===============

Sign-off's gate simulation ran the same bench on the netlist that it wrote
from ``6_final`` of r09, in r09's second whole sign-off run (configuration of
commit b275194, bench of commit 96b045c), where it passed 22 of 22 items. It
simulates without cell delays and starts the registers from three random
seeds and from all ones, so it shows the netlist's behaviour cycle by cycle
but not its timing at 941 ps. In the same run setup at SS missed by 18.2 ps
(r09).

With ``--from``, the script reads the ``bench`` folder of a sign-off output,
which holds sign-off's RTL runs, not the gate-level ones. We therefore linked
each start state's two gate-level logs into a folder of that layout and ran
the script once per start state. All four gave the figures in the table.

.. code-block:: text

   mkdir -p gl/seed1/bench
   ln -s <signoff output>/gatesim/final/run.test=workload.seed1.log gl/seed1/bench/run.test=workload.log
   ln -s <signoff output>/gatesim/final/run.test=report_load.seed1.log gl/seed1/bench/run.test=report_load.log
   python3 checks/bench_figures.py --from gl/seed1 --out gl/seed1/figures --csv gl/seed1.csv
   PASS bench_figures: tone rate 265.7 Mtones/s, latency 13 cycles, report load 8.462 us at L = 4

In r09's first whole sign-off run on the same database, before the bench fix
of commit 96b045c, the gate simulation stopped at the first edge from seed 1
on every run (``BENCH FAIL chain sample ... with no tone outstanding (edge
1)``). Its other three start states gave the same figures as above.

Release netlist of r13
======================

The whole sign-off run of ``make release`` in r13 (commit fe338dd) passed its
gate simulation, 22 of 22 items, on the netlist that it wrote from the
release database. Its ``workload`` and ``report_load`` logs of each start
state were copied out of ``build/signoff/txbf/gatesim/final`` and read in
the layout described above, once per start state:

.. code-block:: text

   PASS bench_figures: tone rate 265.7 Mtones/s, latency 13 cycles, report load 8.462 us at L = 4, written to <scratch>/seed1.csv
   PASS bench_figures: tone rate 265.7 Mtones/s, latency 13 cycles, report load 8.462 us at L = 4, written to <scratch>/seed2.csv
   PASS bench_figures: tone rate 265.7 Mtones/s, latency 13 cycles, report load 8.462 us at L = 4, written to <scratch>/seed3.csv
   PASS bench_figures: tone rate 265.7 Mtones/s, latency 13 cycles, report load 8.462 us at L = 4, written to <scratch>/ones.csv

The same run's RTL bench gave the row of commit fe338dd in
``bench_figures.csv``.
