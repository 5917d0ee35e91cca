=============================
Coelacanth-TXBF design review
=============================

Before design work the plan was reviewed independently of its writing, from
the requirements and the plan alone. The review worked concrete cases through
it (tone plans, reset edges, stall phases, owner changes, bad reports, stage
delays and store capacity), recomputed its budgets and kept only faults that
could be shown with a failing case. Findings R1 to R17 come from that review.
The plan was then changed, and the changed parts were reviewed again in the
same way, which gave S1 to S4.

The last column names the bench run (``+test=...``), the sign-off step or the
run record that must cover each finding. The every-L run builds the same bench
at each ``L`` from 3 to 8. Results are recorded in runs/, and this table does
not claim that any of them has passed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - In an HE160 PPDU with eight 242-tone RUs, tone -770 lies between 26-tone RUs 9 and 10 but belongs to the 242-tone RU that RU 10 starts. Taking the RU below steered it with the previous user's matrix, and likewise at -495, -253, 12, 254, 529 and 771. Tone -1012 had no RU.
     - serious
     - The 26-tone RU that starts a larger RU takes the larger RU's first tone as its start, which gives the 74 start tones of the specification.
     - ``+test=ru_map``
   * - R2
     - With only a registered ``chain_ready`` the output register loads the next sample at the edge where the IFFT refuses the current one, and that sample is lost.
     - serious
     - The pipeline advances when the registered ready is high or the output register is empty, and a tone takes at least two product cycles at every ``L``, so samples reach the output register at least two advancing edges apart. A refused sample then stays in the output register until the first edge with ``chain_ready`` high, and the next sample cannot load before that edge. The raw ``chain_ready`` drives only the ``chain_valid`` register. The specification gives the argument in section Stall.
     - ``+test=stalls`` (random one-cycle pulses at every phase of the tone slot)
   * - R3
     - A stall right after a store read is seen only after chip enable has dropped, so ``rd_out`` is undefined when the read register finally loads.
     - serious
     - Chip enable stays high, with the address held, until the read register has taken the data.
     - ``+test=stalls`` (drops at every phase of the tone slot)
   * - R4
     - The stock ``fakeram_256x128`` model ORs each write into the old word, so an entry written twice reads back a mix.
     - serious
     - The project carries its own behavioural model, in which a write replaces the word and ``rd_out`` is undefined after a cycle without chip enable.
     - ``+test=host_store``
   * - R5
     - Counted between port transfers the pipeline took 13 cycles, not 12, and its spare cycle would have broken the latency limit.
     - minor
     - Latency is defined from transfer edge to transfer edge and the pipeline is recounted to exactly 13.
     - ``+test=workload``, ``FIGURE latency_cycles``
   * - R6
     - A beat taken at the edge where the synchronized reset clears the logic was accepted and then wiped. On a core reset alone the AXI front end learnt of it up to two core edges late.
     - serious
     - Every ready register clears from an earlier reset tap than the logic behind it.
     - ``+test=core_reset``, ``+test=axi_reset``
   * - R7
     - With ``chain_ready`` low through a core reset every stage clock gate stays off, the valids never clear, and old tones come out afterwards or go unknown in a four-state run.
     - serious
     - The gate enables are forced on while the core reset is asserted.
     - ``+test=core_reset`` with ``chain_ready`` low, four-state simulation
   * - R8
     - ``tone_ready`` reacted one edge late. A tone accepted on the first stalled edge went into a register whose clock was off, and a tone accepted at the edge where ownership left MAPPER reached the macros under the decoder.
     - serious
     - The input register holds that tone until stage 1 can take it, and ``tone_ready`` is low while it is full. Leaving MAPPER waits for an edge with ``tone_ready`` low and no transfer, then for an empty pipeline.
     - ``+test=stalls``, ``+test=owner``
   * - R9
     - After a core reset at beat 300 of 768 the ingest read beat 301 as a header, and a header of 500 groups at base 400 wrapped and overwrote other users' entries.
     - serious
     - The ingest checks every header field and the beat count and drops a failing report before any store write, with an error code. It resynchronizes after a reset (on ``fb_first`` since S2).
     - ``+test=bad_reports``, ``+test=core_reset``
   * - R10
     - An AXI reset alone left a half-written 384-bit entry in the store window, so HOST never became idle and an owner change hung.
     - serious
     - The window writes the macros only on its last word, and an owner change or an AXI reset discards a half-filled window.
     - ``+test=axi_reset`` (reset after 5 of 12 words, then tones)
   * - R11
     - At ``L`` = 8 a registered ready alone left the output skid unbounded.
     - minor
     - R2's fix removes the skid. At ``L`` = 8 a tone still takes two product cycles, the least spacing for which the argument holds, so one output register is enough.
     - every-L run, ``+test=stalls`` at ``L`` = 8
   * - R12
     - The mapper's idle test ended at the read register. At ``L`` = 3 the lanes read it until edge 10 while a host read could reload it.
     - minor
     - Leaving MAPPER waits for an empty pipeline, and host reads have their own capture register.
     - every-L run, ``+test=owner`` at ``L`` = 3
   * - R13
     - At ``L`` = 3 six product cycles push the chain transfer to edge 15, above the 13-cycle limit.
     - minor
     - No design change. The specification states it, and ``L`` = 3 cannot be chosen while the limit stands.
     - every-L run, latency printed for each ``L``
   * - R14
     - The CSD final add, rounding, saturation and skid select at edge 12 came to about 960 ps at SS with LVT cells, against 941 ps.
     - serious
     - Rounding by a compound adder, the stage budgeted in the specification, SLVT cells allowed there (about 1,500 cells, well inside the 25% cap), and a reserve edge from removing the channel address register. The stage's current estimate, and why removing the channel registers no longer frees an edge, are in the stage budget of the specification (see T7).
     - placed timing at SS with scan, clock gates, OCV and uncertainty, slack of this path in runs/
   * - R15
     - A 26-tone RU spans group offsets 0 to 6, so 74 separately steered RUs needed 518 entries against 512.
     - serious
     - The plan clamped the offset at 5 (444 entries). S1 replaced the clamp by the report-grid rule, and the remaining shortfall is accepted as a limitation (see below).
     - ``+test=ru_map`` (74 RUs on their own bases)
   * - R16
     - The macro's 218 ps read figure left out OCV. With the typical-view derate and OCV it is about 252 ps, and the setup about 55 ps.
     - minor
     - The specification quotes both as estimates.
     - placed timing of the read register path, runs/
   * - R17
     - Sign-off counts port budgets from the mean clock arrival, so a port register behind a clock gate loses the gate's delay from its budget.
     - minor
     - Port registers sit on ungated branches near the mean arrival.
     - sign-off clocks check, skew script
   * - S1
     - The plan's offset ``(k - S(r)) >> 2`` counts groups from each RU's start, while a report numbers them on its subcarrier list. Tones -982 and -981 of RU 1 are in report group 7 but got offsets 0 and 1, and -985 (group 6) shared offset 0 with -982. No choice of base let a decoded report steer every tone with its own group, and the clamp steered offsets 6 to 8 with group 5.
     - serious
     - The store is addressed on the report's four-tone grid, ``e = (B(r) + G(k) - G(S(r))) mod 512``, with no clamp, where ``G(k)`` is the place of the tone's group on the report's subcarrier list (specification, section Entry rule).
     - ``+test=ru_map``, ``+test=codebooks``, ``+test=report_load``, ``+test=axi +then=report_grid``
   * - S2
     - After a core reset between two reports, the rule of dropping beats through the next ``fb_last`` discarded the whole next report, although it arrived complete.
     - serious
     - A new port ``fb_first`` marks the header beat. After a reset the ingest discards beats only until one with ``fb_first``.
     - ``+test=core_reset`` (complete report after the reset)
   * - S3
     - The decoder counted as idle between entry writes, so an owner change could take effect in the middle of a report and the mapper steered with half new and half old entries.
     - serious
     - The decoder is busy from the edge at which it starts a report to its last entry write, and a change waits for it. Busy rises more than 40 cycles before the first entry write, so a change requested while the decoder pipeline fills cannot take effect before that write. The decoder starts no report while a change away from DECODER is pending.
     - ``+test=owner``
   * - S4
     - An IFFT that raises ``chain_ready`` only after it sees ``chain_valid`` never got a sample, because with the registered ready alone as the advance the pipeline never moved.
     - serious
     - The pipeline advances when the registered ready is high or the output register is empty.
     - ``+test=stalls`` (IFFT that waits for ``chain_valid``)

Review of the changed plan
==========================

A further review covered the later changes to the plan: the removal of the
output skid, the report-grid entry rule, ``fb_first``, the decoder busy
window, the AXI reset rules and the stage budget. This review read only the
requirements, the specification and the interface, and worked cases by hand
and with small scripts. It gave T1 to T9. As in the first table, the last
column names what must cover each finding and does not claim that it has
passed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - An ``OWNER_CTRL`` write whose effect lands on the edge at which the decoder starts a held report could switch the owner away from DECODER while the decoder becomes busy, so a report could be half applied.
     - serious
     - A change takes effect no earlier than the edge after the write that requests it, so at that edge the decoder is already busy and the change waits for the report's last entry write.
     - owner run, sweep of the write around the decoder start
   * - T2
     - With pacing counted in raw cycles, a tone held in the input register by a stall could enter stage 1 one advancing edge behind the previous tone, which breaks the two-edge spacing at the output register.
     - minor
     - Pacing counts advancing edges, so a tone enters stage 1 at least ``ceil(16/L)`` advancing edges after the previous one. The RTL already did this.
     - ``+test=stalls`` (drop right after a tone enters)
   * - T3
     - The plan said that the next sample may load at the edge at which a refused sample leaves. At that edge ``ready_q`` still holds the refusal and ``chain_valid`` is high, so the edge does not advance.
     - minor
     - Corrected. The edge does not advance, and ``chain_valid`` is low for at least one cycle after a refused sample leaves.
     - ``+test=stalls``
   * - T4
     - With the staging handed over at the last beat, the decoder's first read could meet the ingest's last record write on one macro for reports of 256 groups or fewer.
     - minor
     - The handover comes after the ingest's last record write, and ``FB_STATUS`` states when the report shows as held and when decoding can start. The RTL already did this.
     - ``+test=codebooks``, ``+test=report_load``
   * - T5
     - The outcome of a beat that breaks two rules at once (``fb_first`` inside a report on a beat that also breaks the length rule, or a failing header inside a report) and of a beat without ``fb_first`` outside a report was not stated.
     - minor
     - Code 7 wins over a length error and is counted once. The beat is then judged as a header, and its own failure is a second drop whose code is shown last. A beat without ``fb_first`` outside a report is discarded with no code and no count.
     - ``+test=bad_reports``
   * - T6
     - An AXI reset alone during the hand-over of an access could leave a stale response on the core side, or commit a window capture that the reset had just cleared.
     - minor
     - The core side's response state and the commit follow the AXI reset tap.
     - ``+test=axi_reset``, sweep of the reset around the hand-over
   * - T7
     - The edge 12 budget left out the load-enable select that holds the output register under a stall.
     - minor
     - Budget row corrected. The stage is estimated at 814 ps with LVT cells and may use SLVT cells.
     - placed timing of the ``chain_data`` endpoints, runs/
   * - T8
     - The stall budget ignored that the clock gates see the clock earlier than the registers below them, by the gate and its subtree.
     - minor
     - Budget row corrected by one ``ICGx1`` and two buffer levels.
     - clock tree run
   * - T9
     - The text on AXI during a core reset said that no AW, W or AR is accepted while any core tap is asserted, against the reset table, in which a transfer can still complete at ``R + 1`` or ``R + 2``.
     - minor
     - Corrected. A transfer can complete at the first ``axi_clk`` edge after ``R``, and that access waits and is served after the reset.
     - ``+test=core_reset``

Review of the changes at RTL freeze
===================================

The outline, the macro row and the clock tree plan changed after the first
routed pass (r07). A review that had no part in them read the requirements,
the specification, the flow scripts, the macro LEF and the run records, and
worked the cases below with numbers. It gave U1 to U4 and found no fault in
the outline arithmetic, in the 24 nm raise of the macro row (every pin centre
lands on an M4 track for both R180 and MX), or in the flow-only setup false
path on ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - U1
     - The ``axi_clk`` root buffers stop when the slow-corner gap falls below 12 ps, without looking at the fast corner. With r07's shift of -18.6 ps from SS to FF, and 24.9 ps a buffer, the FF gap can land anywhere from -26.3 to -1.4 ps, and the trees are judged on placement estimates only.
     - major
     - Not changed for this pass. The trees are judged on the routed database with extracted parasitics at both corners by ``checks/clock_tree.tcl``, and a miss is corrected in the ECO stage.
     - ``make check-clock-tree`` on the routed database
   * - U2
     - After the channel blockages are removed, nothing limits the cell density in the channels. Detailed placement improvement, hold buffers and repair can fill the channel rows, and only the 2.16 um row cut keeps the pin escapes free.
     - major
     - Not changed. In r07 the cells of the slice 1 channel took 31.5% of its area after global routing, against the 50% that the blockage allowed. ``make check-final-floorplan`` now gives each channel's cell density on the release database.
     - run record of the routed pass
   * - U3
     - Each macro clock pin (25 fF) joins a leaf after the tree is built, and nothing rebalances that leaf. On a ``BUFx4`` leaf at SS with about 20 registers the arrival of the leaf grows by about 37 ps and its slew from about 42 to 123 ps.
     - minor
     - Changed after r08. Each macro now gets a buffer of its own beside the leaf's driver, fed from the same branch (``flow/clock.tcl``). The 38 register clock pins at 147 ps at TT that r08's sign-off found had another cause, leaves that reach far registers (specification, section Clock trees).
     - sign-off ``clocks`` and ``slack``
   * - U4
     - The floorplan check accepts 56% within 1.5 points, so r07's 57.1% would pass, and its growth figure cited a run that had not been made. Two figures of the floorplan text were out of date (row ends, logic band height).
     - minor
     - Growth cited to r07, figures corrected. The tolerance stays, since the cell area of the routed block is only known after routing.
     - ``make check-final-floorplan``

Store capacity limitation
=========================

With the report-grid entry rule the 74 RUs of HE160 touch 554 report groups in
all, more than the 512 store entries. When every 26-tone RU is steered by a
precoder of its own, neighbouring RUs therefore share the entry of the group on
their boundary. The one to three tones of a shared group that belong to one RU
are steered with the neighbour's matrix. We accept this because the store size
is set by the six macros. A decoded full-band report is not affected, nor is
any allocation whose separately steered RUs touch at most 512 groups. The model
reproduces the sharing, so the bench checks it.

Review of ECO 1
===============

The plan of ECO 1 (saturating feedback counts) was reviewed against the
requirements and the specification, section ECO 1: saturating feedback
counts. The review checked the gated count step against ``min(count + pulse,
65535)`` for every count and both pulse values, and the ``CONFIG`` bit 24 edit
for all its inputs, and found both exact. It gave V1 to V9. As in the tables
above, the last column names what must cover each finding. The make targets
and the database ``build/eco1/eco1.odb`` that it names are ECO 1's own build,
which runs at commit ca84851; later commits apply ECO 1's patches in the
``GRADE=eco2`` build (specification, section ECO 2: report groups on the
subcarrier list).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - The edit was tried on the synthesized ``txbf_regs``, while the release database has had buffering and repair since. If repair swapped pins B1 and B2 of ``_3821_``, a new AO21 in front of B2 gates the other term, and ``CONFIG`` reads 0x00000004. If an inverted pulse was buffered or cloned, one chain pin keeps the raw pulse, and with bit 0 left raw the count alternates between 65534 and 65535 after saturation.
     - medium
     - The ECO script finds every pin by query: the pulse loads through buffers, the one inverter of each pulse in the count logic, the OR2 cells over flip-flop outputs alone, the ``CONFIG`` decode by its select inputs and the AO222 pin that the bit 25 term drives. It stops before the edit unless pins and cells are those of the plan and the decode and ``_3842_`` each drive one pin. The value of B1 of ``_3821_`` at select 0010 is not checked, and no proof is run on the edited netlist before placement.
     - ECO script checks before the edit, sign-off ``equiv`` on ``build/eco1/eco1.odb``
   * - V2
     - An edit that also moved one ``FB_EVENTS`` load of the inverted decoded pulse onto the gated net keeps the planned cell and net counts, ports, placement and clock tree. ``FB_EVENTS`` then misses a report only while the count is 65535, which no frozen run reaches. The plan did not say which netlists equivalence compares, and left the ``[frozen]`` exceptions to be filled from what the script did.
     - medium
     - The bench checks the exact ``FB_EVENTS`` value after reports that end while their count is held at 65535, for each count alone and with both counts held. The specification states the netlists that ``equiv`` compares. The exceptions must name the fill cells that the script removes, which are known only after a run.
     - ``+test=fb_saturate``, sign-off ``equiv``, ``[frozen]`` exceptions open
   * - V3
     - Every free site of a routed database holds a fill cell, so the ten cells cannot be placed while every other cell is locked. Removing fill breaks the planned ``cells_removed`` of 0 and the frozen placement.
     - medium
     - The release database does hold fill. The script removes the fill cells under each new cell, locks every other cell for legalization, and fills the rows again after routing. Fill cells removed and added are counted on lines of their own, not as removed cells.
     - ECO script size lines, sign-off ``frozen``
   * - V4
     - The untimed paths were given only as paths from ``u_decoder`` and ``u_ingest``. The detect also lies on count flip-flop to count flip-flop paths inside ``u_regs``, the decoded pulse reaches ``_4465_`` through two new gates where it had none, and read data bit 25 gains one AO21. With ``cells_resized`` at 0 nothing was planned for a path that fails.
     - low
     - The specification lists these paths. A failing path is repaired by a stronger size of the new cell on it, which leaves the size figures as they are.
     - sign-off ``slack`` on ``build/eco1/eco1.odb``
   * - V5
     - ``nets_rerouted`` = 46 was stated as exact, but incremental detailed routing can reroute neighbouring nets to clear a violation, so a correct edit can measure more.
     - low
     - The planned 46 are the nets whose connections change. A first trial of the script rerouted 220 (runs, r17), so the script now holds every other wire as fixed special wiring while it routes, counts any held net that must join the edit on its own line, and stops if any other wire changed.
     - ECO script size lines, runs r17 to r20 (r19 and r20: 48 rerouted, two held nets joined; a miss against the plan, listed in ``signoff/pending``)
   * - V6
     - The bench did not put both count steps in one cycle, did not time a read onto a count step, and after a core reset in mid-report read ``FB_COUNT`` only once, in the first cycle, where a late count from the killed report would still be unseen.
     - low
     - The two steps cannot meet in one cycle, because the ingest keeps ``fb_ready`` low while a report is held. The bench offers a short report behind a decoded one, so the dropped count steps 4 edges after the decoded count, and moves a ``FB_COUNT`` read one edge at a time across both steps, below 65535, at each count's step to 65535 and at 65535. The interface specification gives the value of such a read. The bench resets the core at each edge from a report's header to 56 edges later, sends the rest of the report after the reset, and reads ``FB_COUNT`` for 80 edges.
     - ``+test=fb_saturate``
   * - V7
     - After saturation the counts carry no information until a core reset. At 800 reports/s both reach 65535 after 82 s, and a core reset interrupts transmission.
     - low
     - None in logic, because this is the requested function. The interface specification says that 65535 means 65535 reports or more and that only a core reset clears the counts.
     - ``+test=fb_saturate``
   * - V8
     - Survivors remain in ``txbf_regs`` (``read_capture_valid`` inverted, for example), and the draw of seed 1 falls under the 85% bar, so part of the read path in the module that the ECO edits is not observed.
     - low
     - ``+test=fb_saturate`` gained five cases for them (``CSD_SHIFT`` writes, the ``STORE_DATA`` capture across an entry change and both resets, a commit as the last access before an AXI reset, a tone offered through a core reset). They catch 13 of the 34 survivors of the eight draws, and every draw now passes both bars (seed 1: 27 of 30). Of the 21 left, 17 cannot change the ports under the interface's clocking and reset rules and 4 change only access latency, which the interface leaves free; the specification argues each.
     - ``make eco1-mutants-regs``
   * - V9
     - The plan named only RTL and bench patches, not the interface specification or the model, and did not say whether the hand-off views are built from the ECO's database.
     - low
     - The interface specification gives version 2 and its reset value, the saturating counts and the read against a count step. The model does not hold ``FB_COUNT`` or ``CONFIG``, so it does not change. ``make views-eco1`` builds the hand-off views from ``build/eco1/eco1.odb`` and compares the abstract's pins with release 1.2's.
     - ``make views-eco1``

The 1.125 GHz grade was first checked against release 1.3's flow and
sign-off by reading, which gave G1 to G4. The plan of the grade, section 1.125
GHz grade of the specification, was then reviewed from the requirements and
that section alone. The review worked the stall tree, edges 9 and 12, the lane
products, the worst crossing path of run r15 and hold at FF on the macro
inputs through the plan, recomputed its budgets and gave K1 to K12.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The pin script assigns each port to an edge only, and the pin placer chooses positions along it from the placed cells (``s_axi_araddr`` and ``s_axi_awaddr`` interleave on the north edge, ``fb_first`` sits inside the ``fb_data`` span). A netlist synthesized for 888.9 ps places differently, so ``frozen`` fails ``pins`` and ``pin_order`` over the 427 signal pins.
     - serious
     - Release 1.2's pin table is committed with its generator (``constraints/pins_release_1_2.tsv``, ``flow/pin_table.tcl``). The grade's floorplan places every pin from it, fixed, before the first global placement, and the floorplan check compares the placed pins with the table. The grade's sign-off command builds release 1.2's database first, for the ``frozen`` start.
     - sign-off ``frozen`` on the grade, ``make check-floorplan-pins-bad`` in CI (one pin moved)
   * - G2
     - The SDC fixed the periods at 941 and 1882 ps. A file that set the grade's periods and then read the base SDC would end at 941 ps, with the scan port delays (0.4 of the period) and the reset bounds (one period) at release 1.3's values. The tree step, the ECO round, the views and several checks read the base SDC and sign-off configuration by fixed path.
     - serious
     - The periods are defaults of the SDC that ``TXBF_CORE_PERIOD`` and ``TXBF_AXI_PERIOD`` replace, a mode variable in sign-off and the same variable in the flow. ``GRADE`` in the Makefile sets the periods, the design file, the build folder and the sign-off configuration, and every script takes the SDC from ``TXBF_SDC_FUNC`` or ``TXBF_SDC_SHIFT``. Because release 1.2's stage inputs changed, ``make signoff`` from an empty build folder must rebuild release 1.2 and ECO 1 to r20's databases.
     - sign-off ``sdc`` on the grade, ``make signoff`` from an empty build folder
   * - G3
     - ECO 1's design file runs the bench at 941 ps, so the workload prints 265.7 Mtones/s against the grade's 281.0, and the project's bench figure check read the base design and limits and would pass falsely.
     - medium
     - The grade has its own design file with ECO 1's files and bench and the grade's clocks. The bench figure check takes its design and limits files as arguments and fails on release 1.3's figures against the grade's goals.
     - ``make GRADE=1125mhz signoff-bench`` in CI (281.2 Mtones/s), ``make check-bench-figures-bad``
   * - G4
     - With no locked file of the grade's name, a kinder port budget or a missing outline goal would pass the lock and sign-off, and the grade's rows cannot be laid over the locked base file (``macro_mw`` differs).
     - medium
     - ``signoff/txbf_1125mhz.limits.toml`` is in the lock, and the grade's configuration includes it.
     - sign-off ``lock`` on the grade
   * - K1
     - The stall budget left its 52 ps term unlabelled, and with the 51.5 ps skew of release 1.3 taken off the SLVT tree's 55 ps margin the lead of a gate's clock over its registers could exceed its 188 ps estimate by only 3.4 ps. A buffer tree scales nearer 0.86 than 0.82 with SLVT cells, which leaves the row 11 ps short before any error in the lead.
     - serious
     - The 52 ps is the ``ICGx1`` enable setup, and the section now gives every term. The lead and the skew are not estimated further: the flow times each gate's clock pin and its registers on the tree, and every run reports the stage clock-gate enables by gate. A stall path that cannot close by implementation is recorded with its cause.
     - runs of the grade (enables by gate), sign-off ``slack``
   * - K2
     - Edge 12 closes with 88 ps only at a 0.82 SLVT ratio. Its compound add, round select and saturation are not full adders, and at 0.86 it keeps 56 ps, which 15 to 29 ps of extraction loss and the skew take below zero even with its whole cone in SLVT.
     - serious
     - The section gives edge 12 at 0.86. The grade is closed on the flow's timing with propagated clocks and repairs to 40 ps over the constraint after the tree and after global routing, which is the routing allowance. Edge 12's registers (``u_csd/chain_data``) are reported in every run.
     - runs of the grade, sign-off ``slack``
   * - K3
     - A row was called short against 51.5 ps, the skew of the tree with the macros, which is pessimistic for register-to-register rows and, without the 5% clock derate, optimistic by about 30 ps.
     - medium
     - The threshold is dropped. Each path's own clock penalty, with derates and clock reconvergence, is in the flow's and sign-off's timing.
     - runs of the grade
   * - K4
     - The lane digits (edges 4 to 7) were estimated 270 ps inside their budget, but placement measured them 217 ps lower, +53 ps at 888.9 ps with ideal clocks, which skew and extraction take below zero. The section used placed data to loosen the lane products only.
     - medium
     - The section says that the estimates cannot size the rows and that the grade is closed on measured timing. The lane digit registers (``u_mapper/g_lane.xi_digits``, ``xq_digits``) are reported in every run.
     - runs of the grade, sign-off ``slack``
   * - K5
     - Paths inside ``axi_clk`` and the AXI ports lose 104.6 ps, not 52.1 ps, and the port budgets were not carried over except for ``chain_ready``.
     - medium
     - The section gives the ``axi_clk`` loss and a table of the port budgets at the grade's periods. The ports count from the mean clock arrival, so the tree's insertion delay does not count against them, and a failing case that assumed an ideal port clock (``chain_*`` out at about -15 ps) does not apply.
     - sign-off ``slack`` and ``constrained`` on the grade
   * - K6
     - Taking one ``axi_clk`` root delay buffer out was checked only for hold at FF into ``core_clk``. It also costs paths into ``axi_clk`` and the AXI inputs 23 ps of setup, and paths into ``core_clk`` 23 ps of hold at SS.
     - medium
     - The step is dropped, and the ``axi_clk`` tree is built as for release 1.3. The ``ru_read`` paths are closed by repair.
     - runs of the grade (worst crossing in each direction)
   * - K7
     - The crossing row of the SLVT table asked 42 ps from 50 cells, which the text did not support.
     - minor
     - The row is gone. Repair sizes the crossing from its measured slack.
     - runs of the grade
   * - K8
     - The edge 12 cone of 1,500 cells was counted by another method than the other rows.
     - minor
     - The table of SLVT cells by row is replaced by the range of the estimate (4,600 to 7,100 cells) and the measured share.
     - ``make check-vt-share`` on the grade
   * - K9
     - The rows had no routing allowance, although the crossing had one. With 29 ps added the estimate rises to about 7,100 SLVT cells (8.1%).
     - minor
     - The section gives both figures, and the flow's 40 ps repair margin is the allowance.
     - ``make check-vt-share`` on the grade
   * - K10
     - The rule of no SLVT on paths with under 15 ps of hold slack at FF did not say when hold slack is read, and read before hold repair it would bar cells shared by long and short paths.
     - minor
     - The rule is dropped. Repair fixes hold after its setup repair in each step, so the hold repair that follows sees every swap.
     - sign-off ``slack`` (hold at FF), runs of the grade (hold buffers)
   * - K11
     - Some budget terms were unlabelled, and edge 2's margin read 307 for 308.
     - minor
     - Every term is named and the margin corrected.
     - none needed
   * - K12
     - The power estimate left out the leakage of the added SLVT cells, several times that of LVT.
     - minor
     - Sign-off's power figure holds the leakage of every cell, and the run record gives it beside release 1.3's.
     - sign-off ``power`` on the grade
