==========================================
r16 ECO round with cells to change
==========================================

``make eco-trial`` (added in commit e442561; ``flow/eco.tcl`` is that of
release 1.1) on r14's routed database (``6_final``, rebuilt at commit e462253)
in a work folder of its own, with the round's setup margin raised from 5 to
30 ps so that it must change cells. Until this run the round had only run with nothing to
change; its path that changes cells destroys every signal wire and routes the
block again on the guides of global routing (runs/r12).

Round
-----

The round read sign-off's SS and FF parasitics of the database, opened
incremental global routing and repaired setup to 30 ps:

.. code-block:: text

   eco: before the round
   worst slack max 16.1
   worst slack min 6.0
   [INFO RSZ-0094] Found 6 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   16.102 |    -6502.9 |        0.0 |      6 | u_regs/ru_read\[9\]$_DFFE_PP_/D
       final |       0 |      16 |        0 |      0 |     0 |    +0.0% |   33.089 |    -6502.9 |        0.0 |      0 | u_regs/ru_read\[0\]$_DFFE_PP_/D
   [INFO RSZ-0051] Resized 16 instances: 0 up, 0 up match, 0 down, 16 VT
   [INFO RSZ-0033] No hold violations found.
   eco: 16 new or resized cells
   eco: 47 nets rerouted
   eco: 87936 nets rerouted in full

It changed 16 cells, every one a threshold voltage swap on the six ``u_regs/ru_read``
endpoints' paths, added none, and gave 47 nets new guides. It then destroyed
the wires of all 87,936 signal nets and routed them again:

.. code-block:: text

   Completing 100% with 17686 violations.
   Completing 100% with 3030 violations.
   Completing 100% with 2186 violations.
   Completing 100% with 75 violations.
   Completing 100% with 8 violations.
   Completing 100% with 7 violations.
   Completing 100% with 7 violations.
   Completing 100% with 0 violations.
   [INFO DRT-0267] cpu time = 04:31:38, elapsed time = 00:37:28, memory = 28693.07 (MB), peak = 33063.09 (MB)
   eco: 0 nets break the antenna rules after routing
   eco: 0 routing violations left

Detailed routing took 37.5 minutes at 8 threads with a peak of 33.1 GB, and
left 0 violations, 518,954 um of wire and 921,500 vias (r14's flow routing:
518,953 um and 921,507). The finish and GDS steps took 4.5 minutes. The whole
target, sign-off included, took 67.6 minutes at a peak of 33.9 GB, beside
other work on the machine.

Sign-off of the result
----------------------

``signoff run signoff/txbf.toml -D database=eco_trial --out
build/signoff_eco_trial`` judged the result:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 770 s
   PASS  rtl          7 of 7 items passed, 803 s
   FAIL  record       19 of 20 items passed, 0 s
           fail setup_slack_ns: 0.033089, recorded as 0.010001 (within 0.0188)
   SIGNOFF FAIL txbf (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the database passed. The one failure is ``record``, which
holds a run's figures to those in ``runs/signoff.csv``: that file holds
release 1.2's figures (r15), and this is another database, whose setup
slack is better. The target should judge a trial without that comparison;
it does not yet.

.. list-table:: Worst slack, ns
   :header-rows: 1

   * - Database
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - r14 ``6_final``, before the round
     - +0.0161
     - +0.0219
     - +0.2090
     - +0.0151
     - +0.2712
     - +0.0060
   * - after the round, routed again
     - +0.0331
     - +0.0219
     - +0.2090
     - +0.0151
     - +0.2712
     - +0.0060

The worst path at SS is now ``u_axi/req_addr[2]`` to ``u_regs/ru_read[0]``.
Sign-off's ``clock_skew`` figure (52.2 ps), DRC 0, LVS, IR drop (0.895%) and
power (60.24 mW) are as before the round.

What this run decided
---------------------

The path of the round that changes cells works: it repaired the endpoints,
routed the block again with no violation left and gave a database that
sign-off judges. It costs a full detailed routing, about as long as the
flow's own. The release flow keeps its margins of 5 and 3 ps, so in r15 the
round changed nothing.
