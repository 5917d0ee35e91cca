=========================================
r10 Register names, clock fixes, scan order
=========================================

Commit 9311127 at 8 threads, from synthesis to GDS in the build folder of r09.
The RTL and the outline are those of the freeze. Against r09 the run takes the
fixes of r09's ECO round into the flow ahead of detailed routing, keeps the
RTL's register names through synthesis, and stitches the scan chains again in
clock leaf order once the tree is built.

Causes and fixes
----------------

RTL match
  Sign-off's RTL check found 1,465 registers of r09 whose next state differed
  from the RTL. Its points file named three kinds of register without a partner.
  The coarse passes of synthesis widened the words of register arrays (the
  decoder's twelve 13-bit cosine words became three of 52 bits) and renamed
  them. The state machines ``u_regs.execute_select`` and
  ``u_ingest.report_pairs`` were recoded one-hot. Once the arrays were mapped
  early, the indexed sine tables of the CSD rotators and the decoder (a
  ``shiftpow2`` pattern of 512 ways) became ROMs whose read ports absorbed
  their address registers, so that 104 CSD phase and 26 decoder angle flops
  left synthesis without a name. Every register that these fed then differed.
  ``flow/synth_keep.tcl`` now maps register arrays to flip-flops, the tables to
  multiplexers (``bmuxmap``) and sets ``fsm_encoding`` to none before the
  coarse passes. Each step was found on a synthesis-only database
  (``signoff run --only rtl -D database=...1_synth``) before the full run.

Setup at SS
  r09's worst paths ran through one ``BUFx10`` on a 102-load net of a CSD sine
  table. ``flow/resize.tcl`` bounds fanout at 32 for the repair after
  placement (476 nets, 762 buffers), and setup is repaired to a 30 ps margin
  after the tree and after global routing, to cover the 17.7 ps that r09's
  worst path lost between global routing and sign-off.

Hold at the scan ports and hold buffers
  ``flow/scan_chains.tcl`` puts a ``BUFx2`` LVT buffer beside every
  ``scan_in`` and ``scan_out`` pin when the chains are first stitched, and
  the tree step stitches the chains again leaf by leaf before hold repair.

Clock pin slew
  The tree step moves the far registers of a leaf whose clock pins read over
  85 ps at SS on placement estimates to a twin of the leaf's driver, fed from
  the same branch. The first version hung the new buffer on the leaf net
  itself; tried on r09's placement it brought the far registers 80 ps later
  than the rest of their gate's group, so the twin replaced it.

Vt share
  The tree step swaps every clock network cell for its LVT twin (197 cells
  here: dummy loads and the ``core_clk`` port buffer).

ECO router stop
  The ECO round no longer rebuilds the wires of every neighbour of a changed
  cell (2,036 nets in r09, which did not prevent the stop). When the router
  stops with DRT-1231, the round reads the pin from the router's messages,
  removes the wires of every net of that cell and routes again, three times
  at most, before it falls back to a full reroute.

Trials before the run
---------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Database
     - Result
   * - ``signoff run --only rtl`` on synthesis with register arrays mapped early
     - synthesis only
     - 1,705 of 7,927 registers differ; 130 flops without a name (104 CSD phase, 26 decoder angle), and two state machines recoded one-hot
   * - the same with the tables as multiplexers and the encoding kept
     - synthesis only (commit 9311127)
     - every register, clock, reset and macro input proved equal; the pending row was the only failure
   * - ``clock_tree_synthesis -balance_levels`` against the stock arguments
     - r09's placement, tree only
     - the same tree in both: ``core_clk`` 383.5 to 479.7 ps on estimates at SS, 96.3 ps of skew, so it was dropped
   * - the tree step with port buffers, leaf split and leaf-order chains
     - r09's placement
     - 1,942 hold buffers after repair (5,573 in r09), setup +4.4 ps and hold +15.0 ps on estimates

A first start of this run, with arrays mapped early only, was stopped in its tree step
once a synthesis trial showed the phase and angle registers keeping their names.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis
     - 7.3
     - 82,776 cells, 10,587 um2, 7,733 flip-flops, none without its RTL name
   * - floorplan
     - 2.9
     - as r09
   * - placement and repair
     - 9.9
     - 8 scan chains (7 of 1,081 or 1,082 ``core_clk`` flops, 1 of 161), 16 scan port buffers, 762 buffers on 476 nets over the fanout bound
   * - clock trees and repair
     - 19.4
     - 8 macro clock buffers, 197 cells swapped to LVT, 12 ``axi_clk`` root buffers, 2 leaves split and 1 leaf driver upsized, chains stitched again, 1,577 hold buffers, setup +30.0 ps and hold +15.0 ps on estimates
   * - global routing and repair
     - 16.5
     - no overflow, 42 buffers and 187 cells resized for setup (+30.1 ps on estimates), 147 hold buffers
   * - detailed routing
     - 106.7
     - 0 violations after 7 passes (25,107, 3,394, 2,475, 77, 14, 14, 0), 519,531 um of wire, 921,641 vias, 31.2 GB peak
   * - finish and GDS
     - 8.7
     - ``6_final.odb``, ``6_final.gds``

.. code-block:: text

   clock: 197 clock network cells swapped to LVT
   clock: axi_clk mean arrival 18.3 ps ahead of core_clk
   clock: 8 of 9 registers of clknet_3_5__leaf_u_seq/s2_clk, 88.8 um from its driver, moved to clock_split_buf_0 at (86.6, 111.8)
   clock: 10 of 11 registers of clknet_3_5__leaf_u_seq/s3_clk, 86.3 um from its driver, moved to clock_split_buf_1 at (123.8, 109.6)
   scan chains: chain 0 has 1081 flops
   [INFO RSZ-0032] Inserted 1577 hold buffers.
       final |  ... |   30.012 | ... |      0 | u_csd/cosine_digits\[0\]\[7\]$_DFF_P_/D
   [INFO GRT-0018] Total wirelength: 661931 um
       final |  ... |   30.138 | ... |      0 | u_csd/cosine_digits\[3\]\[7\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 147 hold buffers.

Hold buffers
------------

``make report-hold`` counts the hold buffers of a database by the pins that
they protect and by whether launching and capturing registers share a clock
leaf. After the tree step, r09 had 5,573 hold buffers and r10 has 1,942. The
cut is in the scan links between leaves, which the leaf-order chains remove
but for one link at each change of leaf.

.. list-table:: Hold buffers after the tree step (``4_cts.odb``)
   :header-rows: 1

   * - Capture, launch, leaf
     - r09
     - r10
   * - scan input from a register on another leaf
     - 3,154
     - 433
   * - scan input from a register on the same leaf
     - 38
     - 148
   * - several kinds of pin from a register
     - 1,383
     - 314
   * - data input from logic
     - 391
     - 473
   * - other cells from an input port
     - 434
     - 467
   * - other cells, macros, scan port inputs
     - 173
     - 107
   * - total
     - 5,573
     - 1,942
   * - area, um2
     - 406.3
     - 141.6

The buffers behind input ports protect the port registers against the
outside hold budget of the constraints, and the data inputs from logic are
functional paths between leaves of different arrival.

Clock skew
----------

We aim the ``core_clk`` tree at 60 ps of skew at SS. The tightest stage
(edge 12 of the specification's section Pipeline and latency) takes about
814 ps of the 941 ps period with LVT cells, the setup uncertainty 28 ps and
5% OCV on the stage about 40 ps, which leaves about 60 ps between launch and
capture clocks. The tree of this run misses that aim.

.. code-block:: text

   clock_tree slow: core_clk 7580 registers, insertion delay mean 359.4 ps (306.3 to 406.7), skew 100.4 ps
   clock_tree slow: axi_clk 161 registers, insertion delay mean 369.5 ps (365.6 to 375.6), skew 10.0 ps
   PASS clock_tree slow: trees 10.2 ps apart (limit 30 ps)
   clock_tree fast: core_clk 7580 registers, insertion delay mean 219.2 ps (182.3 to 254.2), skew 71.9 ps
   PASS clock_tree fast: trees -3.4 ps apart (limit 30 ps)

On the tree step's database (placement estimates at SS) the spread has three
parts. The registers behind ``u_store/read_clk``, the gate of the macro read
registers, arrive first, about 30 ps ahead of the mean of the other gated
groups. The ungated leaves on the branches that also feed the macro clock
buffers arrive last, since those buffers load their branch after the tree
is balanced. Between them the ungated tree itself spreads by about 100 ps
on estimates. The tree builder balances gated against free branches only
coarsely (17 delay buffers), and no step of the flow balances them after the
macro buffers are added. Both are left for the next run.

Sign-off of the routed database
-------------------------------

``make signoff`` at commit 2524a65 judged ``6_final`` in full, in about 45 minutes
at 8 jobs, and wrote its figures to ``runs/signoff.csv``. Its verdict was
SIGNOFF FAIL with 25 checks passed: setup and hold passed in both modes at
every corner, so the only failure was the pending row of r09's setup miss,
which had nothing left under it, and clocks and electrical stayed open.
The RTL check passed in full on the routed netlist, and the ECO stage was
not run.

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
     - +0.0015
     - +0.0270
     - +0.2222
     - +0.0177
     - +0.2821
     - +0.0055
   * - shift
     - +5.3920
     - +0.0270
     - +5.5645
     - +0.0177
     - +5.6459
     - +0.0055

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2124 s
   FAIL  slack        36 of 37 items passed, 389 s
         fail pending/*: nothing fails under the pending row txbf:slack: remove the row
   OPEN  clocks       14 of 16 items passed, 1314 s
         fail slew/func/TT: 93.204 ps (at most 60), u_seq/tone_samples[34]$_DFF_P_/CLK; 28 of 7733 pins over
   OPEN  electrical   11 of 13 items passed, 380 s
         fail slew/func/SS: 3 pins over; worst u_store/g_channel[0].u_host_gate/u_cell/ENA 0.3707 ns (at most 0.32)
   SIGNOFF FAIL txbf (not signed off): 25 passed; failed: slack; open: clocks, electrical

The worst setup path at SS now runs from ``u_axi/req_addr[5]`` into
``u_regs/ru_read[11]`` with 1.5 ps to spare, against r09's -18.2 ps through
the CSD sine table. Global routing had repaired it to the 30 ps margin, so
the loss to sign-off grew to about 29 ps. The worst hold slack is 5.5 ps at
FF, from ``u_ingest`` into an address pin of a staging macro.

The clock slew misses sit on the twin buffers of the two leaves that the
tree step split. Each of those leaves had its driver near x = 75 um and
far registers on both sides of it, near x = 16 and x = 162 um. Both groups
were farther than half the farthest, so both moved to one twin at their
common centroid, whose net spans 146 um. The split must cluster the far
registers by place, one twin per cluster.

The electrical misses are the enables of the three ``u_store`` host clock
gates, which one ``NAND2x1`` drives across 75 um. Neither repair after
placement nor after global routing took the net.

Figures of the run: power 59.8 mW on the workload at TT (macros 36.0, clock
network 7.8, leakage 1.1 mW; activity without cell delays and macro power
from Liberty, so an estimate), static IR drop 0.88% on ``VDD`` and 0.90% on
``VSS`` (estimate), DRC 0 beyond the 37,869 markers of the rules that stock
blocks also break, LVS clean, mutants 27 of 30 and 18 of 20 in control logic
(the survivors of r09), coverage 99.9% of lines and 98.6% of branches,
87,501 placed cells in 11,725 um2, utilization 55.3%, 519,531 um of wire.

The project's own checks passed on the same database: four-state reset,
scan shift (8 chains, 7,733 flops, 1,162 shift cycles), clock tree (above),
Vt share (SLVT 0.4% of 87,501 cells, all 1,859 clock buffers and inverters
LVT), bench figures and the final floorplan check (utilization 55.3%,
channels 18.3 to 25.5% full).

What this run decided
---------------------

* The RTL match is closed: register names kept through synthesis let every
  proof pair its registers, and the check passed on the routed netlist.
* Setup and hold are met at every corner in both modes, with 1.5 ps of setup
  at SS. The 30 ps margin at global routing did not cover the loss to
  sign-off on the new worst path, so the next run keeps it and the ECO
  round repairs what sign-off's parasitics show.
* The leaf-order chains cut the hold buffers after the tree from 5,573 to
  1,942 and their area from 406 to 142 um2.
* After this run the split groups a leaf's registers by place (single
  linkage within 25 um) and gives every far group its own twin. Tried on this
  run's placement after a fresh tree, the two split leaves gave four groups,
  none wider than 20 um; the slew that the test read back did not change
  after the edit, so the effect on clock slew is not measured yet.
* After this run repair takes slew to 20% under the limit (``SLEW_MARGIN``).
  On placement estimates of this run's globally routed database the
  ``u_store`` gate enables read 304 ps, against 371 ps in sign-off.
* Next run: both of the above through a full flow, balance the branches that
  feed the macro clock buffers, then ``make release``, whose ECO round and its
  DRT-1231 handling have not yet run on a routed block.
