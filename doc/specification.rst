==============================
Coelacanth-TXBF specification
==============================

Coelacanth-TXBF is the HE transmit beamforming steering engine of one 4x4 radio
in the access-point SoC, which carries three instances. For every tone of a
PPDU it takes the four stream samples, multiplies them by the tone's 4x4
complex steering matrix and rotates each of the four chain outputs by that
chain's cyclic-shift phase. The matrices are held in an on-chip store. They are
either decoded by the block itself from a compressed beamforming report
delivered by the MAC, or computed by firmware (MU precoders) and written over
AXI4-Lite.

We harden the block as one flat ASAP7 level named ``txbf`` (top module
``txbf``) at 1.0625 GHz with eight ``fakeram_256x128`` macros. Ports, report
beats and registers are specified in the interface document (Coelacanth-TXBF
interface). This document holds the architecture, the arithmetic, the clocking,
the pipeline budget and the floorplan.

The number of mapper lanes is the parameter ``L``. The RTL and the model accept
``L`` from 3 to 8, and we build with ``L`` = 4. It is the smallest ``L`` that
meets the 13-cycle latency (``L`` = 3 gives 15), so it comes nearest the
planned 50,000 cells, and every larger ``L`` adds lanes. Every figure below is
for ``L`` = 4 unless stated.


Units and data flow
===================

Tones enter at the west edge, pass the sequencer, read one store entry and go
through the mapper lanes and the CSD rotators to the east edge. Reports enter
at the west edge as well, are unpacked into the two staging macros and decoded
into the store. The AXI front end sits below the north edge.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Unit
     - Clock
     - Function
   * - ``txbf_axi``
     - axi_clk
     - AXI4-Lite slave, one access in flight toward the core
   * - ``txbf_regs``
     - core_clk
     - control and status registers, store owner, CSD shifts, store window, RU map access with its own read register
   * - ``txbf_ingest``
     - core_clk
     - header and length checks, angle unpacking into one 128-bit staging record per group
   * - ``txbf_decoder``
     - core_clk
     - rebuilds V for each group from its angles and writes one store entry per group
   * - ``txbf_seq``
     - core_clk
     - tone pacing, RU search over 74 start tones, RU map flops, RU base and group offset to the store, CSD phase
   * - ``txbf_store``
     - core_clk
     - six macros as 2 banks x 3 slices, owner mux, entry add in each channel, bank mux, read register, host capture
   * - ``txbf_mapper``
     - core_clk
     - ``L`` complex multiply-accumulate lanes with registered Booth digits, rounding and saturation to 14 bits
   * - ``txbf_csd``
     - core_clk
     - four phase rotators driven from a quarter-wave sine table, the output register and the advance signal
   * - ``txbf_sram``
     - core_clk
     - wrapper of one ``fakeram_256x128``
   * - ``txbf_clock_gate``
     - core_clk
     - wrapper of ``ICGx1_ASAP7_75t_L``
   * - ``txbf_reset_sync``
     - both
     - two-flop reset synchronizer with the scan bypass

Only the three wrappers instantiate kit cells or macros. The staging macros are
instantiated in ``txbf`` as ``u_staging_bank0/u_macro`` and
``u_staging_bank1/u_macro``. The store macros are
``u_store/u_sliceS_bankB/u_macro`` for slice S in 0 to 2 and bank B in 0 to 1.
The flow finds the macros by these names and by the master name.


Clocks and resets
=================

Clocks
------

``core_clk`` runs at 1.0625 GHz (941 ps). ``axi_clk`` runs at 531.25 MHz
(1882 ps) and is the divide-by-two of the same source, so its rising edges
coincide with every other rising edge of ``core_clk``. Both arrive as ports on
the north edge. The two clocks are synchronous. Paths between them are ordinary
timed paths of one ``core_clk`` cycle in either direction, which is what static
timing gives by default for the two periods with a common origin. No
synchronizer sits between the two domains.

The two clock trees are balanced to each other, and a project script reports
the skew between them after clock tree synthesis.

Reset synchronizers and taps
----------------------------

``core_rst_n`` and ``axi_rst_n`` are active low and asynchronous at the port.
Each is synchronized into its own domain by a two-flop ``txbf_reset_sync``
built from plain flip-flops without reset pins. Its output is the domain's
first reset tap. Ordinary registers behind it delay the tap, so every domain
has a short chain of taps.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Domain
     - Tap
     - Used by
   * - core
     - ``core_rst_t0``
     - synchronizer output, AXI front end readies
   * - core
     - ``core_rst_t1``
     - ``tone_ready``, ``fb_ready``, AXI front end readies
   * - core
     - ``core_rst_t2``
     - all core logic, ``tone_ready``, ``fb_ready``, AXI front end readies, clock-gate force
   * - axi
     - ``axi_rst_t0``
     - AXI readies
   * - axi
     - ``axi_rst_t1``
     - AXI readies, AXI front end logic, store window in ``txbf_regs``

A synchronizer's first stage feeds only its second stage. Every register
resets synchronously from its tap, and no functional register has an
asynchronous reset, because the ASAP7 scan flops have none. Only control state
is reset: valids, counters, state machines, the owner, the RU map Nss fields,
the CSD shifts and the status registers. Data registers, the RU map base
fields and the macros keep their contents.

A ready register clears one tap earlier than the logic behind it. A port
therefore accepts no transfer at or after the edge at which its logic takes
the reset values. The edge-by-edge sequence seen at the ports and the shortest
reset are given in the interface document, section Resets.

While ``core_rst_t2`` is asserted every stall-driven clock-gate enable is
forced on. Without it a stage whose gate is off (``chain_ready`` held low)
would never see the edge that clears it, and old tones would come out after
the reset.

Core reset alone
----------------

A core reset clears the pipeline from the input register to the output
register, the ingest and the decoder. ``tone_ready``, ``fb_ready`` and
``chain_valid`` are low until the reset ends. The owner returns to MAPPER, the
RU map Nss fields and the CSD shifts return to 0, the status and event
registers clear, and the store window is cleared as on an AXI reset. The store
and staging macros and the RU map base fields keep their contents.

After the reset the ingest hunts for a beat with ``fb_first`` high and
discards every other beat, so a report already in progress is dropped while
the next complete report is decoded. A decoder that was writing a report stops
at once, so the store may hold a mix of the new report's first groups and
older entries.

The AXI front end is not reset. Its readies are registers on ``axi_clk``, so
they fall at the first ``axi_clk`` edge after the first core tap asserts, and
AW, W or AR can still transfer at that edge. They stay low until the core has
left reset. An access that was handed over to the core but not performed by
the edge at which the first core tap asserts gets SLVERR with read data 0, and
has had no effect, because the core performs nothing after that edge. An
access performed by then gets its own response. An access that the front end
has captured but not yet handed over, including one taken at that last
``axi_clk`` edge, waits through the reset and is served after it. The edges
are given in the interface document, section Resets.

AXI reset alone
---------------

An AXI reset clears the AXI front end and the store window, that is both
capture registers, the window state and ``STORE_ENTRY``. The core pipeline,
the owner, the RU map, the CSD shifts, the ingest and the decoder carry on. An
access already handed to the core completes there and gets no response.
Because the window writes the macros only when its last word is written, a
half-filled window is discarded and no entry is ever partly written.


Tone addressing
===============

The tone index ``k`` is the signed HE subcarrier index of a 160 MHz PPDU,
carried as an 11-bit two's complement value (-1024 to 1023). Used tones are
-1012 to -12 and 12 to 1012. A tone outside these ranges still produces a
chain output, with all four chain samples zero, and keeps its place in the
order. Tones may arrive in any order.

Start tones
-----------

The sequencer divides the band into 74 runs, one for each 26-tone RU of HE160.
Where a 242-, 484- or 996-tone RU begins one tone before the first 26-tone RU
inside it, that 26-tone RU takes the larger RU's first tone as its start. This
applies to -1012, -770, -495, -253, 12, 254, 529 and 771. Every used tone then
falls in a 26-tone RU that lies inside every larger RU containing the tone, so
a larger RU is steered through the rows of the 26-tone RUs that it contains. Tone ``k`` is
in RU ``r``, the largest ``r`` with ``S(r) <= k``.

.. table:: Start tone S(r) of each RU

   ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
   r      +0     +1     +2     +3     +4     +5     +6     +7     +8     +9
   ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
   0      -1012  -985   -957   -931   -904   -877   -851   -823   -797   -770
   10     -743   -715   -689   -662   -635   -609   -581   -555   -528   -495
   20     -468   -440   -414   -387   -360   -334   -306   -280   -253   -226
   30     -198   -172   -145   -118   -92    -64    -38    12     39     67
   40     93     120    147    173    201    227    254    281    309    335
   50     362    389    415    443    469    496    529    556    584    610
   60     637    664    690    718    744    771    798    826    852    879
   70     906    932    960    986
   ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

The null tones between 26-tone RUs and the DC tones of each 80 MHz centre RU
fall into the RU below them by the same rule, and whatever the MAC sends on
them is steered with that RU's matrix.

Entry rule
----------

The store is addressed on the four-tone grid of the beamforming report, so that
a decoded report can be used without rearranging it. At Ng = 4 an HE160 report
carries a matrix for the subcarriers -1012:4:-516, -508:4:-12, 12:4:508 and
516:4:1012 (IEEE Std 802.11ax-2021, section HE Compressed Beamforming Report
field), and report group ``g`` is the g-th subcarrier of this list. Neither
80 MHz segment has a group at its centre. A used tone belongs to the group of
the last listed subcarrier at or below it, so its report group is

.. math::

   G(k) = \begin{cases}
   (k + 1012) \gg 2 & k < -512 \\
   ((k + 1012) \gg 2) - 1 & -512 \le k < 0 \\
   250 + ((k - 12) \gg 2) & 0 < k < 512 \\
   249 + ((k - 12) \gg 2) & k \ge 512
   \end{cases}

which runs from 0 to 499. Each RU map row ``r`` holds a 9-bit base ``B(r)`` and
a 3-bit stream count ``Nss(r)`` from 0 to 4. Tone ``k`` in RU ``r`` reads entry

.. math::

   e = (B(r) + G(k) - G(S(r))) \ \mathrm{mod}\ 512

with no clamp. For every used tone the group offset ``G(k) - G(S(r))`` is at
most 7, so the sequencer carries it in 4 bits and the store adds it to the
base. A full-band SU report decoded at base 0 is used by setting
``B(r) = G(S(r))`` in every row. An RU that is steered by its own precoder
gets its own base, and its entries hold the groups that its tones touch.

Streams at or above ``Nss(r)`` are masked and contribute zero. ``Nss(r) = 0``
gives four zero chain samples. The Nss fields reset to 0, so every tone
produces zero output until firmware has written the RU map.

Store capacity
--------------

A 26-tone RU touches seven or eight report groups. The 74 RUs touch 554 groups
in all, more than the 512 entries. When every RU has a precoder of its own,
neighbouring RUs must therefore share the entry of their boundary group, and
the one to three tones of that group that belong to one RU are steered with
the neighbour's matrix. This is a limitation of the 512-entry store. A decoded
full-band report is not affected, since its 500 groups are shared by all RUs.


Store entry layout
==================

An entry holds one 4x4 matrix V of 16 coefficients, each a 12-bit I and a
12-bit Q value in signed Q1.10 (1024 is 1.0). Entry ``e`` lies in bank
``e[8]`` at word ``e[7:0]``. Slice 0 holds entry bits 127:0, slice 1 bits
255:128 and slice 2 bits 383:256, and a bank reads its three slices in the same
cycle.

Coefficient ``V[c][s]`` for chain ``c`` and stream ``s`` has index
``i = 4s + c``. Its I value is at entry bits ``[24i+11 : 24i]`` and its Q value
at ``[24i+23 : 24i+12]``. The decoder and the store window write whole entries.
The macros have no write mask.


Mapper arithmetic
=================

Lane results are exact. For chain ``c`` the mapper forms

.. math::

   a_I[c] = \sum_{s < Nss} (V_I[c][s]\,x_I[s] - V_Q[c][s]\,x_Q[s]), \qquad
   a_Q[c] = \sum_{s < Nss} (V_I[c][s]\,x_Q[s] + V_Q[c][s]\,x_I[s])

at full precision (27 bits), where ``x[s]`` is the 12-bit stream sample. The
chain value is ``y[c] = sat14(rne(a / 2^10))``, applied separately to I and Q.
``rne`` rounds half to even on the ten dropped bits and ``sat14`` clamps to
-8192 to 8191.

The ``L`` lanes take the 16 products of a tone in stream-major order (index
``4s + c``), ``L`` per cycle, so a tone takes ``ceil(16/L)`` product cycles. At
``L`` = 4 lane ``c`` owns chain ``c`` and takes one stream per cycle. Because
the sums stay exact, the result does not depend on ``L``.

Each lane is a pair of radix-4 Booth multiplier trees, one for the I sum and
one for the Q sum. The 12-bit stream sample is recoded into six Booth digits
and the coefficient is the multiplicand. Each lane recodes the sample of its
next product one cycle ahead and registers the digits behind its own clock
gate, so the product stage starts from registered digits and the stream select
sits in the cycle before it. The digits of a tone's first stream are taken
from the sequencer at the edge at which the read register loads, and those of
the later streams from the mapper's own copy of the samples.

Each tree adds the six rows of one product, the six rows of the other and one
constant row (13 rows) into carry-save form. A row is formed in
ones' complement with an inverted sign bit, its negate bit sits in a free
position of the row above, and the constant row takes out all the sign
offsets. The read register shifts down by ``L`` coefficients after every
product cycle, so each lane finds its coefficient at a fixed position and
needs no multiplexer. The accumulator of each chain adds the carry-save pairs
of its lanes to the running sum and keeps the sum as one 27-bit word. Each lane
also registers its own first-product flag behind its clock gate, and chain
``c`` clears its feedback with the flag of lane ``c mod L``, so no single flop
drives the masks of all four chains.


CSD arithmetic
==============

Each chain ``c`` has a cyclic shift ``n_c`` (``CSD_SHIFT[c]``), an 11-bit
unsigned number of 160 MS/s samples taken modulo 2048. A shift of -200 ns is
-32 samples and is written as 2016. The phase index of tone ``k`` is

.. math::

   p = (k \cdot n_c) \ \mathrm{mod}\ 2048

which is the low 11 bits of the product of the 11-bit pattern of ``k`` and
``n_c``. The quarter-wave table is ``S[w] = floor(4096 sin(pi w / 1024) + 0.5)``
for ``w`` from 0 to 512. With ``q = p[10:9]`` and ``r = p[8:0]``:

.. table::

   = =============== ===============
   q s               c
   = =============== ===============
   0 ``S[r]``        ``S[512 - r]``
   1 ``S[512 - r]``  ``-S[r]``
   2 ``-S[r]``       ``-S[512 - r]``
   3 ``-S[512 - r]`` ``S[r]``
   = =============== ===============

The rotator multiplies the mapper output ``z`` by ``c - js``, that is
``I' = I c + Q s`` and ``Q' = Q c - I s``. The chain sample is
``sat14(rne(. / 2^12))`` on each part, with the same rounding and clamp as the
mapper. ``n_c = 0`` passes the sample unchanged. Chain ``c`` of ``chain_data``
carries the rotator output of chain ``c``.

The table look-up stage recodes the signed cosine and sine of each chain into
seven radix-4 Booth digits, from the 13-bit magnitude with the negate bits
flipped for a negative value, and registers the digits. The rotator then
forms each output part from 15 rows (seven for the cosine product, seven for
the sine product and one constant row) into carry-save form. The final add,
the rounding and the clamp use a compound adder, which forms the upper sum
for each carry out of the low twelve bits beside the low half, so rounding
adds no carry chain after the final add.


Feedback report and ingest
==========================

A report is one user's compressed beamforming feedback for Nr = 4 transmit
chains. The angles, their order and the codebooks are those of IEEE Std
802.11ax-2021, section HE Compressed Beamforming Report field, and the
framing into 64-bit beats is the block's own. A report arrives as a header
beat marked by ``fb_first`` followed by data beats, the last marked by
``fb_last``. The header gives the
group count ``G``, the base entry ``B``, ``Nc`` and the codebook. The bit
positions, the packing and the error codes are in the interface document,
section Feedback report.

Angles
------

Each group carries ``na`` angles (6, 10 or 12 by ``Nc``) of widths ``bphi``
and ``bpsi`` set by the codebook. The ingest converts each field to a
codebook-free phase so that the decoder needs no codebook. A phi field value ``q`` becomes the 10-bit
``u = (2q+1) << (9 - bphi)`` with phi = u pi/512. A psi field value ``q``
becomes the 8-bit ``w = (2q+1) << (7 - bpsi)`` with psi = w pi/512.

Staging record
--------------

Group ``g`` is written to staging bank ``g[8]`` at word ``g[7:0]`` as one
128-bit record. Slot ``j`` (0 to 11) occupies bits ``[10j+9 : 10j]`` in the
angle order. Phi slots hold ``u`` and psi slots hold ``w`` with the upper two
bits zero. Slots at or above ``na`` and bits 127:120 are zero.

The ingest writes at most one record per cycle and lowers ``fb_ready`` while
its bit buffer is full. At (7,9) with ``Nc`` = 4 it takes one beat every cycle.

Checks and error handling
-------------------------

The ingest checks every header field and then checks that ``fb_last`` comes
exactly on the last data beat that the header implies. A report that fails is
dropped before decoding, so it causes no store write. The ingest keeps
framing through ``fb_first`` alone, which lets it resynchronize after any error
or reset without losing the next complete report. The rules, the error codes
and what the ingest does after each are listed in the interface document,
section Feedback report.


Angle decoder
=============

The decoder rebuilds the 4x4 matrix of each group, at one group every 16
cycles or better for every ``Nc``. It writes report group ``g`` to store entry
``B + g``, one entry write per group in group order.

Elements are signed 14-bit in Q1.12 (4096 is 1.0). The trig table is
``T[w] = floor(4096 sin(pi w / 512) + 0.5)`` for ``w`` from 0 to 256, with
``T[256]`` = 4096. A psi value ``w`` (0 to 255) gives ``c = T[256 - w]`` and
``s = T[w]``. A phi value ``u`` (0 to 1023) is split into ``q = u[9:8]`` and
``r = u[7:0]``:

.. table::

   = =============== ===============
   q s               c
   = =============== ===============
   0 ``T[r]``        ``T[256 - r]``
   1 ``T[256 - r]``  ``-T[r]``
   2 ``-T[r]``       ``-T[256 - r]``
   3 ``-T[256 - r]`` ``T[r]``
   = =============== ===============

Every rotation step uses

.. math::

   rot(x, y; c, s) = (R(c x - s y),\ R(s x + c y)), \qquad
   R(z) = sat14((z + 2048) \ggg 12)

which rounds half up and clamps to -8192 to 8191.

For each column ``j`` from 0 to ``Nc - 1`` the decoder starts from the unit
vector ``e_j`` (element ``j`` = 4096, the rest 0) and applies, in this order,
G43(psi43), D3(phi33), G42(psi42), G32(psi32), D2(phi22, phi32), G41(psi41),
G31(psi31), G21(psi21) and D1(phi11, phi21, phi31). Row numbers in these names
count from 1, and row 1 is chain 0.

* ``G_li(psi)`` acts on rows ``i`` and ``l``. It applies
  ``rot(v_i, v_l; c, s)`` to the real parts and again to the imaginary parts,
  so ``v_i' = c v_i - s v_l`` and ``v_l' = s v_i + c v_l``. This is the
  transpose of the standard's Givens matrix applied to the vector.
* ``D_i`` turns each row ``m`` from ``i`` to 3 by its own phi, applying
  ``rot(re_m, im_m; cos, sin)``. Row 4 is not turned.

Angles that a smaller ``Nc`` lacks are zero, which is an exact identity in this
arithmetic. The stored coefficient is ``V[c][s] = sat12((x + 2) >>> 2)`` in
Q1.10 for row ``c`` and column ``s``. Columns ``s >= Nc`` are zero. The model
also rebuilds V in floating point and holds every coefficient within 4 LSB of
it (``|1024 V_fixed - 1024 V_float| <= 4``), and reports its measured worst
case.

The reconstruction is the one of IEEE Std 802.11-2020, section Compressed
beamforming feedback matrix.

Rotators
--------

G43 acts on a unit column, so it needs no multiplier. It is applied as the
column is loaded, and columns 2 and 3 start from ``(c, s)`` and ``(-s, c)`` in
rows 3 and 4. Every other step turns one pair of elements. A Givens rotation
is two steps (real parts, then imaginary parts) and ``D_i`` one step per row,
sixteen steps in all. They share five plane rotators, one for each stage of a
column pipeline. A column spends four cycles in each stage with one step per
cycle, and a new column enters every four cycles, so a group of four columns
leaves every 16 cycles for every ``Nc``.

.. table:: Steps of each stage, in order

   ===== ==============================================================
   Stage Steps
   ===== ==============================================================
   0     D3 (phi33), G42 real, G42 imaginary
   1     G32 real, G32 imaginary, G41 real, G41 imaginary
   2     D2 (phi32), D2 (phi22), G31 real, G31 imaginary
   3     G21 real, G21 imaginary, D1 (phi31), D1 (phi11)
   4     D1 (phi21)
   ===== ==============================================================

G41 runs ahead of D2, and the rows of D2 and D1 are taken out of order, so that
every operand is written two cycles before it is used. Steps on disjoint
elements commute exactly in this arithmetic, so the result is the same as in
the order given above.

A rotator starts from two operand registers, loaded one cycle ahead with a
result of the same edge forwarded, and from its angle as Booth digits. Each
stage recodes the cosine and sine of its next step into seven radix-4 digits
each and registers them in its angle register. Two 15-row trees form
``c x - s y`` and ``s x + c y`` in carry-save form, and in the next cycle a
compound adder adds, rounds by ``R`` and clamps.


Memory ownership
================

Every memory has exactly one accessor at a time, and transfers between owners
happen only when the current owner is idle. The mapper's timing then never
depends on decoder or host traffic. This follows the time-predictable memory
scheme of MultiVic: A Time-Predictable RISC-V Multi-Core Processor Optimized
for Neural Network Inference, section 3 (Proposed hardware architecture). In
normal operation the mapper owns the store during a PPDU, and decoder and host
writes land between PPDUs.

Store owner
-----------

The owner is MAPPER (0), DECODER (1) or HOST (2) and resets to MAPPER.
Firmware requests a new owner in ``OWNER_CTRL``. A change is pending while the
requested owner differs from the current one, and it takes effect at the first
edge at which the current owner is idle, but no earlier than the edge after
the one at which the write is performed. The owner therefore never switches at
the edge at which the decoder starts a held report.

* Leaving MAPPER. ``tone_ready`` drops at once, that is from the next edge. The
  change then waits for an edge with ``tone_ready`` low and no transfer, and
  after that until no tone is left in the pipeline or the output register.
  Chain samples keep draining at the pace of ``chain_ready``.
* Leaving DECODER. The decoder is busy (``decoder_busy``) from the edge at which
  it starts a report to the edge at which the store takes the report's last
  entry write, and the change waits until it is not busy. Busy rises more than
  40 cycles before the first entry write, while the column pipeline fills, so
  a change requested during the fill cannot take effect before that write.
  The decoder does not start a new report while a change away from DECODER is
  pending. A report is therefore never half applied.
* Leaving HOST. The host is always idle, because the store window writes the
  macros only when its last word is written.

A change discards the window's write capture. Tones are accepted only while
MAPPER owns the store and no change is pending. The decoder waits for DECODER
ownership before its first write of a report, holding the report in staging
with ``fb_ready`` low. Host window accesses act only under HOST, and writes to
the RU map and the CSD shifts are refused while MAPPER owns the store. The
responses are given in the interface document.

Staging
-------

The staging pair belongs to the ingest from a report's header until its last
record write, and then to the decoder until the report's last group is
written. The ingest offers the report to the decoder only once that write is
done, so the decoder's first read never meets the ingest's last write. The
decoder can therefore start at the earliest at the edge after the last record
write. ``fb_ready`` stays low from the last beat until the last group is
written, so a second report waits at the port. A report that is dropped hands
nothing to the decoder. What ``FB_STATUS`` shows meanwhile is given in the
interface document, section Feedback status.

Read path hazards
-----------------

The mapper's read register, the decoder's write port and the host's own
capture register are separate, so a host read never reloads the register that
the lanes are reading. Store chip enable stays high, with the address held,
from a tone's read until the read register has taken its data, so a read that
a stall catches is repeated with the same result. Dropping chip enable during
the stall would not do, because ``rd_out`` is undefined after a cycle without
it.

The stock ``fakeram_256x128`` simulation model ORs each write into the old
word. The project carries its own behavioural model for simulation, in which a
write replaces the word, a read during a write returns the old word, and
``rd_out`` is undefined after a cycle without chip enable. It stands in for the
stock model and is never synthesized.


Pipeline and latency
====================

Latency is counted from the edge at which a tone transfers at ``tone_*`` to the
edge at which its samples transfer at ``chain_*``, with ``chain_ready`` high.
Edge 0 is the input transfer, at which the input register takes the tone. At
``L`` = 4 the latency is exactly 13 edges, which the MAC's transmit timeline
budgets, and there is no spare edge. A tone that transfers at an edge at which
the pipeline does not advance, the edge at which a refused sample leaves, takes
one edge more.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Registered at the edge
   * - 1
     - one-hot RU from the 74 start-tone compares, and the group offset ``G(k) - G(S(r))``
   * - 2
     - RU map row (one-hot AND-OR), its base and the 4-bit group offset in the base and offset registers of each store channel
   * - 3
     - macros take the entry, base plus offset, added between the channel registers and the macro pins
   * - 4
     - bank mux (by bit 8 of the entry) into the read register at the top of each channel, and the Booth digits of stream 0 into the digit registers of the lanes
   * - 5
     - lane products of stream 0 in carry-save form from the registered digits, with the digits of stream 1 alongside
   * - 6 to 9
     - accumulated sums of streams 0 to 3, with the products and digits of the next streams alongside
   * - 9
     - CSD phase products ``k n_c`` of the four chains
   * - 10
     - round half to even and saturate to 14 bits, and the CSD table look-up with Booth recoding
   * - 11
     - CSD rotator products in carry-save form
   * - 12
     - CSD final add with rounding by a compound adder and saturation, into the output register
   * - 13
     - the chain transfer

The CSD phase product and table look-up run at edges 9 and 10, just ahead of
the rotator. Only the 11-bit tone index then has to travel down the pipeline,
in place of the sines and cosines of four chains, which would otherwise go
through eight stages as 168 bits of Booth digits.

For other ``L`` the latency is ``9 + ceil(16/L)`` edges, which is 15 for
``L`` = 3, 13 for ``L`` = 5, 12 for ``L`` = 6 or 7 and 11 for ``L`` = 8.
``L`` = 3 needs two more product cycles and misses the 13 edges, so the RTL
and the model support it but the trial synthesis cannot choose it.

The sustained rate is one tone every ``ceil(16/L)`` cycles with ``tone_valid``
and ``chain_ready`` held high. At ``L`` = 4 this is 265.7 Mtones/s at 941 ps,
against 151 Mtones/s for a 160 MHz HE PPDU.

The sequencer paces tones by advancing edges, not by cycles. A tone enters
stage 1 at an advancing edge at least ``ceil(16/L)`` advancing edges after the
previous tone entered, so a stall never brings two tones closer than one tone
slot. The stall argument below rests on this spacing.

Stage budget
------------

Each register-to-register stage has 941 ps less 28 ps setup uncertainty, 78 ps
clock-to-output of the scan flop and 25 ps setup, which leaves 810 ps for logic
and wire. Stages that end at a macro use the macro's setup, and the stage that
starts at a macro uses the macro's clock-to-output.

The per-cell figures below are read from the ASAP7 SS Liberty (0.63 V, 100 C)
at a 40 ps input slew and a moderate load of 2.88 fF, or 5.76 fF for prefix
cells and 11.5 fF for fan-out buffers. The macro figures come from its
typical-only Liberty with the 10% typical-view derate and 5% OCV added.

.. table:: Cell delays at SS (estimates)

   ======================================= ======== =========
   Cell and arc                            LVT (ps) SLVT (ps)
   ======================================= ======== =========
   ``NAND2x1``                             35       30
   ``XOR2x1``                              40       33
   ``AO22x1``                              48       40
   ``AO21x1`` (prefix node)                52       44
   ``BUFx4`` (fan-out)                     52       43
   ``FAx1`` sum                            99       79
   ``FAx1`` carry                          55       46
   ``SDFHx1`` clock to QN                  78       62
   ``SDFHx1`` setup                        25       20
   ``ICGx1`` enable setup                  52       42
   ``ICGx1`` clock to ``GCLK``             75       62
   ``fakeram_256x128`` clock to ``rd_out`` 252      n/a
   ``fakeram_256x128`` setup               55       n/a
   ======================================= ======== =========

Wire is estimated at 0.6 ps/um for a buffered route, from the kit's wire RC
(32 ohm/um and 0.17 fF/um) with a repeater every 130 um. Distances come from
the floorplan below. The total applies the 5% OCV derate to logic and wire.
All stage figures are estimates from these cell delays, not from synthesis,
and are replaced by the placed timing in runs/.

.. table:: Stage budget at SS, LVT (estimates)

   ====== ========== ========= ========== =========== =========== =================================================================
   Edge   Logic (ps) Wire (ps) Total (ps) Budget (ps) Margin (ps) Worst path
   ====== ========== ========= ========== =========== =========== =================================================================
   1      584        30        645        810         165         index fan-out, 74 compares, start-group AND-OR, 4-bit subtract
   2      339        90        450        810         360         one-hot select of 74 rows, owner mux, fan-out to three channels
   3      288        25        329        780         451         channel registers, 9-bit add of base and offset, macro pins
   4      48         12        63         636         573         macro output, bank mux, read register
   4      388        12        420        810         390         channel registers, entry bit 8 from the add, select fan-out, bank mux
   4 to 7 375        90        488        810         322         phase decode and fan-out, stream select, Booth recode, load select
   5 to 8 635        90        761        810         49          coefficient fan-out, Booth row select from registered digits, five FA levels
   6 to 9 526        10        563        810         247         first-product flag of the lane, one FA level, 27-bit prefix add
   9      725        30        793        810         17          index fan-out, Booth select, three FA levels, 11-bit prefix add
   10     542        90        664        810         146         sticky and round decision, 17-bit increment, saturation
   10     493        30        549        810         261         CSD table look-up (nine levels), Booth recode
   11     694        10        739        810         71          sample fan-out, Booth row select, six FA levels
   12     763        12        814        810         -4          28-bit compound add, round select, saturation, output register load enable
   stall  347        180       553        595         42          ``ready_q`` to every stage clock-gate enable
   port   87         20        112        465         353         ``chain_ready`` pin to the ``chain_valid`` register
   ====== ========== ========= ========== =========== =========== =================================================================

The rows for edges 4 to 7 and 5 to 8 are the lanes' digit and product
registers, which load at every product cycle of a tone. The group offset at
edge 1 is a 4-bit subtract. The entry add at edge 3 is a 4-bit add into a
9-bit base, about 240 ps of prefix logic. Bit 8 of the same sum selects the
bank at edge 4, which makes the bank select, and not the macro output, the
longer path into the read register.

On these estimates edge 12 is the tightest stage. The output register holds
its sample under a stall through its load enable, and that 2:1 select after
the compound adder brings the stage to about 814 ps with LVT cells. Its logic
may use SLVT cells (about 1,500 cells), which bring it to about 690 ps. Edge 9
is next at about 17 ps, then the stall at about 42 ps and the lane products at
about 49 ps. The product stage starts from registered digits and needs no SLVT
cells on these estimates. The SLVT cap of 25% is about 20,700 cells of the
82,776 synthesized.

Removing the channel registers no longer frees a spare edge. With the entry
add behind them, it would put the RU map select, the add and the wire to the
macros in one stage of about 780 ps against the 780 ps budget of a stage that
ends at a macro, so it would need SLVT cells in that path.

The ``chain_ready`` row counts from the mean clock arrival, with 423 ps taken
outside, so its budget is 941 - 423 - 28 - 25 = 465 ps for its two loads.

The stall row ends at the ``ICGx1`` enable, so its budget uses the gate's
setup. The clock tree is balanced at the registers, so the gate's clock pin
sees the clock earlier than the registers below it, by the gate itself and its
subtree. We estimate that as one ``ICGx1`` and two ``BUFx4`` levels, 179 ps or
188 ps with OCV, and take it off the budget, which leaves
941 - 28 - 78 - 52 - 188 = 595 ps. The clock tree run reports the actual
insertion delay of the gated subtrees.

Placed slack
------------

A global placement of the current RTL, with placement parasitics and ideal
clocks and before any timing repair, gave the slacks below at SS with 5% OCV.
They are estimates, and every path that touches a macro rests on its
typical-only view as well.

.. table:: Placed slack by stage (estimates)

   ======================================= ====== ==========
   Endpoint group                          Edge   Slack (ps)
   ======================================= ====== ==========
   store channel base and offset registers 2      +248
   lane digit registers                    4 to 7 +105
   lane product registers                  5 to 8 +101
   chain accumulators                      6 to 9 +128
   output register (``chain_data``)        12     -145
   register block read data                n/a    +162
   register block RU map read register     n/a    +28
   ======================================= ====== ==========

The output register misses because its worst path starts at a rotator
carry-save register whose output net is not yet buffered (about 760 ps of
slew), which timing repair is expected to fix. The register block rows are
paths from the ``axi_clk`` request registers into ``core_clk`` registers of one
core cycle.

Stall
-----

``chain_ready`` is registered at the port as ``ready_q``. The pipeline advances
on an edge where ``ready_q`` is high or the output register is empty
(``chain_valid`` low). The second term lets an IFFT that waits for
``chain_valid`` before it raises ``chain_ready`` start the flow. The advance
signal drives, through one buffer tree, the enables of the stage clock gates
and of the few ungated registers within one cycle.

The output register loads on an advancing edge that has a sample behind it.
Otherwise ``chain_valid`` falls at an edge with ``chain_ready`` high. Besides
its port register, the raw ``chain_ready`` drives only the ``chain_valid``
register, and no skid is needed behind the output register. The argument is as
follows.

* Tones enter stage 1 at least ``ceil(16/L)`` advancing edges apart, at least
  two for every ``L`` from 3 to 8, and every stage moves only on an advancing
  edge. Samples therefore reach the output register at least two advancing
  edges apart.
* Take an edge at which the output register holds a sample and
  ``chain_ready`` is low. If ``ready_q`` is low, the output register is full
  and the edge does not advance.
* If ``ready_q`` is high, ``chain_ready`` was high at the previous edge. A
  sample held then would have transferred, so the sample now held was loaded
  at that previous edge. The next sample is at least two advancing edges
  behind it and cannot load now.

A refused sample is therefore never overwritten. It leaves at the first edge
with ``chain_ready`` high. That edge does not advance, because ``ready_q``
still holds the low ``chain_ready`` of the refusal while ``chain_valid`` is
high. The next sample can load at the following edge at the earliest, so
``chain_valid`` is low for at least one cycle after a refused sample leaves.

At the input the port register holds a tone that a stall or the pacing keeps
out of stage 1, and ``tone_ready`` is low while it is full. No sample is lost,
duplicated or reordered under any pattern of ``chain_ready``.


Scan and clock gating
=====================

The block has full scan. The flow swaps every flip-flop for its ``SDFHx1``
twin after the floorplan and stitches eight chains by location after global
placement. Chains 0 to 6 hold ``core_clk`` flops and chain 7 ``axi_clk`` flops,
so no chain crosses a clock and no lockup latch is needed. ``SDFH`` has an
inverting output, so a chain may invert. In shift mode ``scan_en`` and
``scan_mode`` are high and both clock ports carry 100 MHz.

Each ``scan_in`` and ``scan_out`` port has a ``BUFx2`` LVT buffer beside its
pin, placed when the chains are first stitched, so that the port's wire and
load never reach a chain's first or last flop. Once the clock tree is built
the chains are stitched again in clock leaf order: the leaves in serpentine
order of their flops' centroids, and the flops of each leaf in serpentine
order, split into seven equal ``core_clk`` chains. A scan link between two
flops of one leaf sees no skew, so it needs no hold buffer. In r09, where the
chains followed placement alone, 3,154 of the 5,573 hold buffers after the
tree sat on scan links between flops of different leaves (``make
report-hold``).

``scan_en`` reaches 7,762 pins (7,733 scan flops and 29 clock gates), more
than any other net of the block; the only other net of over 1,000 pins in the
synthesized netlist is ``core_clk``, which gets its tree from the tree
builder. Left to timing repair, ``scan_en`` became a chain up to 57 buffers
deep on r14's tree step database, with its arrivals spread over 4.0 ns at
SS. The flow therefore builds its tree from the placement before repair
(``flow/scan_enable.tcl``). The buffers that timing-driven placement put on
the net are removed, the pins are cut by recursive bisection into groups of
at most 24 nearby pins, each group gets a ``BUFx4`` at its centroid, the
buffers are grouped again by 12 under ``BUFx8`` and by 8 under ``BUFx12``,
and the port buffer beside the pin, sized to ``BUFx16f``, drives the four
``BUFx12``. That is 324, 27 and 4 buffers, four in series from the pin to
every load. Repair then adds one or two repeaters on the root's long wires
to the southern branches, so a pin sees five or six buffers in series. ``make
check-fanout`` lists every net of over 1,000 pins with its depth, fails above
eight buffers in series, and reports the arrival spread of ``scan_en`` at
SS on sign-off's SPEF.

``scan_mode`` selects the raw reset port in place of the synchronizer output,
so the reset is controllable from the pins during test. ``scan_en`` drives the
test enable of every clock gate. In the RTL the scan inputs are unused and the
scan outputs are tied low, and the sign-off configuration lists them as
inserted.

Every pipeline stage register bank is clocked through a ``txbf_clock_gate``,
which wraps ``ICGx1_ASAP7_75t_L`` (pins ``ENA``, ``SE``, ``CLK`` and
``GCLK``). Its enable is the advance signal, forced on during a core reset.
Port registers sit on ungated branches close to the mean clock arrival,
because sign-off counts port budgets from that arrival and a gate's delay would
come out of the port budget.


Clock trees
===========

Each clock port gets its own tree, built by the flow's tree builder from
``BUFx4``, ``BUFx8`` and ``BUFx12`` LVT buffers after detailed placement.
Clock wires are estimated at M5's resistance rather than the platform's
default, because the trees route on the upper layers.

* The eight macros are taken off ``core_clk`` before the tree is built, since
  the builder would give them a short tree of their own and clock them well
  before the registers they exchange data with. Afterwards each macro gets a
  buffer of its own, a twin of the driver of the leaf net of the nearest
  ``core_clk`` register that buffers alone connect to the port, placed beside
  that driver and fed from the same branch. The macro is then clocked with
  its neighbours, and its clock pin (about 25 fF) does not load the leaf
  (design review U3). A leaf behind a clock gate is never used, because the
  macros run on the free clock.
* ``axi_clk`` clocks 161 registers and ``core_clk`` about 7,600, so the
  ``axi_clk`` tree comes out some 250 ps shorter. Buffers are added at its root
  until its mean arrival at the slow corner, as estimated after placement, is
  less than 40 ps ahead of the mean of the ``core_clk`` flip-flops that
  exchange data with it (about 1,400, found from the timing paths between
  the clocks). In r14 the target was the mean of the whole ``core_clk`` tree,
  which the leaf balance raised, and the ``u_regs`` flip-flops that capture
  the AXI requests kept their arrival near the balance floor, so the worst
  path of the block (``u_axi/req_addr`` to ``u_regs/ru_read``, about 780 ps
  of logic through the RU map tables) lost 13.6 ps of setup. In r08 the routed ``axi_clk`` tree
  came out 27.7 ps later against ``core_clk`` than this estimate, and its worst
  setup paths ran from ``axi_clk`` into ``core_clk``, so the estimate aims 28 ps
  early. Paths between the two clocks then see only the skew of the two trees, and
  ``checks/clock_tree.tcl`` holds the two mean arrivals within 30 ps of each
  other at the slow and the fast corner.
* Port registers sit on ungated leaves. Their arrival is reported against the
  mean, since sign-off counts the port budgets from it.

After the tree the constraints are read again, now with the port budgets
counted from the mean arrival, and setup and hold are repaired at the slow and
fast corners together with a hold margin of 15 ps. The flow leaves
``scan_en`` free, so that the shift paths get hold repair with the functional
ones, and drops only its setup check at the functional period, because it
changes only while the clocks are stopped or shifting at 100 MHz.

The tree builder clusters the registers of each clock gate by location, but
where a gate's registers stand in two groups far apart it can put both on one
leaf. Behind the gates ``u_seq/s2_clk``, ``u_seq/s3_clk`` and
``u_mapper/r_clk`` the tone index registers stand some 90 um east of the rest
of their group, and six leaves reached from about x = 30 to x = 165 um: on
placement estimates their far registers read 128 ps of clock slew at SS, and
r09's sign-off found 40 register clock pins at up to 141.9 ps at TT against
the limit of 60 ps. After the tree, on each leaf with a register clock pin over
85 ps at SS on placement estimates, the registers farther from the driver than
half the farthest one move to a ``BUFx4`` LVT buffer of their own at their
centroid. The buffer is fed from the branch that feeds the leaf's driver, so
the moved registers keep the leaf's arrival. A leaf without such a far group
gets its driver one size up. The ECO stage does not repeat the step, because
in r11 the split rebuilt two clock branch nets that span the block.

The tree builder also adds dummy loads (``CKINVDC`` inverters) to balance
branches, and placement put one buffer on the ``core_clk`` port net. Both
take any threshold voltage, so every cell of the clock network is swapped for
its LVT twin, which has the same footprint, once the tree is built.

The ``core_clk`` tree aims at 60 ps of skew at SS over the registers. The
tightest stage (edge 12, section Pipeline and latency) takes about 814 ps
of the period with LVT cells, the setup uncertainty 28 ps and 5% OCV on the
stage about 40 ps, which leaves about 60 ps between launch and capture
clocks. The tree builder balances the branches behind clock gates against
the free ones only coarsely, and the macro clock buffers load their branches
after it has balanced them, so r10's tree reached 100.4 ps at SS and
71.9 ps at FF (runs/r10). The tree step therefore balances the leaves
itself once the far leaves are split: every leaf whose registers arrive on
average more than 40 ps (``TXBF_CLOCK_WINDOW``) ahead of the tree's late end
on placement estimates at SS gets one more buffer stage, a twin of its
driver, in front of its registers, and the arrivals are read again, for up
to four rounds. Only the registers and the tree builder's dummy loads move
behind the new stage. The ``axi_clk`` tree is then delayed again to its new
target.

Where the stage stands is set by ``TXBF_LEAF_STAGE_AT``. Release 1.2 leaves it
unset, so its one stage stands where the leaf's driver stands and drives the
whole leaf wire, and its database rebuilds as it was signed off. Release 1.4
and the 1.125 GHz grade set it to ``loads``. The leaf's registers are then
grouped by single linkage at 25 um, each dummy load joins the nearest group,
and each group gets a stage of its own at its centroid. Each stage then drives
only short wires, and the leaf's driver drives the wire to it. With the same
setting, each buffer whose loads are two or more registers (and dummy loads),
and which stands more than 10 um from their centroid, is moved to the
centroid after the far leaves are split and before the balance. The tree
builder places a leaf's buffer on its branch, and in release 1.4 the step
moves 55 leaf buffers by 12 to 32 um (runs/r24). A stage at the
driver broke the clock slew limit of 60 ps at TT on five ``u_seq/tone_samples``
registers in release 1.4's first layout (runs/r23), and one stage at the
centroid of a leaf whose registers stand in two groups 100 um apart read
63.8 ps at SS on placement estimates at the far group (runs/r24).

The macro clock pins count in the skew as well. In r14 the leaf balance read
only flip-flops, and the macros of store slices 0 and 1 arrived up to
10.6 ps after the latest flip-flop on sign-off's parasitics, which took the
skew to 62.8 ps. After the leaf balance, every macro clock buffer whose pin
arrives less than 15 ps (``TXBF_MACRO_LEAD``) ahead of the flip-flops' late
end on estimates is sized up, at most to ``BUFx16f``, for up to four rounds.
On estimates the routed macro pins came out about 7 ps earlier against the
flip-flops than on placement estimates in r14, so a pin that ends within a
few picoseconds of the late end on estimates stays inside the flip-flops'
window once routed. Moving a buffer one stage up its branch was tried on
r14's placement and dropped: the extra load on the upper branch delayed the
other macro of the pair by 47 ps.

Repair after placement buffers every net of more than 32 loads. In r09 one
``BUFx10`` drove 102 loads of a CSD sine table from the phase registers, and
the worst setup path at SS ran through it. Setup is repaired to 40 ps over
the constraint after the tree and again after global routing, because the
worst path of r09 lost 17.7 ps between global routing and sign-off's
extraction and r10's, repaired to 30 ps, lost 28.6 ps.

Hold is repaired with a margin of 15 ps after the tree and after global
routing. The resizer names each hold buffer ``holdN`` inside the module of the
pin that it protects, so ``make report-hold`` counts every cell named so at any
level of the hierarchy. Until r14 it counted only the top level, and its
figure of 1,845 after r14's tree left out the buffers inside the units:
r14's tree step database holds 4,437, as the resizer's own line says, 2,592
of them in the units (1,919 in ``u_store``, most in front of the macro
inputs, which need about 50 ps of hold). The earlier runs' figures were
counted the old way, and their databases are gone, so they stay as recorded.

Floorplan
=========

Cell count
----------

The first full synthesis of the design, at the flow settings with LVT and RVT
cells, gave 86,501 cells in 10,885 um2, against the 50,000 cells planned, and
set the outline below. The current RTL, with the stages of section Pipeline
and latency, synthesizes to 82,776 cells in 10,587 um2 with 7,733 flip-flops
(run r10).

Synthesis keeps every register under its RTL name, so that sign-off's proofs
against the RTL can pair them. Arrays of registers are mapped to flip-flops
before the coarse passes, which would otherwise widen their words and rename
them. The sine tables of the decoder and the CSD rotators are indexed shifts,
which the coarse passes would turn into ROMs that absorb their address
registers (the CSD phase and the decoder angle), so they are mapped to
multiplexers first. State machines keep the RTL's encoding.

.. table:: Cells by unit after synthesis of the current RTL (r10)

   ================= ======
   Unit              Cells
   ================= ======
   ``txbf_decoder``  25,175
   ``txbf_csd``      22,403
   ``txbf_mapper``   13,345
   ``txbf_seq``      6,838
   ``txbf_store``    5,806
   ``txbf_ingest``   5,026
   ``txbf_regs``     3,532
   ``txbf_axi``      593
   other             58
   total             82,776
   ================= ======

The other cells are the clock gates, the reset synchronizers and the few
registers of the top level.

Outline
-------

The outline is the die, a rectangle with the width 1.6 times the height. Its
utilization, the area of cells, taps and macros over the core area, is 56% in
the routed block. The core is inset by 2.16 um (eight rows of 0.27 um) on
every side, and the die height is a whole number of rows plus the two insets.

The first outline (261.36 x 163.35 um, 589 rows) was sized from synthesis for
56% after the scan swap and taps. The first routed pass (run r07) showed what
the later stages add: the clock trees, some 8,400 hold buffers (most of them
in scan links) and timing repair took the cell area from 11,165 um2 at global
placement to 12,100 um2 at global routing, a growth of 8.4%, and the block
filled 57.1% of that core. The outline was fixed at RTL freeze for 56% with
that growth:

.. math::

   A_{core} = \frac{1.084\,A_{placed} + A_{macros}}{0.56}

.. table:: Outline at RTL freeze

   ======================================== =============================
   Item                                     Value
   ======================================== =============================
   cells at global placement (r05)          11,165 um2
   cells in the routed block, projected     12,100 um2
   macros, 8 x 16.72 um x 84 um             11,236 um2
   core needed at 56%                       41,670 um2
   die                                      264.384 x 165.24 um
   core                                     260.064 x 160.92 um (596 rows), 41,849 um2
   ======================================== =============================

CI checks the placed database against the same 56%, with its cell area
scaled by the growth above, and ``make check-final-floorplan`` checks the
routed block directly.

Macro row
---------

The eight macros stand in one row along the south core edge. The
``fakeram_256x128`` pins are all on one long edge, in three groups from the
bottom up in the LEF: ``rd_out`` (0 to 37 um), ``wd_in`` (39 to 76 um) and
then address, write enable, chip enable and clock. The macros form four facing
pairs with a 15 um channel between their pin edges, and neighbouring pairs abut
back to back. From west to east the pairs are staging, then store slices 0, 1
and 2, each slice pair holding banks 0 and 1 of that slice.

The west macro of a pair is placed R180, with its pins facing east, and the
east macro MX, with its pins facing west. Both turn ``rd_out`` to the top of
the pin edge, next to the logic above. Address, enables and clock then sit at
the south end of the channel and write data in the middle.

The pins are 24 nm squares on M4 at a 288 nm pitch, centred on M4 tracks (48 nm
pitch) in the LEF's own frame. Flipped in y and standing on the core edge, they
fall midway between two tracks, where the router found no path from some of
them (run r07). The row is therefore raised by 24 nm above the core edge,
which centres every pin on a track. Rows stop 2.16 um short of the pin edges
and 1.08 um short of the macros' tops.

Macro widths and the channel are rounded to whole 0.054 um sites (16.74 um and
15.01 um), so the row is 193.97 um wide. It is centred in the core width,
which leaves 33.05 um of core beside each end. Each channel carries a
placement blockage at 50% density for global placement, which the flow
removes before detailed placement, since the detailed placer takes any
blockage as a full one. It keeps room for the macro pins to route
on M4 while the slice's base, offset and write data registers, entry add, bank
mux and read register can still sit at the pins, which keeps the macro paths
of edges 3 and 4 short. Signals leave the channels upward on M5 and M7, which
also run over the macros.

Logic band
----------

The logic fills the band of about 75.6 um above the macros and the two strips
beside the row. No region is fixed for any unit. The pin sides and the macro
order are chosen so that the logic falls into data-flow order from west to
east:

* Input registers and the ingest at the west edge, close to the ``tone_*`` and
  ``fb_*`` pins and to the staging channel.
* The decoder and the sequencer with the RU map.
* The AXI front end and the registers below the north edge pins.
* The four mapper lanes above the three store channels.
* The CSD rotators and the output register at the east edge, beside the
  ``chain_*`` pins.

Pins follow the data flow. ``tone_*`` and ``fb_*`` are on the west edge,
``chain_*`` on the east edge, and ``s_axi_*``, the clocks, the resets and the
scan ports on the north edge.

Every port has a buffer of its own, and that buffer stands beside its pin.
The flow inserts the port buffers before global placement, which then pulls
each one next to the logic behind it, so after placement
(``flow/port_cells.tcl``) every buffer that is the only cell on a port net is
moved beside its pin, before timing repair. In r14, without this step, the
``chain_data`` buffers stood up to 80 um from the east edge, and that wire
from the last cell to the pin is outside what a block timing model carries
(the Liberty model's clock-to-output came out 45.4 ps fast at SS). The port
registers stay where placement puts them. The ``chain_data`` registers sit
beside the rotators, because the paths into them are the tight side (the
output register stage, section Placed slack), while the port side has over
250 ps to spare, and each register also feeds its own hold multiplexer.
``chain_ready``'s register feeds the stall enables of the whole pipeline and
stays next to them. ``make report-ports`` lists, for every port, its boundary
cell and port register with their distances to the pin, and the boundary
wire's delay at SS without derates on sign-off's SPEF.


Power grid
==========

The supply is 0.63 V at SS. Static IR drop is limited to 3% per rail, which
is 18.9 mV on VDD and 18.9 mV on VSS, measured from the block's M9 supply pins.
The repository holds one level, so the whole 3% is the block's budget. The
macros are estimated at 1.5 mW each, 12 mW or about 19 mA for the eight, and
they sit along the south edge. The logic's power is taken from the activity of
the workload bench run at sign-off.

.. table:: Power straps

   ===== ========== ========== ========== ====================================================
   Layer Direction  Width (um) Pitch (um) Use
   ===== ========== ========== ========== ====================================================
   M1    rows       0.018      0.54       rails along the cell rows
   M2    rows       0.018      0.54       rails along the cell rows
   M5    vertical   0.12       5.4        core straps
   M6    horizontal 0.288      5.4        core straps
   M7    vertical   0.544      21.6       sparse straps that only join M6 to M8
   M8    horizontal 1.6        21.6       block grid
   M9    vertical   1.6        21.6       block grid and supply pins, extended to the boundary
   ===== ========== ========== ========== ====================================================

Via stacks join each layer of the table to the next (M2 straight to M5). Over
each macro, within a 1.08 um halo, a separate grid adds M5 straps at a 2.7 um
pitch that cross the macro's own M4 rails and join the core grid on M6.

Signals route on M2 to M7, beside the sparse M7 straps. M1 is used only inside
cells, and M8 and M9 carry power only.


Timing targets
==============

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - ``core_clk``
     - 941 ps (1.0625 GHz) in ``func``, 10 ns in ``shift``
   * - ``axi_clk``
     - 1882 ps (531.25 MHz) in ``func``, 10 ns in ``shift``
   * - setup uncertainty
     - 28 ps on ``core_clk``, 56 ps on ``axi_clk``
   * - hold uncertainty
     - 8 ps
   * - corners
     - setup and hold at SS (0.63 V, 100 C), hold also at FF (0.77 V, 0 C)
   * - OCV
     - 5% early and late on cells and nets, and 10% more on the typical-only macro
   * - ``tone_*`` outside delay
     - 376 ps, input and output
   * - ``fb_*`` outside delay
     - 470 ps, input and output
   * - ``chain_*`` outside delay
     - 423 ps, input and output
   * - ``s_axi_*`` outside delay
     - 1035 ps, input and output
   * - ``scan_*`` outside delay
     - 40% of the period
   * - port drive and load
     - ``BUFx4_ASAP7_75t_R`` driver, 10 fF load
   * - threshold voltage mix
     - SLVT at most 25% of cells, flip-flops and clock buffers LVT
   * - modes
     - ``func`` (``scan_en`` and ``scan_mode`` low) and ``shift`` (both high)

Port budgets count from the mean clock arrival at the port registers. Every
input and output is registered at the port, and the figure of an interface
also applies to its ready, so ``tone_ready``, ``fb_ready`` and ``chain_ready``
carry the figure of their stream. ``chain_ready`` is the one input that also
drives a register other than its port register. It clears ``chain_valid``
directly, because ``chain_valid`` must fall at the edge at which the samples
transfer.

The asynchronous reset ports are bounded by a maximum delay to their
synchronizers and have no hold check. Case analysis fixes ``scan_en`` and
``scan_mode`` in each mode. Each of these exceptions has a written reason in
the constraints, and no other exception is planned for sign-off. The flow
alone leaves ``scan_en`` free and drops only its setup check (section Clock
trees), which no sign-off mode reads.


Figures and bench runs
======================

The testbench is self-checking against the model and prints the three figures
that the limits hold.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Figure
     - Limit
     - Measured as
   * - ``FIGURE tone_rate_mtps``
     - at least 265.0
     - sustained tones per microsecond in the workload run
   * - ``FIGURE latency_cycles``
     - at most 13
     - worst tone, transfer edge to transfer edge, in ``core_clk`` cycles
   * - ``FIGURE report_load_us``
     - at most 10.0
     - header transfer edge to the first edge with ``fb_ready`` high again after the last beat

A 512-group report at (7,9) with ``Nc`` = 4 takes 769 beats and 512 x 16
decode cycles, about 8,960 cycles or 8.43 us, so the limit holds with about
1.5 us in hand.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Covers
   * - ``+test=workload``
     - full-rate tones with ``chain_ready`` high, several users in one RU layout, CSD shifts set, tone rate and latency
   * - ``+test=report_load``
     - one 512-group (7,9) report with ``Nc`` = 4, decoded and read back through the mapper, report load time
   * - ``+test=stalls +seed=1``
     - random ``chain_ready`` with one-cycle pulses and drops at every phase of the tone slot, and an IFFT that waits for ``chain_valid``
   * - ``+test=codebooks``
     - every codebook and every ``Nc``, decoded matrices checked through the mapper
   * - ``+test=ru_map``
     - the moved start tones, band edges, unused tones, 74 RUs on their own bases, the entry rule
   * - ``+test=host_store``
     - firmware precoders through the window, one entry written twice, window reads, refusals under other owners
   * - ``+test=owner``
     - owner changes requested during tone traffic and in the middle of a report
   * - ``+test=bad_reports``
     - each bad header field, short, long and interrupted reports, no store write from a failed report
   * - ``+test=core_reset``
     - core reset alone in mid-traffic on every port with ``chain_ready`` low, first access after it, a complete report after it
   * - ``+test=axi_reset``
     - AXI reset alone mid-access and after 5 of 12 window words, first access after it
   * - ``+test=axi``
     - register map, read and write offered together, DECERR, the strobe rule, reserved values

The bench reads ``L`` from ``CONFIG`` and holds latency and rate to
``9 + ceil(16/L)`` and ``ceil(16/L)``. A separate run builds the same bench at
every ``L`` from 3 to 8 and prints each latency and rate. A short four-state
simulation checks that no control output is unknown after reset, with
``chain_ready`` low during the reset.

Mutants
-------

Sign-off draws 30 mutants and a control draw of 20, and the bench must catch
85% and 70% of them. In the draws of r13 and r14 three mutants survive and the
mutant tool sets three of the control draw aside. Each changes nothing that a
port can show, by the reasoning below, which the tool could not prove in its
time. No better test has been written for them yet.

* Survived: an inverted clock at a CSD table clock gate. Only a zero-delay
  simulation can pass it, because the gate's output then rises with the clock.
* Survived: bit 277 of the decoder's entry word stuck at 0. It is the
  imaginary part of ``V[3][2]``, which is always zero, because the last row of
  a Givens-coded V is real.
* Survived: a CSD stage clock gate whose enable is stuck on. The register then
  reloads the value it already holds.
* Set aside: ``host_take`` stuck at 1 in the store's access flop. The macros
  then read the held address in every cycle, which gives the word that the
  held address already selects.
* Set aside: the reset term of a sequencer clock gate stuck at 0. The pipeline
  already advances once the output register is cleared.
* Set aside: ``emit`` stuck at 1 in the load condition of the decoder's
  ``dec_entry``. The store reads ``dec_entry`` only while ``dec_wr`` is high,
  and every ``dec_wr`` comes with a fresh load from the same ``out_group``,
  which changes only on a real emit.


ECO 1: saturating feedback counts
=================================

ECO 1's own build, layout round and checks below run at commit ca84851: the
make targets that this section names, ``signoff/txbf_eco1.toml`` and the
ECO's database ``build/eco1/eco1.odb``. Later commits apply its patches in the
``GRADE=eco2`` build (section ECO 2: report groups on the subcarrier list).

ECO 1 changes the function of release 1.2 in two registers and nowhere else.
Both counts of ``FB_COUNT`` stop at 65535 instead of wrapping, so that
firmware, which reads them as totals since the last core reset, never takes a
wrapped count for a small one. A core reset still clears them. What a read
returns at 65535 (65535 reports or more) and when a count step shows in a read
are given in the interface specification, section Feedback status. ``CONFIG``
[31:24] reads version 2, and its reset value becomes 0x02000004 at ``L`` = 4.
Ports, pins, port budgets and every other register stay as in release 1.2.

The frozen RTL, bench and scripts stay as they are, so that ``make`` still
rebuilds release 1.2. The RTL and bench changes are patches in ``eco/eco1``,
which ``make eco1-sources`` applies to a copy under ``build/eco1``.
``eco/eco1/design.json`` describes that copy, and ``signoff/txbf_eco1.toml``
is the ECO's own sign-off configuration, with the same locked limits, the
synthesis of the patched RTL (``make eco1-synth``) and the ECO's database
``build/eco1/eco1.odb``. The netlist change below is made by a script on the
release database.

Netlist change
--------------

In the synthesized netlist each count is a chain of OR gates over the inverted
flip-flop outputs, into which the feedback pulse enters at the bottom. The
inverted ``fb_decoded`` drives three pins of the chain (``u_regs`` cells
``_4422_``, ``_4459_`` and ``_4468_``) and ``fb_decoded`` itself one
(``_4465_``). The inverted ``fb_dropped`` drives six (``_4473_``, ``_4500_``,
``_4508_``, ``_4510_``, ``_4513_`` and ``_4515_``). The same inverters also feed
``FB_EVENTS``, which must keep the raw pulse.

We keep each chain and gate its input. A new signal, low only while the pulse
is high and the count is below 65535, takes the place of the inverted pulse at
those pins. It comes from three OR5 over the inverted flip-flop outputs, two of
whose inputs are OR2 outputs of the chain that do not depend on the pulse
(``_4423_`` and ``_4424_`` for the decoded count, ``_4471_`` and ``_4472_`` for
the dropped count), and one OAI21 that adds bit 15 and the pulse. One inverter
gives the decoded count's one pin of true polarity.

Version 1 sets read data bit 24 for ``CONFIG``, version 2 sets bit 25. The
``CONFIG`` decode (``_3841_``, an AND3 of select bits [2:0] = 010) enters bit
24 at pin B of the AO21 ``_3842_``, whose output the AO32 ``_3843_`` gates
with the inverted select bit 3. Pin B takes select bit 3 instead, which that
AO32 masks, so the term leaves bit 24 with no cell removed. Bit 25 gains it
through one new AO21 of the decode, the inverted select bit 3 and the existing
``FB_STATUS`` and ``FB_COUNT`` term (``_3820_``), in front of pin B2 of the
AO222 ``_3821_``.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Added cell
     - Count
     - Use
   * - ``OR5x1_ASAP7_75t_R``
     - 6
     - all-ones detect, three for each count
   * - ``OAI21x1_ASAP7_75t_R``
     - 2
     - gated count step of each count
   * - ``INVx1_ASAP7_75t_R``
     - 1
     - true polarity of the decoded count's step
   * - ``AO21x1_ASAP7_75t_R``
     - 1
     - ``CONFIG`` term of read data bit 25

A resynthesized cone needs far more. The patched RTL synthesizes the next
state of the two counts into 53 and 54 cells of their own and the two read
data bits into 18 each, where release 1.2 has 47, 48, 19 and 13. Swapping the
cones would remove 127 cells and add 143, so we take the hand-written edit. We
tried it on the synthesized ``txbf_regs``. Yosys proved it equal to the
synthesis of the patched RTL register by register, and all twelve bench runs
passed with it.

The release database holds fill cells in every free site. The script places
each new cell at the free sites nearest the middle of the cells it connects,
with every other cell locked, removes the fill cells that stand there and
fills the rows again after routing. Fill cells removed and added are counted
on lines of their own, not as removed cells. A site also costs 2 um for each
net whose M2 wires cross it, because those wires stay in place during the
round (below) and a pin under them is hard to reach.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Size
     - Planned
     - Made of
   * - ``cells_added``
     - 10
     - the cells above
   * - ``cells_removed``
     - 0
     - no logic cell
   * - fill cells removed and added
     - not planned
     - the sites that the new cells take
   * - ``cells_resized``, ``cells_moved``
     - 0
     - the script locks unchanged cells during placement
   * - ``nets_rerouted``
     - 46
     - nets whose connections change: 10 new nets and 36 whose pins change (24 flip-flop outputs and 4 OR2 outputs that feed the detect, the two buffered pulses, the two inverted pulses and 4 nets of the ``CONFIG`` edit)

Left to itself, incremental detailed routing rips up and reroutes every wire
in a window where it repairs a violation. A trial of the script on release
1.2 that way rewired 174 nets beyond the 46, 91 of them clock nets
(runs, r17). The script therefore holds every wire that the edit leaves
alone. It detaches the wire of each such net, puts the wire's shapes in as
fixed special wiring for the round, routes the 46 nets alone and then
attaches the kept wires again, and it sets aside and restores their
global-route guides the same way. Held clock nets under the tree's
non-default rule keep their double spacing on M4 and above through
obstructions around their shapes, and the script measures the spacing of the
new wires to them on every layer. The pin access catalog of the release is
cleared before routing, because the router crashes as it writes access
points back where old and new cells are mixed, and the router computes it
again for every cell. It is cleared before every router run, since global
routing starts each net at its pins' preferred access points.

The router does not apply the corner spacing rules of M2 and M3 against
special wiring. Routed that way, the edit left 13 corner spacing markers
between new and held wires, which the router's own checker reports once all
wires are regular again and of which the DRC deck found the 10 in the windows
it ran. With every wire back in place, the script therefore runs the router's
checker over the box of the new wires, once with them and once without them.
Each marker that only the new wires bring gets a small keep-out in its
place, as special wiring of a net of its own, and the round routes the nets
of the edit again, up to eight router runs in all. The keep-outs are removed
before the database is written.

A held net that the router names in a violation it cannot clear, one beside
a keep-out that the router cannot keep clear, or one on a pin that finds no
access point, joins the edit, is rerouted and counted on a line of its own.
None is planned. In r19 two joined, ``host_rdata[12]`` beside a keep-out at
a pin of ``u_regs/_1943_`` and ``u_regs/_1918_`` after a short that the
router could not clear, so the round rerouted 48 nets, two more than the plan
above, and r20 repeated it exactly; ``signoff/pending`` lists the miss. A held wire that comes back changed
stops the round.

The detailed router keeps its view of the design from its first run in an
OpenROAD session. A joined net, which turns from special to regular wiring
between runs, stopped it with DRT-0218 (a guide not connected to the design)
at 0d4099e, while the same database written out and routed in a new session
routed; and a second run in one session ignored the keep-outs added after
the first. Each router run therefore has a session of its own: a session
that needs another run writes the joined nets, the keep-outs and the number
of the next run to a restart file and ends, and ``make eco1-layout`` starts
the round again from the release database, whose steps up to routing repeat
exactly.

Targets
-------

The ECO's sign-off holds the block to the same limits as release 1.2. Its
``[frozen]`` table compares the ECO's database with ``build/txbf/release.odb``
and keeps ports, pins, pin order, outline, clock tree and placement. The ECO
adds no flip-flop and removes no logic cell, and ``frozen`` does not count
the fill cells that the script takes out and puts back, so the table has no
exceptions. The ``equiv``
check compares the netlist that sign-off writes from ``build/eco1/eco1.odb``
(``[files] odb``) register by register with ``build/eco1/synth.v``
(``[files] synth``), the synthesis of the patched RTL, in functional mode with
``scan_en`` held at 0 as the ``[[inserted]]`` entry gives.

The patched bench adds one run, ``+test=fb_saturate``, and every other run
checks version 2 in ``CONFIG``. No other expectation of the frozen runs
changes, because none of them reaches 65535 reports. The run uses the shortest
valid report (one group at ``Nc`` = 1 and codebook (2,4), a header and one
data beat, 50 cycles from header to count) and short reports, each a header
beat with ``fb_last`` that is dropped at that beat. It covers each count
saturating alone and both together, past 65535 and further, a report ending
at 65534 and at 65535 with the exact ``FB_EVENTS`` value after it, a core reset
in mid-count and at saturation, and the ``CONFIG`` value. Three parts of the
run are timed against the counts:

* A decoded report with a short report offered behind it. The ingest keeps
  ``fb_ready`` low while a report is held, so the two counts never step in the
  same cycle, and the closest they come is the dropped count stepping 4 edges
  after the decoded one. A ``FB_COUNT`` read is moved one edge at a time across
  both steps, below 65535, onto each count's step from 65534 to 65535, and
  with both counts held at 65535.
* A core reset at each edge from a report's header to 56 edges after it, past
  the edge at which the report is counted. The source sends the rest of the
  report after the reset, and ``FB_COUNT`` is read from the first cycle after
  the reset for 80 edges and must stay 0, with ``FB_EVENTS`` 0.
* One report of each kind with both counts held, each of which must set its
  own ``FB_EVENTS`` bit.

The run takes about 3.6 million cycles and 16 s of RTL simulation, and all
twelve runs take about 17 s. With the frozen counts (and version 2) it fails at
the read performed at the dropped count's step to 65535, which finds the
decoded count wrapped to 0.

``make eco1-signoff-fn`` runs lock, design, bench, coverage and mutants on the
ECO's configuration. It passed in 14.5 minutes at four threads, and the same
sign-off command in 17.4 minutes in an earlier run, nearly all of it in the
mutants, while a routing run shared the machine. Its draw over the whole design is release 1.2's with one mutant on a
changed line, and gives the same figures (27 of 30, and 20 of 20 in control
logic) and the same three survivors.

To draw on the changed logic, ``eco/eco1/mutants_regs.toml`` keeps every other
module free of mutants, so the draw falls in ``txbf_regs`` and the top, which
the tool cannot keep. ``make eco1-mutants-regs`` draws it with the default
seed and seeds 1 to 7, in about 21 minutes. These eight draws put 24 mutants
on the two counts and the ``CONFIG`` read, and every one was caught. Four of
them show only beyond 64 reports, so only ``+test=fb_saturate`` catches them:

* the decoded count's limit compare stuck at 1, which makes the count wrap,
* bit 10 of the decoded count's increment stuck at 0,
* bit 6 of the dropped count's increment stuck at 0,
* bit 14 of the dropped count's next value stuck at 0.

The same draws left one to six survivors each in register logic that the ECO
does not touch, and the draw of seed 1 kept 25 of 30, under the 85% bar. We
gave ``+test=fb_saturate`` five cases for them, which run before the counts
are driven. They add about 2,500 cycles and 180 AXI accesses, so the twelve
runs still take about 17 s.

* Each ``CSD_SHIFT`` register is written alone and all four are read back.
* ``STORE_DATA`` words 1 to 11 are read after ``STORE_ENTRY`` has moved to
  another entry, and must return the entry that word 0 read.
* The same words must read 0 after an AXI reset and after a core reset.
* A commit of word 11 is the last access before an AXI reset, once as the
  second access after the previous AXI reset and once as the third. Entry 0,
  where the reset moves ``STORE_ENTRY``, must keep its contents.
* A tone offered through a core reset must transfer at edge E + 4 (interface
  specification, section Resets).

These cases catch 13 of the 34 survivors, and every draw now passes both bars.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Draw
     - Caught of 30, before
     - Caught of 30, now
     - Control of 20, before
     - Control of 20, now
   * - default seed
     - 28
     - 30
     - 18
     - 18
   * - seed 1
     - 25
     - 27
     - 20
     - 20
   * - seed 2
     - 28
     - 29
     - 16
     - 16
   * - seed 3
     - 28
     - 29
     - 18
     - 19
   * - seed 4
     - 26
     - 29
     - 18
     - 18
   * - seed 5
     - 28
     - 29
     - 18
     - 19
   * - seed 6
     - 29
     - 29
     - 20
     - 20
   * - seed 7
     - 28
     - 29
     - 18
     - 18

Of the 21 survivors left, 17 can change nothing at the ports under the clocking
of the interface specification (``axi_clk`` rises at every other ``core_clk``
edge) and its minimum reset length of four cycles:

* ``decode_valid`` stuck at 1 or inverted as the load of ``execute_index`` or
  ``execute_select`` (five). The request address does not change from the
  accept to the edge after the execute, because the front end hands over no
  access before it has seen the acknowledge of the last one.
* ``respond`` stuck at 1, set by a reset, set in every cycle or never
  cleared (five). ``ack_toggle`` changes only for an access accepted after the
  last reset, and that accept sets ``respond`` in any case. An access accepted
  before an AXI reset ends within 6 core cycles, while the reset holds
  ``ack_toggle`` at 0 for at least 8.
* Bit 0 of ``ack_rdata`` or ``ack_resp`` changed while the register holds
  (two). The core answers at a ``core_clk`` edge that is not an ``axi_clk``
  edge, and the front end takes the answer at the next edge, before the
  change.
* ``stage1_ce`` stuck at 1. It adds reads of staging bank 1 whose data the
  decoder never uses.
* ``owner_idle`` taken from ``mapper_idle`` under HOST. The tone pipeline is
  empty whenever HOST owns the store.
* The write capture kept through a core reset. The owner is MAPPER after the
  reset, and the change to HOST clears the capture.
* ``host_rd`` set by a core reset. The owner is MAPPER from the same edge, so
  the store ignores it.
* ``read_wait`` stuck at 1 in ``read_finish``. ``host_rd_done`` follows only
  a read that set ``read_wait``, or falls inside the core reset that cleared
  it.

The other four change only when an access is performed or answered, which the
interface specification leaves free. ``read_wait`` inverted delays some
accesses by one ``axi_clk`` cycle. ``core_block`` ignored in ``execute`` (two)
or in ``read_finish`` lets an access whose last step falls on the first edge
of a core reset finish with its own response instead of SLVERR. We keep all 21
as survivors.

The edit adds gate levels to these paths:

* each count's flip-flops to its own flip-flops in ``u_regs``, through up to
  four new levels (two OR5, the OAI21 and, for ``_4465_``, the new inverter),
* ``fb_decoded`` from ``u_decoder`` to ``_4465_``, through the OAI21 and the
  new inverter where it had no gate, and both pulses from ``u_decoder`` and
  ``u_ingest`` to the other chain pins, through the OAI21 in place of their
  inverters,
* the ``FB_STATUS`` and ``FB_COUNT`` term of read data bit 25 (``_3820_``,
  from dropped count bit 9) and the ``CONFIG`` decode to ``ack_rdata[25]``,
  through the new AO21.

If one of them fails, the new cell on it is given a stronger size in the
script. That changes no size figure, because the new cells are not in the
release database. On the first routed ECO database none failed: sign-off
timed setup at +10.05 ps at SS, on the same ``axi_clk`` path as release 1.2,
and hold at +23.2 ps at SS and +5.6 ps at FF. Gate simulation, equivalence
and the RTL check passed on it too (runs, r18). On the database that passed
sign-off (runs, r19) the figures are the same: setup +10.05 ps at SS, hold
+23.2 ps at SS and +5.6 ps at FF. r20 rebuilt that database byte for byte and
judged it against the release bars with the same figures (release 1.3).


ECO 2: report groups on the subcarrier list
===========================================

ECO 2 changes the function of release 1.3 in the group count of the sequencer
and in the version, and nowhere else. ``report_group`` in ``txbf_seq``, which
gives the group of each tone and of each RU's start tone, numbers the groups
on the report's subcarrier list as section Entry rule gives. Release 1.3
counted one group at the centre of each 80 MHz segment, which no report
carries. ``CONFIG`` [31:24] reads version 3, and its reset value becomes
0x03000004 at ``L`` = 4. Firmware that sets the RU bases from ``G(S(r))``
takes the rule of the version that it reads. Ports, pins, port budgets and
every other register stay as in release 1.3.

The patches in ``eco/eco2`` apply after those of ECO 1 to the copy of the
frozen RTL and bench, which the build of ``GRADE=eco2`` makes in
``build/txbf_eco2``. ``eco/eco2/design.json`` describes that copy, and
``signoff/txbf_eco2.toml`` is its sign-off configuration with the same locked
limits. Release 1.4 is laid out anew from the copy with the flow settings of
release 1.2 and its pin table, so placement, clock tree and cells are its own.
Its ``[frozen]`` table keeps ports, pins, pin order and outline against
``build/txbf/release.odb``. The patched RTL carries ECO 1's function, so ECO
1's netlist change is not part of the build.

The patched bench adds one case, ``report_grid``, and every run checks
version 3 in ``CONFIG``. Sign-off allows twelve bench runs, so the case runs
after the ``axi`` case in one run (``+test=axi +then=report_grid``), which
applies a core reset and an AXI reset between them and starts the second case
from the bench state of a new run. The case loads one full-band report (500
groups, ``Nc`` = 4, codebook (7,9), each group with angles of its own), sets
``B(r) = G(S(r))`` and ``Nss(r)`` = 4 in every row with every CSD shift at 0,
and sends one tone at each of the 500 subcarriers of the list. Its expected
chain samples come from the subcarrier list itself, each tone with the matrix
of its own group.


References
==========

* IEEE Std 802.11ax-2021, section Resource unit, guard, and DC subcarriers
  (HE160 tone plan and 26-tone RU positions).
* IEEE Std 802.11ax-2021, section HE Compressed Beamforming Report field
  (angle order, codebooks and subcarrier grouping).
* IEEE Std 802.11-2020, section Compressed beamforming feedback matrix (Givens
  reconstruction of V).
* MultiVic: A Time-Predictable RISC-V Multi-Core Processor Optimized for Neural
  Network Inference, section 3 (Proposed hardware architecture).


1.125 GHz grade
===============

The 1.125 GHz grade is a faster speed grade of the same block. Its function is
exactly that of release 1.4, the frozen RTL with the patches of ECO 1 and
ECO 2, and its RTL does not change. The outline (264.384 x 165.24 um) and all pins are those
of release 1.2, placed from release 1.2's pin table. ``core_clk`` runs at
1.125 GHz (888.9 ps) and ``axi_clk`` at 562.5 MHz (1,777.8 ps). ``axi_clk`` is
still the divide-by-two of the same source with its rising edges aligned, and
a path between the two clocks gets one ``core_clk`` cycle. Uncertainties,
corners, OCV, port budgets, the 100 MHz scan shift, the one-cycle stall, the
13-cycle latency and the limits on layers, IR drop, SLVT share and clock pin
slew stay as in release 1.3, in picoseconds or in cycles.

At one tone every four cycles the rate is 1000 / (4 x 0.8889) = 281.2
Mtones/s, against a limit of at least 281.0. The 512-group report load
measured 8.462 us at 941 ps (run r20), which is 8,993 cycles. The RTL bench at
888.9 ps gives 281.2 Mtones/s, 13 cycles of latency and a report load of
7.994 us against the limit of 10 us. The macro power estimate of section Power
grid scales with the clock to 1.59 mW a macro.

Stage budget at 888.9 ps
------------------------

The budgets follow section Stage budget at the new period, with its logic and
wire figures and 5% OCV on the totals. A register stage has 888.9 ps less
28 ps setup uncertainty, 78 ps clock-to-output and 25 ps setup, which is
757.9 ps for logic and wire. A stage that ends at a macro has
888.9 - 28 - 78 - 55 = 727.9 ps, and the stage that starts at a macro
888.9 - 28 - 252 - 25 = 583.9 ps. Each is 52.1 ps less than at 941 ps. Paths
inside ``axi_clk`` lose 104.6 ps, because its period falls from 1,882 to
1,777.8 ps.

For an SLVT total we scale the logic by 0.82 and keep the wire. In the table
of cell delays the SLVT figures of the logic cells lie between 0.80 (``FAx1``
sum) and 0.86 (``NAND2x1``) of the LVT ones. Edge 12, for example, gives
(0.82 x 763 + 12) x 1.05 = 670 ps. Its compound add, round select and
saturation hold few full adders, so its ratio is nearer 0.86, which gives
702 ps and 56 ps of margin. Flip-flops and clock buffers stay LVT.

.. table:: Stage budget at 888.9 ps and SS in ps (estimates)

   ====== ======== ====== ========== ========= =========== ===============================================
   Edge   LVT      Budget LVT margin SLVT      SLVT margin Worst path
   ====== ======== ====== ========== ========= =========== ===============================================
   1      645      757.9  113                              index fan-out, 74 compares, 4-bit subtract
   2      450      757.9  308                              one-hot select of 74 rows, fan-out to channels
   3      329      727.9  399                              9-bit entry add, macro pins
   4      63       583.9  521                              macro output, bank mux, read register
   4      420      757.9  338                              entry bit 8, select fan-out, bank mux
   4 to 7 488      757.9  270                              stream select, Booth recode, load select
   5 to 8 761      757.9  -3         641       117         coefficient fan-out, Booth rows, five FA levels
   6 to 9 563      757.9  195                              one FA level, 27-bit prefix add
   9      793      757.9  -35        656       102         Booth select, three FA levels, 11-bit add
   10     664      757.9  94                               round decision, 17-bit increment, saturation
   10     549      757.9  209                              CSD table look-up, Booth recode
   11     739      757.9  19         608       150         sample fan-out, Booth rows, six FA levels
   12     814      757.9  -56        670       88          compound add, round select, saturation, load enable
   stall  553      542.9  -10        488       55          ``ready_q`` to every stage clock-gate enable
   ====== ======== ====== ========== ========= =========== ===============================================

The budget leaves out the clock skew between launch and capture registers and
the loss from global routing's estimates to extracted parasitics. These
estimates are not fine enough to size the SLVT cells of a row, and at placement
the lane digits (edges 4 to 7) had about 220 ps less than their estimate while
the lane products had about 50 ps more (section Placed slack). The grade is
therefore closed on the flow's own timing with propagated clocks, which holds
the real skew, derates and clock reconvergence. The flow repairs setup to
40 ps over the constraint after the tree and again after global routing, as
for release 1.3, and that margin is the allowance for routing and extraction.

Ports
-----

The port budgets stay in picoseconds and count from the mean clock arrival at
the block's registers, so the insertion delay of the tree does not count
against them. Each loses the 52.1 ps or 104.6 ps of its clock.

.. table:: Port budgets at 888.9 ps and 1,777.8 ps

   ================= ======================= ========================================
   Ports             Outside (ps)            Inside the block (ps)
   ================= ======================= ========================================
   ``tone_*`` in     376                     888.9 - 376 - 28 - 25 = 459.9
   ``fb_*`` in       470                     888.9 - 470 - 28 - 25 = 365.9
   ``chain_*`` out   423                     888.9 - 423 - 28 - 78 = 359.9
   ``chain_ready``   423                     888.9 - 423 - 28 - 25 = 412.9
   ``s_axi_*`` in    1,035                   1,777.8 - 1,035 - 56 - 25 = 661.8
   ``s_axi_*`` out   1,035                   1,777.8 - 1,035 - 56 - 78 = 608.8
   ================= ======================= ========================================

SLVT cells
----------

SLVT cells are placed by the flow's timing repair, which swaps a cell on a
failing path to its SLVT twin before it resizes or buffers. Synthesis maps to
LVT and RVT only, and the flip-flops and the clock network stay LVT. The cap
is 25% of the cells, about 21,800 of the routed block, and the share is
checked on every database with a tree.

On the estimates above the short rows (edges 5 to 8, 9, 11 and 12 and the
stall) need about 4,600 SLVT cells if the whole SLVT gain of a cone is spread
over its paths, and about 7,100 with a 29 ps routing allowance on each row,
5.3% to 8.1% of the cells. With every cell of these cones in SLVT the share
would still be under 13%, so the cap leaves room for any path that the
estimates miss.

Stall at 888.9 ps
-----------------

The stall runs from ``ready_q`` through the advance OR and one buffer tree to
the stage clock-gate enables and the ungated enables in one cycle, because the
13-cycle latency leaves no edge to pipeline it. Its budget is 888.9 ps less
28 ps setup uncertainty, 78 ps clock-to-output of ``ready_q``, 52 ps enable
setup of ``ICGx1`` and 188 ps for the lead of the gate's clock pin over its
registers, which is 542.9 ps. The lead is an estimate, and the leaf balance of
run r14 put one more buffer stage behind many gates, which lengthens it. The
SLVT tree at 488 ps then keeps 55 ps, less whatever the lead exceeds 188 ps by.

The flow's timing holds the real lead, because each gate's clock pin and its
registers are timed on the tree. The stage clock-gate enables are reported by
gate in every run of the grade, and a gate whose enable fails is sized or has
its enable tree rebuffered by repair. A stall path that cannot close by
implementation is recorded with its cause and is not fixed in the RTL.

Clock crossing
--------------

Paths between ``axi_clk`` and ``core_clk`` get one ``core_clk`` cycle, 888.9
ps, in either direction. The constraints set the setup uncertainty on each
clock, and static timing applies that of the capturing clock. A path from
``axi_clk`` into ``core_clk`` therefore carries 28 ps and one from
``core_clk`` into ``axi_clk`` 56 ps.

The worst crossing path of run r15, and of the block, runs from
``u_axi/req_addr[6]`` to ``u_regs/ru_read[9]`` through about 780 ps of RU map
logic. It met 941 ps by +10.0 ps, and by +10.05 ps on ECO 1's database (run
r20), so at equal delay it misses 888.9 ps by 42.1 ps. Its launch clock
arrives at 394.2 ps and its capture clock, early with its derate, at 338.9 ps
(run r15). Taking one of the ten ``axi_clk`` root delay buffers out would move
every ``axi_clk`` register about 23 ps earlier. That helps paths into
``core_clk`` at setup but costs them 23 ps of hold at SS, and costs paths into
``axi_clk`` and the AXI inputs 23 ps of setup. The grade keeps the buffers and
closes the ``ru_read`` paths by repair, which in run r16 raised the worst
slack from +16.1 to +33.1 ps with 16 threshold voltage swaps.

Hold
----

Hold does not depend on the period, because the edges are aligned and the
hold uncertainty and the 100 MHz scan clock do not change. At equal delay the
grade starts from the hold of release 1.3, +23.2 ps at SS, +15.0 ps at TT and
+5.6 ps at FF (run r20). Release 1.2's database, to which ECO 1 adds ten logic
cells, holds 4,590 hold buffers, 4,436 placed after the tree and 154 after
global routing (run r15).

SLVT cells are faster at FF as well, so a path that gets them loses hold
margin there. Repair fixes hold after its setup repair in each of its two
steps, with a 15 ps margin, so a swap made for setup is seen by the hold
repair that follows it. Scan links, port inputs and macro inputs carry most of
the hold buffers (run r14), and few of them lie in the arithmetic cones that
need SLVT. The worst hold at FF of releases 1.2 and 1.3 is a macro input,
``u_ingest/record_group[0]`` to ``u_staging_bank0/u_macro/addr_in[0]`` at +5.6
ps (run r15). The macro's hold requirement of about 50 ps comes from its
typical-only view and applies at every corner, so hold at the macro pins is
an estimate.

Grade run
---------

The record of the grade's runs in runs/ gives, against the targets above:

* setup at SS with the worst path of the crossing in each direction, the lane
  products, the CSD stages, the stage clock-gate enables and the ports,
* hold at SS, TT and FF, the worst class and macro input at FF, and the hold
  buffers after the tree and after global routing,
* the SLVT share and the units whose cells were swapped,
* the ``core_clk`` skew with the macros and the clock pin slew at TT,
* tone rate, latency and report load from the bench at 888.9 ps,
* power and static IR drop per rail, both estimates, with the SLVT cells'
  leakage,
* outline, pins and pin order against release 1.2, utilization and layers.
