=============
Design review
=============

The plan was reviewed twice by working concrete cases through it. Each row
below gives the failing case, its severity, the change to the plan, and the
test or run that covers it. Bench runs are named by their plusargs
(``test=workload`` and so on, in ``design.json``). The status of each cover
is in the README.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The rule "LANES nearest 50,000 cells" picks one lane after a 10%
       overrun, and one lane needs 49,152 cycles for two symbols, so at the
       peak rate symbol 4 overwrites symbol 1 before it is read. Three lanes
       have no whole-cycle stagger.
     - high
     - ``LANES`` is 2 or 3, whichever is nearer 50,000 cells at the first
       synthesis. Three lanes start at offsets 0, 11 and 22.
     - ``test=workload`` (back to back at the peak rate, every output
       compared); cell counts in ``runs/``.
   * - 2
     - The accumulator SRAM is never initialized, so the first report after
       reset adds onto unknown words, and a lost slot leaves its sums behind.
     - high
     - A 64-bit mask of RBs updated in the slot. The first update writes
       instead of adding, and an allocated RB never updated reports zero.
     - Gate-level runs from random and all-ones starts; ``test=resets``
       (core reset in mid-slot, then a full slot).
   * - 3
     - Back to back, symbol 13 and the readout of slot n overlap slot n+1. A
       configuration switch at the input would equalize symbol 13 with the
       next slot's settings, and a 64-bit allocation written in two APB
       writes could be applied half written.
     - high
     - The input latches the configuration per slot into one of two copies,
       and every stage uses the copy of its own data. A COMMIT register
       raises the request to the core.
     - ``test=slots`` (back-to-back slots with different settings, an
       allocation written in two halves around a slot start).
   * - 4
     - A DMRS symbol without tone 766 never forms point 191, so symbol 3
       waits forever and later symbols overwrite unread words. A missing
       data tone reads an older symbol's word.
     - high
     - A symbol closes at its last allocated tone or at a later symbol's
       first tone. Missing points and tones read as zero through valid bits
       per word and point, and gaps are counted.
     - ``test=malformed``.
   * - 5
     - ``clear_cycles`` depends on the sender's pacing. A DMRS symbol spread
       at one tone per 49 cycles ends at about 37,600 cycles and the second
       buffered symbol at about 50,000.
     - medium
     - The input contract requires a symbol's tones within 25,000 cycles of
       its first tone, so the clear time is at most about 37,500 cycles.
     - ``test=workload`` and ``test=spread`` (``FIGURE clear_cycles``).
   * - 6
     - A weight load for RB 10 during symbol 3 mixes new and old beams in one
       tone, and estimates and data of a slot end up in different beam
       bases.
     - high
     - Weights take effect per slot, and the port takes beats only between
       slots. A load has a header and ends with ``weight_last``.
     - ``test=weights`` (a load offered in mid-slot and one between slots).
   * - 7
     - ``rst_n`` pulsed during a weight load: a registered ``weight_ready``
       takes a beat in the first reset cycle, and the loader then restarts
       out of step with the sender. ``report_valid`` has the same fault.
     - medium
     - ``weight_ready``, ``report_valid`` and ``apb_ready`` are forced low by
       the reset input itself. After a core reset the loader discards beats
       up to the next header.
     - ``test=resets`` (a core reset at each beat position of a word, each
       reset alone, both at the minimum length, an access in the first cycle
       after each reset).
   * - 8
     - IR drop: the SRAMs put 39 mW into a row of 270 x 84 um, and with one
       feed point per bump this kit read 2.7% at 1.6 W/mm2, which scales to
       2.9% to 4.0% here.
     - high
     - Each bump feeds the M9 straps at the points under its 16 um pad, the
       M8 and M9 straps are widened over the macro row, and SRAM clocks are
       gated when not accessed.
     - Sign-off ``ir`` on the first routed layout, with the feed points in
       the configuration.
   * - 9
     - Idle power: enables decoded from the slot counter alone clock a lane's
       multiplier registers in 72% of cycles with no tone, about 1.6 mW.
     - medium
     - A tone-present bit in every decoded enable, a coarse clock gate per
       lane, combiner and estimator, and gated SRAM clocks.
     - The power windows of ``test=power`` on the routed netlist, and the
       share of gated flops.
   * - 10
     - The area budget leaves out scan (about 800 um2) and the hold buffers on
       1,742 SRAM inputs, so a 300 x 150 um core starts at 54.8%.
     - medium
     - The outline is sized from the netlist after the scan swap, and hold
       buffers sit in the band below each channel's mouth.
     - The floorplan stage's utilization figure and the floorplan check.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - The first complete load after a core reset is thrown away, because
       the loader discards beats up to the next ``weight_last``, which ends
       that very load.
     - high
     - A ``weight_first`` port marks the header. After a core reset beats are
       discarded only until a header, and a header always starts a new load.
     - ``test=weights`` and ``test=resets`` (a full load right after a core
       reset is stored and used).
   * - 12
     - The estimator removed only the unit QPSK sequence, so with the 3 dB
       DMRS boost the estimate is 1.414 h, equalized symbols come out at
       0.707 and are sliced wrongly, and SINR reads 3 dB high. A model
       written from the same text would hide it.
     - high
     - Despreading divides the sum and difference by 4, which includes the
       boost. The stimulus generator sends the DMRS with the boost.
     - ``model/test_model.py`` (EVM at high SNR for every modulation); the
       model's stimulus in every bench run.
   * - 13
     - The last tone of symbol 13 is lost before a gap in traffic. The
       symbol never closes, the report is never sent and the weight port
       stays closed until the next slot, which then runs with old weights.
     - high
     - A symbol closes 25,000 cycles after its first tone, and a slot ends
       after 75,814 cycles without a tone. The missing tones are zero, the
       report goes out and the weight port opens.
     - ``test=malformed`` (last tone of symbol 13 lost, no later input).
   * - 14
     - A slot cut after symbol 1 never frees its configuration copy, so
       every later slot of that parity is lost.
     - high
     - A slot ends in every case. Waiting symbols are finished or
       discarded, a report is sent if any RB was updated, and the copy is
       freed. A new slot that needs a copy still held by a readout cuts that
       readout.
     - ``test=malformed`` (slots cut after symbols 1 and 7) and
       ``test=slots``.
   * - 15
     - DMRS symbol 5 lost with symbols 3 and 4 buffered: symbol 6 closes it,
       and its writes overtake the late reads of symbol 3, so outputs carry
       later data.
     - high
     - A DMRS symbol that closes with fewer than 16 accepted tones is lost,
       and the two data symbols waiting for it are discarded and counted.
       The lanes start no symbol that uses a DMRS symbol before it has 16
       tones or has closed.
     - ``test=malformed`` (a lost DMRS symbol and one with fewer than 16
       tones).
   * - 16
     - A COMMIT written while the core is held in reset completes on APB but
       is erased by the reset, so the core never sees the new settings.
     - high
     - The COMMIT write completes only when the core has taken the set. The
       APB side keeps the last committed set and sends it again after every
       core reset.
     - ``test=apb`` and ``test=resets`` (a COMMIT during a core reset, a
       core reset during a transfer).
