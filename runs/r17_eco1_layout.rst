=========================================
r17 ECO 1 layout round on release 1.2
=========================================

``make eco1-layout`` (``eco/eco1/eco1.tcl``, 4 threads) on release 1.2's
release database, in a work folder of its own. This is a trial of the script:
``make signoff`` does not yet build the ECO, and release 1.3 is not declared.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
   * - cells added, removed, moved
     - 10, 0, 0
     - 10, 0, 0
   * - fill cells removed, added
     - counted apart
     - 14, 23
   * - nets rerouted
     - 46
     - 220 by the script (46 changed and 174 that the router rewired, 91 of them clock nets), 217 by sign-off
   * - router violations after each pass
     - 0 at the end
     - 481, 272, 259, 0
   * - router time and peak
     -
     - 33.4 minutes, 32.7 GB; whole target 44.1 minutes

Slack on the flow's extraction, before and after the round: SS setup 10.0 to
9.7 ps, SS hold 22.7 to 22.9 ps, FF hold 5.6 to 5.6 ps. The paths through the
new cells keep 67 to 70 ps of setup at SS and 48 to 68 ps of hold at FF.

Sign-off of the ECO database with ``signoff/txbf_eco1.toml``, run only in
part: layout, frozen (0 changes on every kept item, no ``except`` entry
needed), equiv against the synthesis of the patched RTL, structure, slack
(36 of 36), DRC and LVS passed. Gate simulation, rtl, coverage and mutants
were not run on it, and no bad-input case of the script's checks is
committed. The plan's figure of 46 rerouted nets is missed: the incremental
router rewired clock root and trunk nets across the block, which the plan did
not foresee.
