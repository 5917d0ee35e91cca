===========================================
r09 Routed block, ECO round and release
===========================================

Commit 0115218 at 8 threads, from synthesis to GDS in a new build folder, then
the ECO stage. The RTL and the outline are those of the freeze (r08). Against
r08 the tree step gives each macro a clock buffer of its own beside the leaf
driver of its nearest ungated register, stops the ``axi_clk`` root buffers
with ``axi_clk`` estimated 28 ps ahead of ``core_clk`` (r08's routing shift),
and names those buffers apart from their nets. The ECO stage splits clock
leaves that reach far registers, repairs antennas after its routing, and
falls back to a full reroute on the old guides if its router stops on a pin
without access.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - global placement
     - 6.5
     - as r08 (same netlist and outline)
   * - repair, detailed placement
     - 5.8
     - no violation
   * - clock trees and repair
     - 13.8
     - 8 macro clock buffers (``BUFx8``, 5.6 to 16.1 um from the nearest register), 11 ``axi_clk`` root buffers, 7,789 hold buffers
   * - global routing and repair
     - 16.5
     - no overflow, 20 buffers and 18 cells resized for setup (+1.0 ps), 262 hold buffers, setup -0.5 ps after them
   * - detailed routing
     - 107.4
     - 0 violations after 7 iterations, 520,405 um of wire, 923,970 vias, 31.4 GB peak
   * - finish and GDS
     - 8.3
     - ``6_final.odb``, ``6_final.gds``

Global routing used 34.9% of M2, 26.6% of M3, 18.7% of M4, 4.6% of M5, 13.3%
of M6 and 0.1% of M7, with no overflow. Detailed routing went from 24,891
violations after the first pass to 3,447, 2,256, 48, 6, 5, 5 and 0.

.. code-block:: text

   clock: axi_clk mean arrival 287.5 ps ahead of core_clk
   clock: axi_clk mean arrival 37.0 ps ahead of core_clk
   [INFO RSZ-0032] Inserted 7789 hold buffers.
   [INFO GRT-0018] Total wirelength: 663203 um
   [INFO DRT-0199]   Number of violations = 24891.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 520405 um.

Clock slew diagnosis
--------------------

r08's sign-off found 38 register clock pins at 147 ps at TT, against the
specification's 60 ps. On this run's ``4_cts.odb`` (slow corner, placement
parasitics, clock wires on M5) the worst register clock pins read 107 to
129 ps, all on six leaves behind the clock gates ``u_seq/s2_clk``,
``u_seq/s3_clk`` and ``u_mapper/r_clk``. Each of those leaves holds a few
registers of the gate's group near x = 30 um and the tone index registers
(``s2_index``, ``tone_number``, ``r_index``) near x = 160, y = 111 um, with
its ``BUFx8`` driver between them, about 100 um from the far registers. The
macro clock pins were not the cause. Moving each far group to a ``BUFx4`` of
its own at its centroid, tried on the same database, brought the worst
register clock pin to 76 ps at SS on estimates.

.. code-block:: text

   SLEW 128.787430 {u_seq/s2_index[3]$_DFF_P_/CLK} clknet_3_5__leaf_u_seq/s2_clk
   NET clknet_3_5__leaf_u_seq\/s2_clk 12 pins bbox x 75.2-164.1 y 111.5-128.5 driver 75.17 124.47 BUFx8_ASAP7_75t_L
   eco: 7 of 11 registers of clknet_3_5__leaf_u_seq/s2_clk, 101.9 um from its driver, moved to clock_split_buf18072 at (160.0, 111.7)
   WORST after 76.418289 u_seq/tone_nss[2]$_DFF_P_/CLK

ECO round
---------

``make eco`` ran sign-off's parasitics on ``6_final`` and then
``flow/eco.tcl`` at 8 threads. Its timer, on sign-off's SS and FF SPEF, read
the same worst setup slack as sign-off's own run on the same database
(-18.2 ps), so the 24 ps gap of r08 did not recur.

.. code-block:: text

   eco: 0 instances renamed apart from nets
   eco: 242 clock network cells swapped to LVT
   worst slack max -18.2
   worst slack min 1.2
   eco: buffer added at input scan_in[5]
   eco: buffer added at input scan_in[6]
   eco: buffer added at input scan_mode
   eco: 6 clock leaves split, 0 leaf drivers upsized
   [INFO RSZ-0038] Inserted 5 buffers in 4 nets.
       0* |  ... |   -7.832 | ... |     31 | u_regs/ru_read\[8\]$_DFFE_PP_/D
    final |  ... |   20.177 | ... |      0 | u_csd/cosine_digits\[1\]\[7\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 15 instances: 0 up, 0 up match, 0 down, 15 VT
   [INFO RSZ-0032] Inserted 22 hold buffers.
   eco: 52 new or resized cells
   eco: 113 nets rerouted
   eco: 2036 more nets rerouted beside the changed cells
   [INFO DRT-0199]   Number of violations = 7596.
   [INFO DRT-0199]   Number of violations = 959.
   [ERROR DRT-1231] Pin u_store/g_channel\[1\].host_word\[96\]$_DFF_P_/SE does not have access point
   eco: detailed routing stopped (DRT-1231); every signal wire is rebuilt on its guides
   eco: 88243 nets rerouted in full

The round met its own targets (setup +20.2 ps with the 20 ps margin, hold
+5.2 ps with the 5 ps margin) before routing. Rebuilding the wires beside
each changed cell did not prevent the router's stop: it stopped again in its
third pass, 45 minutes in, on a pin of an unchanged register of
``u_store/g_channel`` (r08 stopped on ``u_store/g_channel[0].host_word[81]``,
this run on ``g_channel[1].host_word[96]``). The fallback, a full reroute on
the old guides, would have taken about as long as the first detailed route
(107 minutes), and was stopped so that the sign-off run of
``6_final`` below could finish in this session. No release database exists
from this run.

The ECO's first attempt ran beside a full sign-off run of ``6_final``, which
the kernel's out-of-memory killer stopped (the router held 32 GB, the
sign-off run 12 GB and its tools more). Sign-off was then run again alone.

Sign-off of the routed database
-------------------------------

``signoff run signoff/txbf.toml -D database=6_final -j 14 --record`` of
commit 1191ec2 judged ``6_final`` in full (about 35 minutes). Its verdict
was SIGNOFF FAIL: besides the misses below, six rows of ``signoff/pending``
still named r08's unreadable netlist and now had nothing under them
(equivalence, structure, power, IR drop, parasitics, record), which a run
counts as failures. The pending file was then rewritten from this run.

.. list-table:: Worst slack of each mode and corner, ns
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - -0.0182
     - -0.0019
     - +0.2268
     - +0.0033
     - +0.2838
     - +0.0011
   * - shift
     - +5.4700
     - -0.0019
     - +5.6007
     - +0.0033
     - +5.6750
     - +0.0011

.. code-block:: text

   fail setup/func/SS: -0.018222 ns (at least 0), u_csd/phase[0][3]$_DFF_P_/QN to u_csd/sine_digits[0][4]$_DFF_P_/D; 11 of 16605 endpoints miss, by 0.08183 ns in all
   fail hold/func/SS: -0.001921 ns (at least 0), scan_in[6] to u_seq/base_table[15][5]$_DFFE_PP_/SI; 2 of 16601 endpoints miss, by 0.003269 ns in all
   fail slew/func/FF: 26 pins over; worst u_csd/_39422_/A1 0.3396 ns (at most 0.32), u_csd/_39423_/A 0.3395 ns (at most 0.32)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[5], scan_in[6]
   fail slew/func/TT: 141.88 ps (at most 60), u_seq/s2_index[3]$_DFF_P_/CLK; 40 of 7759 pins over
   fail registers: 1465 of 7435 registers' next states differ from the RTL
   fail macros: 12 of 1112 macro inputs differ from the RTL: u_staging_bank1.u_macro/wd_in[10], ...
   fail synth/test=workload: fails from seed3: BENCH FAIL chain sample 7ffe0006e5a00080000167ffe000 with no tone outstanding (edge 1)
   fail other/core_rst_n: core_rst_n, axi_rst_n: matches no crossing that an earlier entry has not taken

The worst setup path (SS) runs from the CSD phase register through the
placement buffer ``u_csd/place9078`` (``BUFx10``), which drives 102 loads of
the sine table: its far loads see 167 ps of slew and the NAND2 behind it
takes 235 ps. The same net gives the electrical check's worst slews (up to
339.6 ps at FF against 320 ps). The ECO round split it and resized the path
for +20.2 ps on the same timer. The clock slew misses are the tone index
registers of the clock slew diagnosis above, 141.9 ps at TT.

Gate simulation failed on both netlists at the first edge, because the bench
took a chain sample before the reset at time zero had acted, from the
random start state that sign-off gives the registers. With the chain port
judged only from that reset's logic window on (commit 96b045c),
``signoff run ... --only bench,gatesim`` passed all 22 runs on the
synthesised and the routed netlist. The crossings entry for the reset
bypass in shift mode matched nothing, since only the functional mode is
searched, and was removed in the same commit.

The RTL check found 1,465 of 7,435 registers whose next state differs from
the RTL (666 differ, 799 without a partner, 168 undecided by proof), most in
``u_regs.host_wdata``, ``u_decoder.element`` and ``u_decoder.dec_wdata``, and
12 write-data inputs of the staging macros. Equivalence proves the routed
netlist equal to the synthesised one, and the gate simulation passes on
both, so the difference lies between the RTL and synthesis as this check
reads them. Its cause has not been found.

Figures of the run, written to ``runs/signoff.csv``: power 60.0 mW on the
workload (TT; activity from a run without cell delays, macro power from
Liberty only, so an estimate), static IR drop 0.78% on VDD and 0.86% on VSS
(5.5 and 6.0 mV, limit 3%), cell area 11,882 um2, wire 520,406 um, core
41,849 um2, die 43,687 um2.

DRC: 0 judged markers on 92 of the 459 windows; 37,888 markers in the 17
rules that stock blocks break too, by rule: V4.M5.AUX.2 11,750, V7.M8.AUX.2
6,678, V2.M3.AUX.2 5,437, M1.S.2 3,108, V5.M6.AUX.2 3,008, V6.M7.AUX.2 2,826,
LIG.S.4-5 2,762, M4.S.5 1,348, V1.S.4 582, M1.S.6 125, M5.S.5 102,
LIG.LISD.S.7 68, M4.S.3 35, V0.S.1 26, M4.S.4 19, GATE.ACTIVE.S.4 12,
M1.S.4-5 2. LVS: clean (metal and vias traced to the cell pins; the kit has
no LVS deck). Antennas: the kit has no antenna rules; the router reported 0.
Mutants: 27 of 30 (90%) and 18 of 20 in control logic (90%), against
bars of 85% and 70%. The survivors are 12, 17, 19 and 94, which the README
explains, and 103, new in this draw: ``u_decoder.emit`` stuck at 1 in
``emit && column_index[STAGES] == 2'd3``, in the logic of
``u_decoder.dec_entry``. The store reads ``dec_entry`` only while ``dec_wr``
is high, and every ``dec_wr`` comes with a fresh load from the same
``out_group``, which changes only on a real emit, so no port can show it; the
mutant tool did not prove this.

Own checks on 6_final
---------------------

.. code-block:: text

   PASS xreset: no unknown control output in 1165 sampled core cycles over 3 reset orders
   PASS scan_shift: 8 chains, 7759 of 7759 scan flops, longest 1086, 1166 shift cycles with no X
   FAIL vt_share: 242 clock buffers are not LVT (BUFx12f_ASAP7_75t_SL, CKINVDCx10_ASAP7_75t_SL, CKINVDCx11_ASAP7_75t_R, CKINVDCx5p33_ASAP7_75t_R)
   PASS utilization: 55.7% of a 41849 um2 core (cells 12059, macros 11236 um2; 56% within 1.5 points)
   INFO channel_density: channel at x 51.93 to 66.96 um, cells take 17.9% of its area
   INFO channel_density: channel at x 100.42 to 115.45 um, cells take 26.2% of its area
   INFO channel_density: channel at x 148.91 to 163.94 um, cells take 24.1% of its area
   INFO channel_density: channel at x 197.40 to 212.44 um, cells take 26.0% of its area
   clock_tree slow: core_clk 7606 registers, insertion delay mean 361.6 ps (303.4 to 404.4), skew 101.0 ps
   clock_tree slow: axi_clk 161 registers, insertion delay mean 358.7 ps (354.4 to 364.0), skew 9.5 ps
   clock_tree slow: axi_clk mean arrival minus core_clk mean arrival -3.0 ps (limit 30 ps)
   clock_tree slow: core_clk 291 port registers from -6.8 to +13.6 ps of the mean arrival
   clock_tree fast: core_clk 7606 registers, insertion delay mean 220.6 ps (189.4 to 247.0), skew 57.7 ps
   clock_tree fast: axi_clk mean arrival minus core_clk mean arrival -11.1 ps (limit 30 ps)
   PASS clock_tree slow: trees -3.0 ps apart (limit 30 ps)
   PASS clock_tree fast: trees -11.1 ps apart (limit 30 ps)

The ``axi_clk`` tree came out 3.0 ps ahead of ``core_clk`` at SS after
routing, against 37.0 ps ahead on placement estimates: a routing shift of
34 ps, near r08's 27.7 ps. The checks read sign-off's own SS and FF SPEF
(``make check-clock-tree CLOCK_TREE_PARASITICS=...``).

Second whole run
----------------

With the rewritten pending file, the bench fix and the crossing entry
removed (commit b275194), ``signoff run signoff/txbf.toml -D
database=6_final -j 13 --record`` ended:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 1104 s
   PASS  crossings    3 of 3 items passed, 212 s
   PASS  power        4 of 4 items passed, 914 s
   PASS  ir           2 of 2 items passed, 1201 s
   OPEN  rtl          0 of 1 items passed, 398 s
           error run: read_slang: yosys exited with -9: no output
   SIGNOFF OPEN txbf (not signed off): 24 passed; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The RTL check's reader was killed by the kernel for lack of memory (a CI
run shared the machine at that time), so that check gave no figure in
this run; the figures above come from the first run. Every other figure
equalled the first run's.

What this run decided
---------------------

* The ECO round's timer agrees with sign-off when it reads sign-off's SPEF
  (-18.2 ps both), so a margin of 20 ps is enough for setup.
* The clock slew misses come from leaves that reach far registers, not from
  the macro clock pins; the ECO's leaf split is the fix, not yet routed.
* The ECO's incremental detailed route stops on DRT-1231 at a pin of an
  unchanged ``u_store/g_channel`` register even with the wires around every
  changed cell rebuilt. The next attempt has to find why that pin loses its
  access points (a new neighbour from legalization is the suspect) before it
  spends another 45 minutes of routing.
* Every fix of the ECO round except the Vt swaps moves or adds cells, and
  so needs the router. The next flow run moves them ahead of detailed
  routing, where the router takes them in its one full pass: the leaf split
  into the tree step (tried there on this run's ``4_cts.odb``), the port
  buffers beside scan stitching, and setup repair after global routing with
  a margin that covers the 17.7 ps this run lost between global routing
  (-0.5 ps) and sign-off (-18.2 ps). The ECO round on the routed database
  then only swaps cells of the same footprint.
