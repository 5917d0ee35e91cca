=====================================================
r19 ECO 1, one router run a session
=====================================================

Commit 6d9d658, on a new machine whose build folder was empty. ``make eco``
built release 1.2 from synthesis through the ECO stage (8 threads a stage,
93 minutes), and ``make eco1-synth eco1-layout`` then built ECO 1 on it (4
threads). r15's database file was not on this machine, so the two were not compared
byte for byte; the new one's sign-off figures equal r15's in every digit that
runs/signoff.csv records (below).

Release 1.2 again
-----------------

Its sign-off with ``signoff/txbf.toml`` and ``--record`` ran while the ECO
round shared the machine, and the kernel stopped the ``rtl`` check's Yosys
for lack of memory (exit -9, ``dmesg``: out of memory, yosys.bin, 9.9 GB).
The other 27 checks passed, with every figure of runs/signoff.csv written
again unchanged (setup +10.0 ps, hold +5.6 ps, 519,826 um of wire, 60.34 mW).
``rtl`` alone (``--only rtl``, its own folder) then passed, 7 of 7 items. So
every check of release 1.2 passed, in two runs and not in one. ``make views``
built and read back the release views: PASS views, PASS views_model_check
(within 1.0 ps of flat timing at every port, SS, TT and FF).

What the router did across runs in one session
----------------------------------------------

r18's round stopped with DRT-0218 (a guide not connected to the design) on
``host_rdata[12]``, the held net that had joined the edit. Giving the joined
net no guides, and then clearing the pin access catalog before every run,
changed nothing: the third run stopped the same way. The database written
just before that run's detailed routing, read into a new OpenROAD session,
routed without the error. Routed in one session, runs 3 and 4 also repeated
each other to the marker, although run 4 had three more keep-outs. The
detailed router keeps its view of the design from its first run in a
session, so a net that turns from special to regular wiring, and keep-outs
added later, are not seen.

The round now gives each router run a session of its own. A session that
needs another run writes the joined nets, the keep-outs and the number of
the next run to a restart file and ends with status 3; ``make eco1-layout``
starts the round again from the release database, and the new session reads
the file, deletes it and routes. The steps before routing repeat exactly
(the same ten cells on the same sites, the same 87,683 held nets and
1,784,956 shapes). The limit went from five runs to eight, because at five
the round stopped with one marker left.

The round
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Router violations after each pass
     - Checker markers brought by the new wires
     - Then
   * - 1
     - 180, 12, 1, 1, 0
     - 15
     - 15 keep-outs
   * - 2
     - 198, 18, 7, 4, 4, 2 ... 2 (25 passes)
     - not run
     - 2 violations at the keep-out beside ``u_regs/_1943_``'s pin; that
       keep-out goes and ``host_rdata[12]`` joins
   * - 3
     - 197, 17, 5, 1, 1, 0
     - 3
     - 3 more keep-outs
   * - 4
     - 197, 19, 14, 3, 3, 1 ... 1 (28 passes)
     - not run
     - a short with the held ``u_regs/_1918_``, which joins
   * - 5
     - 201, 17, 6, 1, 1, 0
     - 1
     - 1 more keep-out
   * - 6
     - 201, 17, 6, 1, 1, 0
     - 0
     - done

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - r19
   * - cells added, removed, moved
     - 10, 0, 0
     - 10, 0, 0
   * - fill cells removed, added
     - counted apart
     - 15, 19
   * - nets rerouted
     - 46
     - 48: the 46 and two held nets that joined (``host_rdata[12]``,
       ``u_regs/_1918_``); no other wire changed
   * - keep-outs, removed before the database is written
     -
     - 18
   * - new wire within non-default spacing of a held clock wire
     -
     - none (nearest 0.072 um)
   * - router peak
     -
     - 13.2 GB (run 2), about 10 GB in the others
   * - whole round, six sessions, finish and GDS
     -
     - 64.9 minutes

The last run's detailed routing laid the edit's wires with 1,304 vias. Slack on
the flow's own extraction, before and after the round: SS setup +10.0 to
+10.0 ps, SS hold +22.7 to +23.2 ps, FF hold +5.6 to +5.6 ps.

The size plan of the specification is 46 rerouted nets, and the round
rerouted 48. Both extra nets are held wires beside the edit that the router
could not keep clear of the new wires. This is a miss against the stated
plan, listed in ``signoff/pending`` (``eco1_nets_rerouted``).

Log excerpts (``build/eco1/logs/asap7/txbf/eco1/5_eco1_N.log``):

.. code-block:: text

   eco1: router run 2 ends the session; the round starts again in a new one (.../5_eco1_restart.tcl)
   eco1: new session from router run 3, 1 held nets joined the edit, 14 keep-outs
   eco1: checker over (34.964, 79.735) to (202.996, 102.689) after router run 6: 72 markers, 72 without the new wires, 0 brought by them
   eco1: the router left 0 violations
   eco1: cells added 10, cells removed 0
   eco1: nets added 10, nets rerouted 48 (2 of them held nets that joined the edit), other wires changed 0
   eco1: cells moved 0
   eco1: after the edit, SS setup 10.0 ps, hold 23.2 ps
   eco1: after the edit, FF setup 269.9 ps, hold 5.6 ps
   layout: 3892 s

Sign-off of the ECO database
----------------------------

``signoff run signoff/txbf_eco1.toml -j 8 --record``, the command that ``make
signoff`` runs after the release part, on ``build/eco1/eco1.odb`` with
nothing else on the machine. The first run (21 minutes before it was
stopped) passed every check that it reached, ``drc`` and ``routing`` among
them, but failed both on their pending rows (``txbf-eco1:drc`` and
``txbf-eco1:routing``), under which nothing failed any more. The rows were
removed and the run was started again from the beginning:

.. code-block:: text

   PASS  size         2 of 2 items passed, 75 s
   PASS  slack        36 of 36 items passed, 191 s
   PASS  frozen       6 of 6 items passed, 252 s
   PASS  lvs          7 of 7 items passed, 340 s
   PASS  ir           2 of 2 items passed, 852 s
   PASS  routing      6 of 6 items passed, 980 s
   PASS  rtl          7 of 7 items passed, 1003 s
   PASS  equiv        6 of 6 items passed, 1110 s
   PASS  drc          3 of 3 items passed, 1347 s
           note: the deck ran on 92 of the die's 459 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2044 s
   PASS  gatesim      24 of 24 items passed, 2173 s
   SIGNOFF PASS txbf-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures of that run (report.json), with the typical-only SRAM view, so
estimates where a path touches a macro, and for power and IR drop:

* Setup +10.05 ps at SS (``u_axi/req_addr[6]`` to ``u_regs/ru_read[9]``, the
  path of release 1.2), +211.8 ps at TT, +273.3 ps at FF; shift setup
  +5.387 ns at SS.
* Hold +23.2 ps at SS, +15.0 ps at TT, +5.6 ps at FF.
* ``frozen``: ports, pins, pin order, outline, clock tree and placement, 0
  changes each.
* DRC 0 in the judged rules (37,978 markers in 16 rules that stock blocks also
  break); LVS 7 of 7; IR drop 0.85% on VDD (5.98 mV), 0.82% on VSS; power
  60.34 mW at TT.
* 82,810 synthesized cells (release 1.2: 82,776), 520,082 um of wire
  (519,826), cell area 11,749 um2.

runs/signoff.csv gained the ``txbf-eco1`` rows.

Own checks and views of the ECO database
----------------------------------------

``make eco1-checks`` with that run's SPEF: every own check passed (no
``FAIL`` line): reset X check (1,165 sampled core cycles, 3 reset orders),
scan shift (8 chains, 7,733 scan flops, 1,162 shift cycles with no X), clock
trees (``core_clk`` skew 51.5 ps at SS and 41.2 ps at FF, insertion 367.3 ps
mean at SS), SLVT 0.9% of 87,181 cells, bench figures (265.7 Mtones/s, 13
cycles, 8.462 us), outline 1.600:1, utilization 55.3%, macro order,
orientation and pins, pin sides (427 of 427), scan chains and ``scan_en``
fanout depth 6.

``make views`` on release 1.2, then ``make views-eco1``: PASS views (427
signal and 2 supply pins agree in LEF, GDS, netlist, the three Liberty views
and both SDCs), PASS views_model_check (within 1.0 ps of flat timing at SS,
TT and FF), PASS views_lef_pins (429 pins with 499 shapes, the same in the
ECO's abstract as in release 1.2's).

Not run
-------

* ``signoff run signoff/txbf_eco1.toml --release``, so release 1.3 is not
  declared.
* ``make signoff`` as one command: its parts ran as the separate commands
  above, in its order, the release part in two runs.

Picture
-------

``make picture DB=build/eco1/eco1.odb PNG=runs/images/eco1_layout.png``
draws the ECO database (``images/eco1_layout.png``): the same floorplan as
release 1.2, with the ten new cells among ``u_regs``' 3,141.

CI
--

``.ci/run`` on a clean clone of b5b5d21 with an empty HOME: 14 of 14 steps
passed, ``make ci`` 1,289 s (21.5 minutes), over the 20-minute aim while
``make views-eco1`` and a second ``make eco1-signoff-fn`` shared the
machine; the run at stop 18, alone, took 1,036 s.
