=====================================================
r18 ECO 1 with held wiring
=====================================================

``make signoff`` in a build folder that was empty when ``make signoff``
started in it at commit 8935f67, 8 threads a stage and 4 for the ECO round.
That first run built synthesis through the ECO stage and was stopped before
its sign-off run. The flow's files are the same at every later commit, so
each later ``make signoff`` found those stages' inputs unchanged and kept
their databases. The release database came out byte for byte equal to r15's.
Release 1.3 is not declared: the ECO's database has not yet passed sign-off.

The round
---------

``eco/eco1/eco1.tcl`` finds the pins of the change by query, adds the ten
cells, and places them on free sites near their loads, preferring sites under
no M2 wire of another net. It then holds every wire that the edit leaves
alone as fixed special wiring, clears the pin access catalog, routes the 46
changed nets alone and attaches the held wires again (specification, section
ECO 1: saturating feedback counts). r17 had let the router rip up what it
liked and rerouted 220 nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - r17
     - r18, commit 6a2cf08
   * - cells added, removed, moved
     - 10, 0, 0
     - 10, 0, 0
     - 10, 0, 0
   * - fill cells removed, added
     - counted apart
     - 14, 23
     - 15, 19
   * - nets rerouted
     - 46
     - 220 (46 and 174 rewired by the router, 91 of them clock nets)
     - 46, no other wire changed; sign-off's ``nets_rerouted`` 46
   * - new cells under M2 wires of other nets
     - none planned
     - 1 to 6 nets each
     - none for seven cells, 1 net for three
   * - new wire within non-default spacing of a held clock wire
     -
     - not measured
     - none (nearest 0.072 um)
   * - router violations after each pass
     - 0 at the end
     - 481, 272, 259, 0
     - 180, 12, 1, 1, 0
   * - router time and peak
     -
     - 33.4 minutes, 32.7 GB
     - pin access 17 s, routing 1 min 57 s, 10.4 GB
   * - whole round, finish and GDS
     -
     - 44.1 minutes
     - 9.9 minutes

Global routing saw only the 46 nets (878 um of guides), and detailed routing
laid 789 um of wire with 1,302 vias. Slack on the flow's own extraction,
before and after the round: SS setup +10.0 to +10.1 ps, SS hold +22.7 to
+23.2 ps, FF hold +5.6 to +5.6 ps.

Sign-off at 6a2cf08
-------------------

``make signoff`` at 6a2cf08 (65.8 minutes with the flow's stages kept):

* Release 1.2, ``signoff/txbf.toml``: SIGNOFF PASS, 28 checks passed, the
  own checks passed, every figure of runs/signoff.csv written again unchanged.
* ECO 1, ``signoff/txbf_eco1.toml``: SIGNOFF FAIL, 27 checks passed, among
  them frozen (6 of 6), size (46 nets rerouted), equiv, rtl, gatesim (24 of
  24), mutants, bench, coverage, slack (36 of 36), lvs and ir. The own checks
  passed on the ECO database. Two checks failed:

  * ``drc``: 3 markers of M2.S.6 and 7 of M3.S.6 (corner-to-corner spacing of
    20 nm), all between a new wire and a held one in the edit's region, in the
    92 of 459 windows that the deck ran.
  * ``routing``: its rules item ended with ``openroad exited with -9``. The
    kernel had stopped that process for lack of memory while another sign-off
    run and a view build shared the machine. This is not a finding on the
    database, and the item has to run again.

Slack of that ECO database at sign-off: setup +10.05 ps at SS
(``u_axi/req_addr[6]`` to ``u_regs/ru_read[9]``), +211.8 ps at TT, +273.3 ps
at FF; hold +23.2 ps at SS, +15.0 ps at TT, +5.6 ps at FF; shift setup
+5.387 ns at SS. Power 60.34 mW at TT and IR drop 0.85% on VDD, both
estimates. Wire 520,085 um, 920,753 vias, utilization 55.3%.

The router's own checker, run on that database and on release 1.2 over the
same box, found 13 corner spacing markers that only the new wires bring. The
router does not apply the corner spacing rules against special wiring.

Excerpts of the round's log and of the sign-off run at 6a2cf08:

.. code-block:: text

   eco1: router run 1, violations after each pass: 180, 12, 1, 1, 0
   eco1: cells added 10, cells removed 0
   eco1: nets added 10, nets rerouted 46 (0 of them held nets that joined the edit), other wires changed 0
   eco1: after the edit, SS setup 10.1 ps, hold 23.2 ps
   eco1: after the edit, FF setup 269.9 ps, hold 5.6 ps
   SIGNOFF PASS txbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  drc          3 of 5 items passed, 965 s
           fail rule/M2.S.6: 3 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (169.77, 91.12) in txbf, (183.27, 88.93) in txbf, (151.19, 93.83) in txbf; stock blocks have none
           fail rule/M3.S.6: 7 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (167.21, 92.44) in txbf, (174.56, 92.04) in txbf, (172.68, 91.18) in txbf and 4 more; stock blocks have none
   SIGNOFF FAIL txbf-eco1 (not signed off): 27 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, faults, record

And of the rounds at 0ae86be and 0d4099e:

.. code-block:: text

   eco1: checker over (34.964, 79.735) to (202.996, 102.689) after router run 1: 87 markers, 72 without the new wires, 15 brought by them
   eco1: router run 2, violations after each pass: 190, 10, 9, 3, 3, 2, 2, 2, ... 2
   eco1: the router left 2 violations                                   (0ae86be)
   eco1: 1 held nets join the edit after router run 2                   (0d4099e)
   [ERROR DRT-0218] Guide is not connected to design for net host_rdata\[12\]

Keep-outs, commit 0ae86be
-------------------------

The round now runs the router's checker over the new wires once every wire
is regular again, with and without the new wires, and puts a keep-out where
a marker comes only with them. Over the box of the new wires the checker
found 87 markers with them and 72 without, so 15 to clear. The second router
run cleared 14 and left 2 violations at one keep-out, on M2 at (151.19,
93.82), where the new wire of ``u_regs/_1943_`` leaves its pin beside the line
end of the held ``host_rdata[12]``. The round stopped there, so no ECO
database came of it. Release 1.2 was judged again in the same run: SIGNOFF
PASS, 28 checks passed (40.8 minutes for the run).

Commit 0d4099e
--------------

A keep-out that the router cannot keep clear is dropped, and the held nets of
its marker join the edit and are rerouted, counted apart. ``make eco1-synth
eco1-layout`` at 0d4099e, on the same release database, repeated the first two
router runs exactly (15 markers, then 2 violations at the one keep-out), and
``host_rdata[12]`` joined the edit, which would make 47 rerouted nets against
the planned 46. Global routing then routed the 47 nets, but the detailed
router stopped before its first pass with DRT-0218 (a guide not connected to
the design) on ``host_rdata[12]``, so the round ended without a database. The
joined net gets back its guides of release 1.2 before global routing, which
is the first thing to look at. ``make signoff`` was not run whole at 0d4099e.

Open
----

* No ECO database is clean yet: the one of 6a2cf08 fails ``drc``, and the
  rounds of 0ae86be and 0d4099e stopped before writing one. Release 1.3 is not
  declared, and ``make views-eco1`` has run only on 6a2cf08's database (views
  built and read back, abstract pins equal to release 1.2's: 429 pins, 499
  shapes).
* The size target of 46 rerouted nets holds on 6a2cf08's database, but a
  database clean of corner spacing may need a held net to join.
* ``signoff/pending`` lists ``txbf-eco1:drc`` and ``txbf-eco1:routing``.
