======================================
Coelacanth-TXBF reference model
======================================

The reference model, ``model/txbf_model.py``, is a bit-exact Python description
of what the block computes. It came with the specification, before the RTL,
and the testbench checks every chain sample against it through vectors
that the model generates in advance. The model has no clock. It works report
by report and tone by tone, so it says what comes out of the block but not
when. The number of lanes ``L`` does not appear in it, because the lane sums
are exact and the result does not depend on ``L``.

What it computes
================

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Part
     - Functions
     - Rules (specification or interface section)
   * - Report framing
     - ``pack_header``, ``pack_report``, ``frame_report``, ``Ingest``
     - header fields, error codes, short, long and interrupted reports (interface, Feedback report)
   * - Staging record
     - ``angle_codes``, ``make_record``, ``staging_address``
     - phi and psi fields to codebook-free phases, slot layout (Feedback report and ingest)
   * - Angle decoder
     - ``decode_record``, ``decode_report``, ``pack_entry``
     - Givens reconstruction of V in Q1.12, stored in Q1.10 (Angle decoder, Store entry layout)
   * - Floating-point check
     - ``decode_float``, ``check_float``, ``float_survey``
     - every coefficient within 4 LSB of the floating-point V (Angle decoder)
   * - Tone addressing
     - ``ru_of_tone``, ``tone_entry``, ``full_band_ru_map``
     - 26-tone RU of a tone index, group offset, store entry and Nss (Tone addressing)
   * - Mapper
     - ``map_tone``
     - exact sums, round half to even, saturation to 14 bits (Mapper arithmetic)
   * - CSD rotator
     - ``csd_phase``, ``csd_rotate``
     - phase index, quarter-wave table, rounding and saturation (CSD arithmetic)
   * - Port words
     - ``pack_tone``, ``unpack_tone``, ``pack_chain``, ``unpack_chain``, ``process_tone``
     - ``tone_data`` and ``chain_data`` layouts (interface, Sample formats)

``process_tone`` takes one 96-bit ``tone_data`` word, its tone index, the RU map,
the four CSD shifts and the store, and returns the 112-bit ``chain_data`` word.
A tone whose RU has Nss = 0, or an unused tone, gives four zero samples.

The two trig tables of the RTL come from the same definitions:
``model/gen_decoder_table.py`` writes ``rtl/txbf_decoder_table.sv`` from the
model's decoder table, and ``model/gen_csd_table.py`` writes
``rtl/txbf_csd_table.sv``.

Running it
==========

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Does
   * - ``make model``
     - runs the self-tests, the floating-point check, regenerates every vector and both RTL tables in ``build/model`` and compares them byte for byte with ``tests/cases`` and ``rtl/``; ends in ``PASS model`` or one ``FAIL model`` line per difference
   * - ``make model-bad``
     - runs the same comparison against a copy of the vectors in which one chain sample of ``stalls_chain.hex`` has its lowest bit flipped (``tests/cases/model_corrupt/``), and passes only if that difference is reported
   * - ``python3 model/test_model.py``
     - the 45 self-tests: integer helpers, tables, report packing, ingest, decoder, floating-point agreement, addressing, mapper, CSD and whole tones
   * - ``python3 model/txbf_model.py float-check``
     - the decoder against floating point, 2,000 random groups per codebook and Nc plus the all-zero and all-ones groups
   * - ``python3 model/txbf_model.py decode RECORD NC``
     - V and the store word of one 128-bit staging record
   * - ``python3 model/txbf_model.py tone DATA K ENTRY``
     - ``chain_data`` of one tone with every entry set to ``ENTRY`` (``--nss``, ``--csd``)
   * - ``python3 model/txbf_model.py examples``
     - a worked report, record, entry and tone

After a change to the model, ``python3 tests/cases/gen_vectors.py`` writes the
vectors again into ``tests/cases``. It first removes every ``.hex`` file there
that starts with its own header line, so a case that it no longer builds does
not linger. The corrupted copy sits in a folder of its own for that reason.
The table generators take the output file as their argument.

We ran ``make model`` and ``make model-bad`` at commit 9daf1e7. Both passed:
the 45 self-tests passed, the 41 vector files and both tables matched, and the
corrupted copy gave ``FAIL model: stalls_chain.hex differs from the model's
vectors (byte 2942, line 101)``. The floating-point check gave these worst
errors, in Q1.10 LSB:

.. list-table::
   :header-rows: 1

   * - Codebook (bpsi, bphi)
     - Nc = 1
     - Nc = 2
     - Nc = 3
     - Nc = 4
   * - (2, 4)
     - 0.783
     - 1.171
     - 1.253
     - 1.194
   * - (4, 6)
     - 0.927
     - 1.047
     - 1.212
     - 1.174
   * - (5, 7)
     - 0.878
     - 1.056
     - 1.256
     - 1.234
   * - (7, 9)
     - 0.863
     - 1.008
     - 1.193
     - 1.172

Vectors
=======

``tests/cases/gen_vectors.py`` builds each bench run as a sequence of
feedback beats, register accesses and tones, and keeps its own copy of the
store, the RU map, the CSD shifts and the feedback counters as the accesses
take effect. Every report goes through ``Ingest`` and ``decode_report`` into
that store, and every tone through ``process_tone``, so the expected chain
samples follow from the model alone. A run ``NAME`` writes up to five files,
``NAME_KIND.hex``. Each starts with the generator's header line and then the
number of words, and holds one word in hex per line.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Kind
     - Bits
     - Contents
   * - ``fb``
     - [66] unit end, [65] ``fb_first``, [64] ``fb_last``, [63:0] ``fb_data``
     - feedback beats in order, grouped into units after which the bench may check status
   * - ``script``
     - [51:48] operation, [47:32] address, [31:0] data
     - AXI writes, reads with their expected value, accesses that must get SLVERR or DECERR, owner changes, masked reads, and segment ends
   * - ``tones``
     - [108] pass end, [107:96] tone index, [95:0] ``tone_data``
     - tones in order, grouped into passes
   * - ``chain``
     - [111:0] ``chain_data``
     - the expected output of the tone on the same line
   * - ``status``
     - 64 bits
     - expected feedback counters, last error code, events and tag after each unit

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Run
     - Files
     - What the generator builds
   * - ``workload``
     - fb, script, tones, chain
     - ten users' reports over all 74 RUs with every codebook and Nc 1 to 4, the RU map and CSD shifts 0, 2016, 1984 and 1952 written as HOST, then the 2,048 tone indices -1024 to 1023 in one pass
   * - ``report_load``
     - fb, script, tones, chain
     - one 512-group (7,9) report with Nc = 4, and RU bases chosen so that one tone per group of every RU reads all 512 entries (554 tones)
   * - ``stalls``
     - fb, script, tones, chain
     - a 24-group (5,7) report, Nss 1 to 4 across the RUs, 192 random tones
   * - ``codebooks``
     - fb, script, tones, chain
     - 16 reports of 8 groups, one for each codebook and Nc, each read through one RU at Nss = 4 and one at Nss = Nc - 1 (at least 1)
   * - ``ru_map``
     - fb, script, tones, chain
     - a report at base 508 whose RU wraps past entry 511, every RU map row written and read back, band edges, the unused tones at DC, three tones either side of every RU start and every fifth tone, then 150 of those tones again in random order
   * - ``host_store``
     - script, tones, chain
     - refused window accesses under MAPPER and DECODER, six firmware precoders (random, saturating, identity, small, and one that makes rounding ties), an entry written twice, window reads, a half-written entry dropped by an owner change
   * - ``owner``
     - fb, script, tones, chain
     - owner changes between tone passes and during reports, and 25 four-group reports for the bench's sweep of an owner write across a report start
   * - ``bad_reports``
     - fb, script, tones, chain, status
     - each bad header field, short, long and interrupted reports, ``fb_first`` on a data beat, stray beats, reserved header bits set, with the expected status after each unit
   * - ``core_reset``
     - fb, script, tones, chain
     - a report cut short by a core reset, tones through the reset (all zero), register values after it, a report after it, and a second reset that cuts the last pass short
   * - ``axi_reset``
     - fb, script, tones, chain
     - an AXI reset after 5 of the 12 window words, so that word 11 alone then commits, and tones that read that entry afterwards
   * - ``axi``
     - script
     - the register map, unmapped and read-only addresses, partial strobes, RU map and CSD limits, window writes that wrap the entry pointer
   * - ``report_grid``
     - fb, script, tones, chain
     - written by ``tests/cases/gen_eco2_vectors.py`` for ECO 2's bench: one 500-group (7,9) report at base 0 with Nc = 4, each RU base set to the place on the report's subcarrier list of the group that holds its start tone, CSD shifts 0, and one tone at each of the 500 subcarriers of that list, each expected with its own group's matrix

How the bench uses them
=======================

The testbench, ``tb/txbf_tb.sv``, is started with ``+test=NAME`` from the
repository root and reads ``tests/cases/NAME_KIND.hex`` with ``$readmemh``. It
sends the feedback beats one unit at a time, runs the register script up to
each segment end, and offers the tones one pass at a time, waiting for each
pass to drain. Every ``chain_data`` transfer is compared with the ``chain``
word of the oldest outstanding tone, and the run stops at the first mismatch
with both words printed as samples. The ports' timing, the resets and the
``chain_ready`` patterns are the bench's own and are not in the vectors. The
runs and what they check at the ports are listed in the specification, section
Figures and bench runs.

The integration team can run the model on its own stimulus in the same way:
``Ingest`` and ``decode_report`` give the store contents for a report stream,
and ``process_tone`` gives the expected chain word of each tone from that
store, the RU map and the CSD shifts.
