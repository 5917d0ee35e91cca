==========================================================
r20 Release 1.3, one make signoff against the release bars
==========================================================

Commit 2c793c3, with an empty build folder: ``make signoff
SIGNOFF_RECORD=--release``, the first half of ``make release``, ran as one
command with nothing else on the machine until ECO 1's round began. It built
release 1.2 from synthesis through the ECO stage at 8 threads a stage, judged
it with ``signoff/txbf.toml --release`` and ran the own checks, then built ECO
1 on it (4 threads) and judged that database with ``signoff/txbf_eco1.toml
--release`` and ran its own checks. Commit 94946f9 landed during the run; it
changes the views scripts, their test input and documents, and nothing that
``make signoff`` reads.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Start
     - Minutes
   * - ``make eco``: synthesis to the release database and its GDS
     - 22:44
     - 94.6
   * - ``signoff run signoff/txbf.toml --release -j 8``
     - 00:19
     - 21.6
   * - own checks of release 1.2
     - 00:41
     - 11
   * - ``make eco1-synth eco1-layout``: six router runs, finish, GDS
     - 00:52
     - 61
   * - ``signoff run signoff/txbf_eco1.toml --release -j 8``
     - 01:53
     - 35.5
   * - own checks of ECO 1's database
     - 02:29
     - 7

Both databases equal r19's byte for byte: ``build/txbf/release.odb``
(md5 ef1a608d...) and ``build/eco1/eco1.odb`` (1fe259c6...), and so does the
ECO netlist ``eco1.v``. The GDS files differ from r19's only in their
time stamps. The round's log repeated r19's line for line: the same six
router runs, ``host_rdata[12]`` joining after run 2 and ``u_regs/_1918_``
after run 4, 18 keep-outs and 48 nets rerouted.

.. code-block:: text

   eco1: 48 nets rerouted (10 new, 2 held nets that joined the edit), 18 keep-outs from the checker
   eco1: the router left 0 violations
   eco1: cells added 10, cells removed 0
   eco1: nets added 10, nets rerouted 48 (2 of them held nets that joined the edit), other wires changed 0
   eco1: cells moved 0
   eco1: after the edit, SS setup 10.0 ps, hold 23.2 ps
   eco1: after the edit, FF setup 269.9 ps, hold 5.6 ps

Release 1.2 against the release bars
------------------------------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 152 s
   PASS  lvs          7 of 7 items passed, 224 s
   PASS  drc          3 of 3 items passed, 1012 s
   PASS  rtl          7 of 7 items passed, 1055 s
   PASS  mutants      2 of 2 items passed, 1296 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS txbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals r15's: setup +10.0 ps at SS, +211.7 ps at TT, +273.3 ps
at FF; hold +22.7, +15.1 and +5.6 ps; 519,826 um of wire; IR drop 0.85%
and power 60.34 mW, both estimates. The own checks printed no ``FAIL`` line
(reset X check, scan shift, clock trees 5.0 and -6.3 ps apart, SLVT 0.9% of
87,171 cells, bench figures, outline 1.600:1, utilization 55.3%, macros, pin
sides 427 of 427, routing layers, scan chains, ``scan_en`` fanout depth 6).

ECO 1 against the release bars
------------------------------

.. code-block:: text

   PASS  size         2 of 2 items passed, 51 s
   PASS  slack        36 of 36 items passed, 160 s
   PASS  frozen       6 of 6 items passed, 197 s
   PASS  lvs          7 of 7 items passed, 302 s
   PASS  bench        16 of 16 items passed, 344 s
   PASS  routing      6 of 6 items passed, 768 s
   PASS  equiv        6 of 6 items passed, 807 s
   PASS  rtl          7 of 7 items passed, 954 s
           note: not a full proof: 2 of 24752 compare points rest on 20000 random cycles (u_csd.phase[0][10], u_csd.phase[2][10])
   PASS  drc          3 of 3 items passed, 1185 s
           note: the deck ran on 92 of the die's 459 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1848 s
   PASS  gatesim      24 of 24 items passed, 2129 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS txbf-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures equal r19's recorded ones: setup +10.05 ps at SS, +211.8 ps at
TT, +273.3 ps at FF; hold +23.2, +15.0 and +5.6 ps; ``frozen`` 0 changes in
ports, pins, pin order, outline, clock tree and placement; 10 cells added, 0
removed, 0 moved or resized, 48 nets rerouted; DRC 0 in the judged rules;
520,082 um of wire; IR drop 0.85% and power 60.34 mW, both estimates.

``make eco1-checks`` printed no ``FAIL`` line: reset X check, scan shift
(1,162 shift cycles with no X), clock trees 4.7 and -6.5 ps apart, with
``core_clk`` skew 51.5 ps at SS and 41.2 ps at FF, insertion 367.3 ps mean at
SS, SLVT 0.9% of 87,181 cells, bench figures (265.7 Mtones/s, 13 cycles,
8.462 us), outline, utilization 55.3%, macros, pin sides, scan chains and
``scan_en`` fanout depth 6.

The whole command took 3 h 51 min and ended with status 0; its peak was 31.3
GB, in the release's detailed routing.

Views
-----

``make views-release`` ran at commit 94946f9 beside ECO 1's round (4
threads), and ``make views-eco1`` after the sign-off, alone. Each corner now has an early model beside
the late one (``txbf_CORNER_early.lib``), whose clock-to-output tables hold
the earliest arrival, since hold at the SoC was otherwise read from the
latest. On ECO 1's database, at 10 fF and for the same transition, the early
model's clock to output lies 5.7 to 14.6 ps (median 8.5) below the late
model's at FF, 8.1 to 19.5 ps at TT and 12.1 to 27.4 ps at SS, the widest at
``tone_ready`` falling and the narrowest at ``s_axi_rdata[1]``. These were
read from views of r19's identical database built in a folder of their own
before this run. The message of commit 94946f9 gives 6.1 to 20.4 ps at FF,
which set the later of rise and fall against the earlier of the two and so
mixed in the difference between the transitions.

.. code-block:: text

   make views-release (33.6 minutes)
   PASS views_model_check: setup, hold and late and early clock to output of the models within 1.0 ps of flat timing at every port (ss, tt, ff)
   PASS views: 427 signal pins and 2 supply pins agree with the database (LEF and GDS in KLayout, LEF in OpenROAD, netlist, txbf_ss.lib, txbf_ss_early.lib, txbf_tt.lib, txbf_tt_early.lib, txbf_ff.lib, txbf_ff_early.lib, txbf_func.sdc, txbf_shift.sdc)

   make views-eco1 (36.2 minutes)
   PASS views_model_check: setup, hold and late and early clock to output of the models within 1.0 ps of flat timing at every port (ss, tt, ff)
   PASS views: 427 signal pins and 2 supply pins agree with the database (... the same six Liberty files and both SDCs)
   PASS views_lef_pins: 429 pins with 499 shapes, size 264.384 BY 165.24, equal in build/views_eco1/txbf.lef and build/views/txbf.lef

At FF on ECO 1's database, model less flat timing without derates over every
port path (``build/views_eco1/txbf_model_check.rst``):

.. code-block:: text

   FF     setup                  254   -0.9 (s_axi_wdata[31])  +0.1 (tone_data[16])
   FF     hold                   254   -0.1 (s_axi_wstrb[1])   +0.1 (fb_data[60])
   FF     clock to output        164   -0.1 (chain_data[97])   +0.1 (chain_data[7])
   FF     clock to output, early 164   -0.1 (chain_data[109])  +0.1 (chain_data[11])

Not run
-------

* ``make views`` as one command: its two parts ran as above, the first
  beside the ECO round.

CI
--

``.ci/run`` on a clean clone of e705d78 with an empty HOME, alone on the
machine: 14 of 14 steps passed, ``make ci`` 909 s (15.2 minutes), the
function checks of ECO 1's configuration among them (909 s, the longest
lane). Commits after e705d78 change only the README and this record.
