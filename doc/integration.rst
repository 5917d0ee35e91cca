=================================
Coelacanth-TXBF integration notes
=================================

``txbf`` is a flat ASAP7 hard block of 264.384 x 165.24 um with eight
``fakeram_256x128`` macros inside. It steers the tones of one 4x4 radio, so
the access-point SoC carries three instances, one for each radio, all built
from the same views. Its function, ports and registers are given in the
specification (Coelacanth-TXBF specification) and the interface document
(Coelacanth-TXBF interface). These notes give what the SoC team needs to
place, connect, time and test the block.


Hand-off views
==============

``make views`` writes the views of release 1.4 (``build/txbf_eco2/release.odb``)
into ``build/views_eco2``, after those of release 1.2
(``build/txbf/release.odb``) in ``build/views``, whose abstract gives the pins
that release 1.4 must keep. Each part runs sign-off's own extraction into
a folder of its own, which later sign-off runs leave alone. Both sets hold the
files below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``txbf.gds``
     - layout of the block with the kit's cells merged, and the eight ``fakeram_256x128`` cells empty, because the kit ships the macro as an abstract and a timing view only
   * - ``txbf.lef``
     - abstract: outline, signal pins as placed, supply pins on M9, obstructions
   * - ``txbf.v``
     - flat netlist of the routed block with its scan chains
   * - ``txbf_scan.rst``, ``txbf_scan_order.tsv``
     - the chains, their clocks, ports, lengths and shift order, written from the netlist
   * - ``txbf_ss.lib``, ``txbf_tt.lib``, ``txbf_ff.lib``
     - timing models of the routed block, one corner each, with the latest clock-to-output arrival, for setup, and the macros on their typical view at every corner (see Estimates)
   * - ``txbf_ss_early.lib``, ``txbf_tt_early.lib``, ``txbf_ff_early.lib``
     - the same models with the earliest clock-to-output arrival, for hold
   * - ``txbf_ss.spef``, ``txbf_tt.spef``, ``txbf_ff.spef``
     - extracted parasitics of the routed block
   * - ``txbf_func.sdc``, ``txbf_shift.sdc``
     - sign-off constraints of the functional and the shift mode, with every value resolved
   * - ``txbf_pins.tsv``, ``txbf_pins.rst``
     - every pin shape of the database, and the pin map below
   * - ``txbf_clock_crossing.tsv``
     - worst slack of the paths between the two clocks at each corner
   * - ``txbf_model_check.rst``
     - the timing models against flat timing of the same database

Before the target passes, it reads every view back:

* The LEF is read in OpenROAD and in KLayout, and the GDS in KLayout. Every
  pin must have the name, layer and position that the database gives it, the
  outline must be the die, M1 to M7 must be blocked over the whole die, and M8
  and M9 must not be.
* The netlist must have the database's ports, and each Liberty file a setup
  and a hold arc at every input and a clock-to-output arc at every output,
  with the exceptions listed under Timing at the ports.
* ``sta`` reads each SDC with the netlist and the SS parasitics alone, and
  must find the same worst setup and hold slack as the sign-off constraints
  on the same database.
* The setup, hold and clock-to-output arcs of the models must lie within 2 ps
  of flat timing at every port, the late models' clock to output against the
  latest arrival and the early models' against the earliest.

Release 1.4's views of run r24 were built and checked as described in
runs/r24_leaf_drivers.rst. Release 1.3 is ECO 1's database of run r20, whose
views were built and checked as described in runs/r20_release_1_3.rst.
Release 1.2 is the release
database of run r15, written by ``make signoff``, and its views were built
and checked as described in runs/r15_release_1_2.rst. Release 1.1 was the release database of run r14
(runs/r14_leaf_balance.rst). Release 1.0, the routed database of run r11
(``6_final``), was handed over before the ECO round had produced a release
database; its views were checked as described in runs/r11_release.rst, and
runs/views_model_check.rst holds the same checks on the routed databases of
r09 and r10.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Port
     - Period
     - Requirement
   * - ``core_clk``
     - 941 ps
     - 1.0625 GHz from the SoC's core clock source
   * - ``axi_clk``
     - 1882 ps
     - the same source divided by two, with each rising edge on a rising edge of ``core_clk``

The two clocks are synchronous, and no synchronizer sits between them inside
the block. Paths between them are timed as ordinary paths of one ``core_clk``
cycle in both directions. The block's sign-off takes both clock pins as ideal
and in phase, so any skew between the rising edges of ``axi_clk`` and
``core_clk`` at the block's pins comes straight out of the slack of those
paths. We therefore ask for the following.

* Divide ``axi_clk`` once, outside the block, and feed all three instances and
  the AXI master that talks to them from that one divided clock. The AXI ports
  are timed against ``axi_clk`` at the block's pin, so the master must run on
  the same clock, not on a copy divided elsewhere.
* Balance the SoC's trees so that the two clocks reach each instance's pins in
  phase. ``txbf_clock_crossing.tsv`` gives the slack that the paths between
  the clocks leave for skew at each corner.
* In release 1.2 (r15) ``axi_clk`` may arrive at most 35.7 ps before
  ``core_clk`` (hold from ``axi_clk`` into ``core_clk`` at FF) and at most
  10.0 ps after it (setup from ``axi_clk`` into ``core_clk`` at SS, which
  is also the block's worst setup path). In release 1.1 (r14) the figures
  were 24.1 and 16.1 ps. The figures of each corner are in
  the views' ``txbf_clock_crossing.tsv``; runs/views_model_check.rst gives
  those of r09.

Inside the block each clock has its own tree, and the two trees are balanced
to each other. The insertion delay of each tree is in the timing models, as
``min_clock_tree_path`` and ``max_clock_tree_path`` on the clock pins, and the
SoC's clock tree should allow for it. The figures of the latest run are in the
README's status table.

In shift mode the tester drives both clock ports at 100 MHz in phase, and the
two clocks are independent (``txbf_shift.sdc``).


Resets
======

Each clock domain has its own active-low reset, which the SoC may assert and
release at any time relative to the clock. The block synchronizes both edges
itself with a two-flop ``txbf_reset_sync`` of plain flip-flops in the domain
of the reset, and every register resets synchronously from there. ASAP7 scan
flops have no asynchronous reset, so nothing in the block resets without a
clock edge.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Port
     - Domain
     - Requirement
   * - ``core_rst_n``
     - ``core_clk``
     - low for at least four ``core_clk`` cycles with ``core_clk`` running
   * - ``axi_rst_n``
     - ``axi_clk``
     - low for at least four ``axi_clk`` cycles with ``axi_clk`` running

* The synchronizer output asserts at the second rising edge of the domain's
  clock after the pin falls, and deasserts at the second after it rises. The
  edges at which each port stops and starts taking transfers are given in the
  interface document, section Resets.
* At power-up both clocks must run while both resets are low. The resets may
  be released in either order.
* Either domain may be reset alone, in the middle of traffic. What each reset
  does alone is given in the specification, sections Core reset alone and AXI
  reset alone. An AXI reset alone leaves the core streams running.
* The path from each reset pin to its synchronizer is bounded to one period of
  its clock and has no hold requirement. The timing models therefore give the
  reset pins a setup arc only.
* With ``scan_mode`` high the two synchronizer stages are bypassed, and each
  reset pin drives its domain's first reset tap directly.


Pins
====

All signal pins lie on the die edge, as placed by the flow: the stream inputs
on the west edge on M4, the chain outputs on the east edge on M4, and AXI,
clocks, resets and test on the north edge on M5. Each pin is 24 nm wide and
84 nm deep, on its track at the die edge. The table below was written by
``flow/views_check.py`` from the release database of run r14 (release 1.1),
and r15's views (release 1.2) give the same map.
``make views`` writes it again as ``txbf_pins.rst`` for the database that it
builds from, and ``txbf_pins.tsv`` gives every pin shape. Positions are pin
centres along the edge in um, y on the west and east edges and x on the north
edge, from the lower left corner of the die.

================== ========= ========= ===== =========================================
Port               Direction Edge      Layer Position along the edge (um)
================== ========= ========= ===== =========================================
scan_out[7:0]      output    north     M5    3.084 to 28.236
s_axi_rdata[31:0]  output    north     M5    170.220 to 184.236
core_rst_n         input     north     M5    188.172
s_axi_rresp[1:0]   output    north     M5    188.268 to 188.556
s_axi_bresp[1:0]   output    north     M5    188.460 to 188.652
axi_rst_n          input     north     M5    188.748
scan_mode          input     north     M5    189.132
s_axi_bready       input     north     M5    191.148
s_axi_bvalid       output    north     M5    191.436
s_axi_araddr[15:0] input     north     M5    192.204 to 263.532
s_axi_rready       input     north     M5    193.068
s_axi_rvalid       output    north     M5    193.164
s_axi_arvalid      input     north     M5    193.932
s_axi_arready      output    north     M5    194.028
s_axi_awaddr[15:0] input     north     M5    194.316 to 263.340
s_axi_awvalid      input     north     M5    198.732
s_axi_awready      output    north     M5    198.828
s_axi_wvalid       input     north     M5    199.308
s_axi_wready       output    north     M5    199.404
s_axi_wdata[31:0]  input     north     M5    244.236 to 251.148
axi_clk            input     north     M5    244.332
s_axi_wstrb[3:0]   input     north     M5    246.732 to 248.940
core_clk           input     north     M5    260.940
scan_en            input     north     M5    261.516
scan_in[7:0]       input     north     M5    262.476 to 263.148
fb_data[63:0]      input     west      M4    51.468 to 62.604
fb_first           input     west      M4    59.820
fb_valid           input     west      M4    60.780
fb_ready           output    west      M4    60.876
fb_last            input     west      M4    61.164
tone_valid         input     west      M4    97.836
tone_index[10:0]   input     west      M4    99.180 to 102.924
tone_ready         output    west      M4    102.060
tone_data[95:0]    input     west      M4    112.620 to 127.020
chain_valid        output    east      M4    132.972
chain_ready        input     east      M4    133.356
chain_data[111:0]  output    east      M4    138.636 to 162.348
VDD                power     whole die M9    12 straps 1.6 um wide, x = 11.36 + 21.6 k
VSS                ground    whole die M9    12 straps 1.6 um wide, x = 8.16 + 21.6 k
================== ========= ========= ===== =========================================

The south edge has no pins. It faces the macro row inside the block.


Placement and routing over the block
====================================

The abstract blocks M1 to M7 over the whole die. The SoC may route over the
block on M8 and M9 only, where the block's power grid leaves room:

* M8 carries the block's horizontal straps in pairs, 1.6 um wide with 1.6 um
  between them, a pair every 21.6 um from y = 5.36 um. About 16.8 um is free
  between pairs.
* M9 carries the vertical straps, which are also the supply pins, in pairs
  every 21.6 um from x = 7.36 um, with the same 16.8 um free between pairs.

The abstract gives these straps as obstructions, merged pair by pair. The
block has no halo of its own. Its rows stop 2.16 um inside the die on every
side, and the west edge carries 177 pins on M4 within 81 um, so the SoC should
leave routing room along the west, east and north edges. The abstract
declares no symmetry, so each instance is placed as drawn.


Power
=====

``VDD`` and ``VSS`` are pins on M9: twelve straps each, 1.6 um wide, at a
pitch of 21.6 um, running the full height of the die and ending on the north
and south edges. ``VDD`` straps are centred at x = 11.36 + 21.6 k um and
``VSS`` straps at x = 8.16 + 21.6 k um for k = 0 to 11. Below them the block's
grid has M8 straps at the same pitch, sparse M7 straps, M5 and M6 straps at
5.4 um and M1 and M2 rails. The specification gives the grid in section Power
grid.

The supply limit of 3% per rail (18.9 mV at 0.63 V) covers the drop from the
SoC's bumps to the cells, and the drops of the two levels add. We take 1.0%
per rail (6.3 mV) as the block's share, which leaves 2.0% (12.6 mV) for the
SoC's grid down to the block's M9 pins.

* Sign-off of r15's release database (release 1.2) measured 0.85% (5.98 mV)
  on ``VDD`` and 0.82% (5.73 mV) on ``VSS`` inside the block (r14: 0.90%
  and 0.79%), fed at every M9 strap over its whole length. These figures are
  estimates, because the macros' power comes from their Liberty (1.5 mW each
  is assumed).
* The SoC should therefore hold every strap of both rails at its supply, best
  by M9 straps or bumps over each strap, not only at its ends.

Power at TT on the workload bench is in the README's status table.


Timing at the ports
===================

Every input is captured by a register at the port and every output comes
straight from a register, so no port path passes through a macro. The block
was closed against these outside shares of the cycle, which apply to inputs
and outputs alike:

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 35

   * - Ports
     - Clock
     - Outside share
     - Side
   * - ``tone_*``
     - ``core_clk``
     - 376 ps
     - west, encoder beside the block
   * - ``fb_*``
     - ``core_clk``
     - 470 ps
     - west, from the MAC
   * - ``chain_*``
     - ``core_clk``
     - 423 ps
     - east, IFFT buffers
   * - ``s_axi_*``
     - ``axi_clk``
     - 1035 ps
     - north, AXI interconnect
   * - ``scan_*``
     - both
     - 40% of the period
     - north, test controller

The shares count from the mean clock arrival at the block's registers, with
setup uncertainty of 28 ps on ``core_clk`` and 56 ps on ``axi_clk``, 8 ps of
hold uncertainty, 5% OCV, a ``BUFx4_ASAP7_75t_R`` driving every input and a
load of 10 fF on every output. ``txbf_func.sdc`` gives them as numbers, each
with a ``-reference_pin`` on the register whose clock arrival lies nearest the
mean at all three corners, and declares ``axi_clk`` as ``core_clk`` divided by
two. ``sta`` reads it alone, with warning 1062 because the divider lies
outside the block.

The timing models give each input a setup and a hold arc and each output a
clock-to-output arc, against the clock at the block's pin. They are written
without the input driver and without the derates, so the SoC applies its own
drivers and OCV. The following ports differ:

* ``core_rst_n`` and ``axi_rst_n`` have a setup arc only (see Resets).
* ``scan_mode`` has no arc, because it is held by case analysis in every mode.
* ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]`` have no arc, because the
  block ignores them (interface, section Registers).
* ``scan_en`` has setup and hold arcs. Inside the block it drives a tree of
  five to six buffers in series, whose arrivals spread over 165.2 ps at SS
  (r15). Scan capture runs at the shift clock.
* ``VDD`` and ``VSS`` appear as plain pins without arcs.

``write_timing_model`` builds each clock-to-output table from the arrival at
the pin with no load, to which it adds the port buffer's own delay at each load
of the table. That leaves out the wire from the buffer to the pin, which the
SoC's load slows too, and the slew at the pin. ``flow/views.tcl`` therefore
times every output flat in the same session, once for each of the seven loads
of the tables (1.44 to 92.16 fF) set on all outputs, with the corner's SPEF,
no derates and no input driver, for the latest and for the earliest arrival.
``flow/views_clock_output.py`` writes the rise and fall arrival after the
clock edge at the block's clock pin, and the slew at the pin, into the tables. The tables thus hold the boundary wire at
the corner's parasitics whatever its length, and the output pins declare no
capacitance, because a timing tool adds a pin's capacitance to the load of its
net and would count the wire twice. The setup and hold arcs need no such step,
since they are timed from the pin and include the wire to the first cell (at
most 1.0 ps with the pin driven ideally).

Each corner has two models. ``txbf_CORNER.lib`` holds the latest rise and
fall arrival and ``txbf_CORNER_early.lib`` the earliest, and their setup and
hold arcs are the same. The SoC should read the early model as the minimum
library of its corner (``read_liberty -min`` in OpenSTA) and the other as the
maximum, because hold at the block's outputs is otherwise read from the late
arrival. Even without derates the two differ, since the timer carries early
and late slews apart through the clock tree and the output register.

``flow/views_model_check.py`` reads each table at 10 fF plus the pin's own
capacitance, as ``sta`` does, and holds setup, hold and clock to output to
2 ps of flat timing at every port and corner. In the models of release 1.1's
database rebuilt at commit e462253, with that rebuild's sign-off SPEF (runs/r15,
section Timing models), clock to output lies within 0.2 ps of flat timing at
SS, TT and FF, and setup and hold within 1.0 ps. ``txbf_model_check.rst``
repeats the comparison for the database that the views come from.

The models handed over with release 1.1 (r14) were built before this step.
They declare the boundary net's capacitance on each output pin (up to
15.9 fF), and read that way their clock-to-output arcs are up to 7.6 ps short
of flat timing at SS, 9.1 ps at TT and 10.9 ps at FF, all at
``chain_data[21]``. The 45.4 ps given for them before came from reading the
tables at 10 fF alone. The SoC should allow that much on the outputs while it
uses those models.


Estimates
=========

These figures rest on models rather than on the layout alone, and the
documents mark them as estimates:

* ``fakeram_256x128`` has only a typical timing view. Sign-off uses it at
  every corner with 10% more derate, so the block's internal slack on paths
  through a macro is an estimate at SS and FF. The port arcs of the timing
  models do not pass through a macro.
* Power and IR drop take the macros' power from their Liberty, with 1.5 mW
  assumed for each macro.
* The parasitics are those of ASAP7's one set of extraction rules. Sign-off
  writes the same SPEF for SS, TT and FF, and only the cells' corners differ.


Scan
====

The block has eight chains. Chains 0 to 6 hold the ``core_clk`` flops and chain
7 the ``axi_clk`` flops, so no chain crosses between clocks. In release 1.2 the
core chains hold 1,081 or 1,082 flops and the AXI chain 161. ``txbf_scan.rst``
gives the chains of the database that the views come from, and
``txbf_scan_order.tsv`` gives every flop in shift order with its inversion.

* Shift with ``scan_mode`` and ``scan_en`` high and both clocks at 100 MHz in
  phase. ``scan_en`` is also the test enable of every clock gate.
* Capture with ``scan_en`` low and ``scan_mode`` still high, which takes the
  reset synchronizers out of the reset paths.
* In functional mode hold ``scan_en`` and ``scan_mode`` low.
* Every ``SDFHx1`` passes its bit on inverted, so a chain can invert.
  ``txbf_scan.rst`` says which chains do.

``txbf_shift.sdc`` gives the shift-mode constraints, with 40% of the 10 ns
period outside on every port.


Reference model and vectors
===========================

The model and its vectors are described in the reference model document
(Coelacanth-TXBF reference model). For the SoC team:

* ``make model`` runs the model's self-tests and its floating-point check,
  writes every vector again and compares it with ``tests/cases``.
* ``python3 model/txbf_model.py tone DATA K ENTRY`` gives the ``chain_data`` of
  one tone, and ``decode`` the store word of one staging record.
* The model and the vectors number the report groups on the report's
  subcarrier list, as ``CONFIG`` version 3 does (specification, section Entry
  rule). Firmware that uses a decoded full-band report at base 0 writes
  ``B(r) = G(S(r))`` with that rule in every row.
* The vectors of each bench run are ``tests/cases/NAME_KIND.hex``, with the
  feedback beats, the register script, the tones and the expected chain
  samples, as given in that document's section Vectors. An SoC test of one
  instance can replay them at the block's ports.


Status
======

Release 1.4 (ECO 2: report groups on the report's subcarrier list, version 3
in ``CONFIG``) is laid out anew with release 1.2's ports, pins and outline,
which ``frozen`` confirms, and is signed off: in run r24 its sign-off against
the release bars passed 30 checks (runs/r24_leaf_drivers.rst). The
README's status section gives the figures against each target and the open
items. Release 1.3 (r20), release 1.2 (r15) and release 1.1 (r14) were signed
off and are built at commit ca84851. Release 1.0, the routed database of r11,
was not signed off. The views of release 1.4 come from ``make views`` into
``build/views_eco2``, which also checks that the abstract gives release 1.2's
pins. Views handed over before commit 94946f9 have no early models.
