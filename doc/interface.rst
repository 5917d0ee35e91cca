==========================
Coelacanth-TXBF interface
==========================

The ``txbf`` block has three streams on ``core_clk`` and one AXI4-Lite slave on
``axi_clk``. Tones arrive on the tone stream, are steered and come out on the
chain stream. Beamforming reports arrive on the feedback stream. Firmware owns
the AXI4-Lite slave, through which it programs the RU map and the cyclic
shifts, moves the store between its owners and writes its own precoders.
This document gives what is seen at the ports and registers. The architecture
and the arithmetic are in the specification (Coelacanth-TXBF specification).

All figures are for the parameter ``L`` = 4 unless stated.


Ports
=====

Every input is captured by a register at the port, and every output comes
straight from a register. A transfer takes place at a rising edge of the
port's clock where its valid and ready are both high. A source may lower
``tone_valid`` or ``fb_valid``, or change the data, before a transfer.

.. table::

   ================= === ===== ===== ===== ======================================================================================================================
   Port              Dir Width Clock Edge  Description
   ================= === ===== ===== ===== ======================================================================================================================
   ``core_clk``      in  1     clock north core clock, 941 ps
   ``axi_clk``       in  1     clock north AXI clock, 1882 ps, divide-by-two of the ``core_clk`` source with rising edges on every other ``core_clk`` rising edge
   ``core_rst_n``    in  1     async north core reset, active low
   ``axi_rst_n``     in  1     async north AXI reset, active low
   ``tone_valid``    in  1     core  west  a tone is offered
   ``tone_ready``    out 1     core  west  the block takes a tone
   ``tone_data``     in  96    core  west  four 12-bit I/Q stream samples
   ``tone_index``    in  11    core  west  signed HE subcarrier index ``k``, -1024 to 1023
   ``fb_valid``      in  1     core  west  a report beat is offered
   ``fb_ready``      out 1     core  west  the block takes a beat
   ``fb_data``       in  64    core  west  report beat
   ``fb_first``      in  1     core  west  the beat is a report header
   ``fb_last``       in  1     core  west  the beat is the last of a report
   ``chain_valid``   out 1     core  east  chain samples are offered
   ``chain_ready``   in  1     core  east  the IFFT buffers take the samples (registered on their side)
   ``chain_data``    out 112   core  east  four 14-bit I/Q chain samples
   ``s_axi_awvalid`` in  1     axi   north write address valid
   ``s_axi_awready`` out 1     axi   north write address ready
   ``s_axi_awaddr``  in  16    axi   north write byte address
   ``s_axi_wvalid``  in  1     axi   north write data valid
   ``s_axi_wready``  out 1     axi   north write data ready
   ``s_axi_wdata``   in  32    axi   north write data
   ``s_axi_wstrb``   in  4     axi   north byte strobes, all four must be set
   ``s_axi_bvalid``  out 1     axi   north write response valid
   ``s_axi_bready``  in  1     axi   north write response ready
   ``s_axi_bresp``   out 2     axi   north write response
   ``s_axi_arvalid`` in  1     axi   north read address valid
   ``s_axi_arready`` out 1     axi   north read address ready
   ``s_axi_araddr``  in  16    axi   north read byte address
   ``s_axi_rvalid``  out 1     axi   north read data valid
   ``s_axi_rready``  in  1     axi   north read data ready
   ``s_axi_rdata``   out 32    axi   north read data
   ``s_axi_rresp``   out 2     axi   north read response
   ``scan_en``       in  1     test  north scan shift enable, also the test enable of every clock gate
   ``scan_mode``     in  1     test  north test mode, resets taken straight from the ports
   ``scan_in``       in  8     test  north chain inputs, chains 0 to 6 on ``core_clk`` and chain 7 on ``axi_clk``
   ``scan_out``      out 8     test  north chain outputs
   ================= === ===== ===== ===== ======================================================================================================================

The AXI slave has no ``prot`` signals. The port timing budgets are given in
the specification, section Timing targets.

``chain_ready`` is the one input that acts at the edge at which it arrives,
beside its port register. At an edge where the chain samples transfer,
``chain_valid`` falls unless new samples take their place at that edge.


Sample formats
==============

.. table::

   ========================================== ================== =====================
   Field                                      I                  Q
   ========================================== ================== =====================
   stream ``s`` in ``tone_data`` (s = 0 to 3) ``[24s+11 : 24s]`` ``[24s+23 : 24s+12]``
   chain ``c`` in ``chain_data`` (c = 0 to 3) ``[28c+13 : 28c]`` ``[28c+27 : 28c+14]``
   ========================================== ================== =====================

All samples are two's complement. Stream samples are 12 bits and chain samples
14 bits.


Stream handshakes
=================

Tone stream
-----------

The tone rate and the latency are given in the specification, section
Pipeline and latency. Which cycle of the tone slot ``tone_ready`` is high in is
not specified, so a testbench must rely only on the handshake. ``tone_ready``
is low in the following cases.

* The store is not owned by MAPPER, or a change of owner is pending.
* The input register still holds a tone that a stall has kept out of the
  pipeline.
* The core is in reset or has just left it (see Resets).

Each tone yields exactly one chain transfer, in the order of the tones. Unused
tones and tones of an RU with ``Nss`` = 0 yield four zero samples, as the
specification describes in section Tone addressing.

Chain stream
------------

Once ``chain_valid`` is high it stays high, with ``chain_data`` unchanged, until
the samples transfer. The only exception is a core reset. ``chain_ready`` may
follow any pattern, including one-cycle pulses, and may wait for
``chain_valid`` before rising. No sample is lost, repeated or reordered.

Samples that were refused at an edge (``chain_valid`` high, ``chain_ready``
low) transfer at the first later edge with ``chain_ready`` high, and no new
samples take their place at that edge. ``chain_valid`` is then low for at
least one cycle. The specification gives the reason in section Stall.

Feedback stream
---------------

A beat transfers when ``fb_valid`` and ``fb_ready`` are high, and ``fb_first``
and ``fb_last`` are sampled with it. ``fb_ready`` is low from the transfer of a
report's last beat until the decoder has written the report's last group, and
while the ingest's bit buffer is full. At codebook (7,9) with ``Nc`` = 4 the
ingest takes one beat every cycle. ``fb_ready`` stays high while the ingest
discards beats after an error or a reset.


Feedback report
===============

A report is one header beat with ``fb_first`` high, followed by ``D`` data
beats, the last of which has ``fb_last`` high. It has ``1 + D`` beats in all.

.. table:: Header beat

   ======= ================ =================================================================================
   Bits    Field            Rule
   ======= ================ =================================================================================
   [9:0]   groups ``G``     1 to 512
   [15:10] reserved         ignored
   [24:16] base entry ``B`` 0 to 511, and ``B + G`` at most 512
   [31:25] reserved         ignored
   [34:32] ``Nc``           1 to 4
   [35]    reserved         ignored
   [38:36] codebook         0 is (bpsi, bphi) = (2,4), 1 is (4,6), 2 is (5,7), 3 is (7,9), 4 to 7 are refused
   [47:39] reserved         ignored
   [63:48] tag              copied to ``FB_STATUS`` for firmware (station and sounding token)
   ======= ================ =================================================================================

Each group carries its angles in this order. Every phi field is ``bphi`` bits
wide and every psi field ``bpsi`` bits.

.. table::

   ====== ====== ======================================
   ``Nc`` ``na`` Angles
   ====== ====== ======================================
   1      6      phi11 phi21 phi31 psi21 psi31 psi41
   2      10     as for 1, then phi22 phi32 psi32 psi42
   3 or 4 12     as for 2, then phi33 psi43
   ====== ====== ======================================

A group takes ``Bg = (na/2)(bphi + bpsi)`` bits. The data beats carry the
groups back to back, group 0 first, each field with its LSB first. Packing
starts at bit 0 of the first data beat and runs upward and across beats. The
last beat is padded with zeros, which the block ignores. The report has
``D = ceil(G Bg / 64)`` data beats. For example a 512-group report at (7,9) with
``Nc`` = 4 has ``Bg`` = 96 and ``D`` = 768.

Group ``g`` of a report is decoded into store entry ``B + g``.

Errors
------

A report that fails a check is dropped before any store write. Its code is
written to ``FB_STATUS``, ``FB_EVENTS`` bit 1 is set and the dropped count
increments. When several header fields fail, the lowest code is reported.

.. table::

   ==== ========================================== ========================================================
   Code Failing case                               The ingest then
   ==== ========================================== ========================================================
   1    ``G`` is 0 or above 512                    discards beats until the next ``fb_first``
   2    ``B + G`` is above 512                     discards beats until the next ``fb_first``
   3    ``Nc`` is 0 or above 4                     discards beats until the next ``fb_first``
   4    codebook is 4 to 7                         discards beats until the next ``fb_first``
   5    ``fb_last`` before data beat ``D`` (short) is ready for a header at the next beat
   6    no ``fb_last`` on data beat ``D`` (long)   discards beats until the next ``fb_first``
   7    ``fb_first`` inside a report               drops the old report and takes this beat as a new header
   ==== ========================================== ========================================================

A header beat that has ``fb_last`` as well is a short report (code 5) if its
fields pass.

A beat with ``fb_first`` inside a report always ends that report with code 7,
even where it also breaks the length rule, and that drop is counted once. The
beat is then checked as a header. If it fails, that is a second drop with its
own code, which is counted too and is the code that ``FB_STATUS`` shows,
because it is written one cycle after code 7.

A beat without ``fb_first`` outside a report is discarded with no code, no
event and no count. This covers the beats after a drop, the beats after a core
reset up to the first one with ``fb_first`` high, and stray beats between
reports.


Registers
=========

Addresses are byte addresses on ``s_axi_awaddr`` and ``s_axi_araddr``. Address
bits [1:0] are ignored. Every register is 32 bits. Reserved bits read as 0 and
are ignored on writes. An address not in the table gives DECERR.

.. table::

   =========== ============================== ====== ========== =====================================================================================================================
   Address     Name                           Access Reset      Fields
   =========== ============================== ====== ========== =====================================================================================================================
   0x0000      ``ID``                         RO     0x54584246 [31:0] block identifier
   0x0004      ``CONFIG``                     RO     0x01000004 [3:0] ``L``, [31:24] version (1, 2 after ECO 1 with reset value 0x02000004, 3 after ECO 2 with reset value 0x03000004)
   0x0010      ``OWNER_CTRL``                 RW     0x00000000 [1:0] requested owner (0 MAPPER, 1 DECODER, 2 HOST)
   0x0014      ``OWNER_STATUS``               RO     0x00000100 [1:0] current owner, [4] change pending, [8] pipeline empty, [9] decoder busy
   0x0020      ``FB_STATUS``                  RO     0x00000000 [0] in report, [1] report held, [2] decoding, [3] waiting for DECODER, [6:4] last error code, [31:16] last header tag
   0x0024      ``FB_EVENTS``                  RW1C   0x00000000 [0] report decoded, [1] report dropped
   0x0028      ``FB_COUNT``                   RO     0x00000000 [15:0] reports decoded, [31:16] reports dropped (each wraps in version 1 and saturates from version 2)
   0x0030 + 4c ``CSD_SHIFT[c]``, c = 0 to 3   RW     0x00000000 [10:0] cyclic shift ``n_c`` in samples, modulo 2048
   0x0040      ``STORE_ENTRY``                RW     0x00000000 [8:0] window entry
   0x0080 + 4w ``STORE_DATA[w]``, w = 0 to 11 RW     0x00000000 [31:0] entry bits ``[32w+31 : 32w]``
   0x0100 + 4r ``RU_MAP[r]``, r = 0 to 73     RW     see text   [8:0] base ``B(r)``, [18:16] ``Nss(r)``
   =========== ============================== ====== ========== =====================================================================================================================

``CONFIG`` shows the value of ``L`` that the block was built with, so the reset
value above is for ``L`` = 4. ``ID`` reads as the ASCII characters TXBF.

Owner control and status
------------------------

``OWNER_CTRL`` holds the requested owner and reads back the last accepted
value. A change is pending while it differs from the current owner, and
``OWNER_STATUS`` [4] shows this. The change takes effect once the current owner
is idle, as the specification describes in section Memory ownership. A write of
3 is refused with SLVERR and changes nothing. A new request while a change is
pending replaces it. Writing the current owner while a change is pending
cancels the change, and is a no-op when none is pending. A change takes effect
no earlier than the edge after the one at which the core performs the write
that requests it. A write that arrives in the cycle in which a pending change
would take effect is taken first, so the change never completes under the
request that the write replaces.

``OWNER_STATUS`` [8] is high when no tone is left in the input register, the
pipeline or the output register. [9] (decoder busy) rises at the edge at
which the decoder starts a report, more than 40 cycles before its first entry
write, and falls at the edge at which the store takes the report's last entry
write.

Feedback status
---------------

.. table::

   === ===============================================================================================
   Bit High while
   === ===============================================================================================
   [0] the ingest is between a header and the report's last beat
   [1] a checked report is held in staging, from the edge after its last beat transfers until the store takes its last entry write
   [2] the decoder works on the held report
   [3] the held report waits to start, because the owner is not DECODER or a change away from DECODER is pending (low while [2] is high)
   === ===============================================================================================

The ingest may still be writing the report's last records to staging for a
few cycles after [1] rises. The decoder takes the report only after the last
record write, so [2] and [3] rise at the earliest at the edge after that
write, and until then [1] can be high with [2] and [3] low. Decoding starts at
that edge if DECODER owns the store with no change pending, and otherwise [3]
rises.

``FB_STATUS`` [6:4] keeps the code of the last dropped report until the next
drop. [31:16] holds the tag of the last header taken, and it is updated by
every header, including one that fails its checks. ``FB_EVENTS`` [0] is set
when a report's last group has been written and [1] when a report is dropped.
A write of 1 clears an event bit. An event that occurs in the same cycle as the
write that clears it stays set. In version 1 the two counts in ``FB_COUNT`` wrap
from 65535 to 0. From version 2 (ECO 1) each count stops at 65535 and holds it
until a core reset clears both, so firmware reads them as totals since the last
core reset, and 65535 means 65535 reports or more. A read of ``FB_COUNT`` from
version 2 returns both counts as they stood before the edge at which the core
performs the read, so a report counted at that edge shows from the next read.

CSD shifts and RU map
---------------------

A write to ``CSD_SHIFT[c]`` or ``RU_MAP[r]`` while MAPPER is the current owner,
pending change or not, is refused with SLVERR and changes nothing. A write of
``Nss`` 5 to 7 is refused the same way under every owner. Reads are always
served. ``Nss`` resets to 0 on a core reset. ``B(r)`` is not reset. It keeps
its value through a core reset and is undefined after power-up until it is
first written. The base and Nss of a row are always written together.

Store window
------------

The window reaches the store only while HOST is the current owner and no
change is pending. Otherwise
every ``STORE_DATA`` access is refused with SLVERR (read data 0) and has no
effect. ``STORE_ENTRY`` can be read and written under every owner.

* A write of ``STORE_DATA[w]`` puts the word into the write capture. Words can
  be written in any order. A write of word 11 commits the whole 384-bit
  capture to entry ``STORE_ENTRY`` in one macro write and then increments
  ``STORE_ENTRY`` modulo 512. The capture keeps its contents after a commit.
* A read of ``STORE_DATA[0]`` reads entry ``STORE_ENTRY`` from the macros into
  the read capture and returns word 0. A read of words 1 to 11 returns the read
  capture without touching the macros. Reads do not change ``STORE_ENTRY``.

The write capture is cleared to zero whenever the owner changes. Both captures
and ``STORE_ENTRY`` are cleared by either reset. Because the macros are written
only on word 11, an entry is never partly written. The entry layout is given in
the specification, section Store entry layout.


AXI behaviour
=============

The front end captures AW, W and AR in their own registers, and each ready is
low while its capture is full. A write is complete once both AW and W are
captured. One access at a time is in the core, and responses come in the order
in which the accesses were handed over. Responses hold their valid until
``s_axi_bready`` or ``s_axi_rready`` is high. The number of cycles between an
access and its response is not specified.

When the front end next hands an access over and holds both a complete write
and a read, the write goes first. A read captured while no complete write is
held is handed over at once, even if its write arrives in the next cycle.

.. table::

   ========== ========================================================================================================================================================================================================================================
   Response   Given when
   ========== ========================================================================================================================================================================================================================================
   OKAY (0)   the access was served
   SLVERR (2) ``s_axi_wstrb`` is not 4'b1111, a write to a read-only register, ``OWNER_CTRL`` = 3, ``Nss`` 5 to 7, a ``CSD_SHIFT`` or ``RU_MAP`` write under MAPPER, a ``STORE_DATA`` access under another owner, or an access cut off by a core reset
   DECERR (3) the address is not in the register map, whatever the strobes
   ========== ========================================================================================================================================================================================================================================

A refused write changes nothing. A read answered with SLVERR or DECERR returns data 0. A write is
acknowledged once the core has performed it. For ``OWNER_CTRL`` this means the
request is recorded, not that the change has taken effect, and firmware polls
``OWNER_STATUS`` for that.


Where requests meet
===================

Owner change with traffic in flight
-----------------------------------

* A change away from MAPPER drops ``tone_ready`` from the edge after the write
  reaches the core. A tone that transfers at that edge is still accepted and
  steered. The change waits until every accepted tone has left through the
  chain port, so the order between the last tones and the change is fixed.
  While ``chain_ready`` stays low the change waits.
* A change away from DECODER requested once the decoder has started a report
  waits for the report's last entry write. This holds also while the decoder
  pipeline fills, before the first entry write. The mapper therefore never
  sees a half-applied report.
* A change to DECODER while a report is held starts the decoder at once. A
  change away from DECODER requested before the decoder starts a held report
  keeps the report held. A change away from DECODER whose write is performed
  at the edge at which the decoder starts a held report waits for that
  report's last entry write.
* A change away from HOST takes effect at once and discards the write capture.

AXI read and write together
---------------------------

A write and a read offered in the same cycle to an idle front end are served
write first, so a read of the same address returns the new value. In every
other overlap the access handed over first is served first, and its order
against the other is free.

Store window against owner change and AXI reset
-----------------------------------------------

A window access and an ``OWNER_CTRL`` write are both AXI accesses, so they
never overlap. A window access that meets a change to HOST still waiting for
the decoder is refused with SLVERR, because the owner is judged when the core
performs the access. An AXI reset after some window words have been written
discards them, and the entry keeps its old value. An AXI reset that meets a
commit leaves the entry either wholly old or wholly new.

Staging between ingest and decoder
----------------------------------

The ingest owns the staging pair from a report's header to its last record
write, which can come a few cycles after the last beat, and the decoder from
then to the report's last entry write. They never touch it at the same time.
The next report waits at the port with ``fb_ready`` low.

Report while the decoder waits for ownership
--------------------------------------------

A checked report stays in staging, with ``FB_STATUS`` [3] high and
``fb_ready`` low, for as long as the owner is not DECODER. A further report
waits at the port and is not lost. Decoding starts at the first edge at which
DECODER owns the store with no change pending.

RU map and CSD writes
---------------------

These writes are refused while MAPPER owns the store, so the sequencer and the
rotators never see a row or a shift change under a tone. Firmware moves the
store to DECODER or HOST, writes the map and shifts, and moves it back.

Writes to one register
----------------------

Accesses are served one at a time, so two AXI writes never meet. An event
raised by the block in the cycle of an ``FB_EVENTS`` clear stays set, so no
event is lost.


Resets
======

The sequences below count ``core_clk`` edges from edge ``R``, at which the core
synchronizer output asserts, and from edge ``E``, at which it deasserts. ``R``
is the second ``core_clk`` edge after ``core_rst_n`` falls and ``E`` the second
after it rises. ``axi_clk`` edges are counted likewise from ``A`` and ``F`` for
``axi_rst_n``. Each reset must stay low for at least four cycles of its own
clock.

.. table:: Core reset asserted

   ============== ==================================================================================================================================================
   Edge           Seen at the ports
   ============== ==================================================================================================================================================
   R + 1 or R + 2 the first ``axi_clk`` edge after ``R``, the last at which AW, W or AR can transfer
   R + 2          last edge at which a tone or a feedback beat can transfer, after which ``tone_ready`` and ``fb_ready`` are low
   R + 3          the core logic takes its reset values, and ``chain_valid`` is low after it (a chain transfer can still complete at this edge, with a valid sample)
   ============== ==================================================================================================================================================

.. table:: Core reset released

   ============== ================================================================================================
   Edge           Seen at the ports
   ============== ================================================================================================
   E + 3          first edge of normal operation in the core, after which ``tone_ready`` and ``fb_ready`` rise
   E + 4          first edge at which a tone or a feedback beat transfers if offered
   E + 3 or E + 4 the first ``axi_clk`` edge after ``E + 2``, after which the AXI readies may rise
   ============== ================================================================================================

.. table:: AXI reset, ``axi_clk`` edges

   ===== ========================================================================================================================
   Edge  Seen at the ports
   ===== ========================================================================================================================
   A + 1 last edge at which AW, W or AR can transfer
   A + 2 the front end takes its reset values (a pending B or R response can still complete at this edge and is dropped after it)
   F + 2 first edge of normal operation, after which the readies rise unless a core reset still holds them low
   F + 3 first edge at which AW, W or AR transfers if offered
   ===== ========================================================================================================================

Reset mid-transfer, by port
---------------------------

* Tone stream. A core reset loses every tone that has not transferred at the
  chain port by ``R + 3``. A tone that transfers at ``R + 2`` is lost as well.
* Chain stream. ``chain_valid`` drops at ``R + 3`` even if the samples have not
  transferred. The IFFT sees no further sample until a new tone is steered.
* Feedback stream. A core reset drops the report in progress, or the held
  report, with no event or count. A decoder that is writing a report stops, so
  the store keeps the entries written so far and older contents beyond them.
  After the reset the ingest discards beats until one with ``fb_first``, so
  the rest of an interrupted report is ignored and the next complete report is
  decoded.
* AXI on a core reset. An access that the core has performed by edge ``R``
  gets its own response. An access that was handed over to the core but not
  performed by then is answered with SLVERR and read data 0, and has had no
  effect. AW, W or AR can still transfer at the first ``axi_clk`` edge after
  ``R`` (``R + 1`` or ``R + 2``). An access that the front end has captured
  but not yet handed over, including one taken at that edge, waits through the
  reset, is handed over after it and is served normally. A response already
  given is delivered as it is. After that edge no AW, W or AR is accepted
  until the readies rise again after the reset (see the table above).
* AXI on an AXI reset. An access already handed to the core completes there
  and gets no response. Accesses captured but not handed over are dropped.
  The store window is cleared, and the core streams carry on undisturbed.

First access after a reset
--------------------------

An access offered from the first cycle after a reset ends is held off by its
ready until the edges in the tables above and then served normally. After a
core reset the owner is MAPPER, every ``Nss`` is 0 and every CSD shift is 0.
The first tone is therefore accepted and gives four zero samples until firmware
writes the RU map. The first feedback beat must carry ``fb_first`` to start a
report. The first AXI access after either reset is served like any other.


Test ports
==========

In functional mode ``scan_en`` and ``scan_mode`` must be held low. Shift mode,
the chains and their clocks are described in the specification, section Scan
and clock gating. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``.
