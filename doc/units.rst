=====================
Units and their links
=====================

This document splits the block into its RTL units and fixes the signals and
cycle offsets between them. The function of each unit is in the plan
(``doc/plan.rst``). Cycle ``t`` means the cycle that starts at rising edge
``t`` of ``clk``, and a value driven from a register in cycle ``t`` is
sampled at edge ``t+1``.

Every unit runs on its own gated copy of ``clk`` from ``clock_units`` and
on the synchronized core reset ``rst_n`` (active low, used synchronously),
and ``apb_registers`` also runs on ``pclk``. ``scan_en`` goes to the test
enable of every clock gate. The gates and their requests are under Clock
gating below.

Top level
=========

``evm_analyzer`` instantiates the units below and nothing else, with these
instance names (the floorplan scripts find the macros by them):

=========================== ======================= =========================
instance                    module                  holds
=========================== ======================= =========================
``u_clock_units``           ``clock_units``         unit gates, enable registers
``u_reset_core``            ``reset_sync``          core reset synchronizer
``u_reset_apb``             ``reset_sync``          APB reset synchronizer
``u_apb_registers``         ``apb_registers``       registers and crossings
``u_tone_input``            ``tone_input``          port, checks, slots
``u_combiner``              ``combiner``
``u_weight_store``          ``weight_store``        loader, ``u_sram``
``u_dmrs_estimator``        ``dmrs_estimator``
``u_grid_buffer``           ``grid_buffer``         ``gen_bank[0..2].u_sram``
``u_estimate_buffer``       ``estimate_buffer``     ``gen_bank[0..2].u_sram``
``u_lane_scheduler``        ``lane_scheduler``      symbol queue, lane starts
``gen_lane[i].u_tone_lane`` ``tone_lane``           ``LANES`` copies
``u_phase_tracker``         ``phase_tracker``
``u_measurement``           ``measurement``         slicer, sums, readout
``u_accumulator_store``     ``accumulator_store``   ``u_sram``
``u_output_stage``          ``output_stage``        east-edge registers
=========================== ======================= =========================

Each SRAM wrapper (``sram_256x256``, ``sram_256x128``, ``sram_64x256``)
instantiates its macro as ``u_macro`` and its clock gate as ``u_clock_gate``.
Shared constants are in the package ``evm_pkg``.

Wrappers
========

``clock_gate``
  ``clk``, ``enable``, ``test_enable`` in, ``gated_clk`` out. One
  ``ICGx1_ASAP7_75t_L`` (``u_icg``).

``sync_cell``
  Two-stage synchronizer: ``clk``, ``rst_n``, ``d`` in, ``q`` out. The
  stages are ``stage1`` and ``stage2``.

``reset_sync``
  ``clk``, ``arst_n`` (the reset port), ``scan_mode`` in, ``rst_n`` out.
  Asynchronous assertion, release after two ``clk`` edges, bypassed by
  ``scan_mode`` so that scan controls the reset directly.

SRAM wrappers
  ``clk``, ``scan_en``, ``ce``, ``we``, ``addr``, ``wdata`` in, ``rdata`` out.
  A request with ``ce`` = 1 in cycle ``t`` is sampled by the macro at edge
  ``t+1`` (the wrapper gates the macro clock with ``ce``). For a read,
  ``rdata`` comes from the capture register next to the macro and is valid in
  cycle ``t+2`` only. A write replaces the whole word.

Front end
=========

``tone_input``
  =========================== ===== ============================================
  added signal                bits  meaning
  =========================== ===== ============================================
  ``event_start``             1     pulse, a ``START`` event
  ``event_confirm``           1     pulse, a ``CONFIRM`` event
  ``event_close``             1     pulse, a ``CLOSE`` event
  ``event_slot_end``          1     pulse, a ``SLOT_END`` event
  ``event_dmrs``              1     the event's symbol is a DMRS symbol
  ``event_empty``             1     with ``START`` and ``CLOSE``, a symbol
                                    closed as wholly missing
  ``event_count``             10    accepted tones of a closed symbol
  ``event_lost``              1     with ``CLOSE``, a lost DMRS symbol
  ``event_shed``              1     pulse with ``CLOSE``, a kept DMRS symbol
                                    whose newer data symbol before it is shed
  ``event_cut``               1     with ``SLOT_END``, the slot was cut
  ``copy_alloc``              2x64  allocation of each copy
  ``copy_modulation``         2x2   modulation of each copy
  ``copy_sigma2``             2x32  noise variance of each copy
  ``copy_n_id``               2x16  ``N_ID`` of each copy
  ``copy_n_scid``             2     ``n_SCID`` of each copy
  ``copy_first_rb``           2x9   first RB of each copy
  ``copy_phase_gain``         2x16  phase gain of each copy
  ``copy_points``             2x8   allocated tones of each copy over 4
  ``commit_hold``             1     the core may take no new set now
  ``slot_active``             1     a slot is open or a tone is in the port,
                                    check or holding register
  ``slot_combined``           1     ``COMBINER_LATENCY`` cycles have passed
                                    since the last ``accept_valid``
  ``status_accepted``         1     pulse, a tone accepted
  ``status_drop_unallocated`` 1     pulse, a tone of an unallocated RB dropped
  ``status_drop_order``       1     pulse, a tone dropped as early, out of
                                    range or out of order
  ``status_tones_missing``    1     pulse, a symbol closed with missing tones
  ``status_missing_amount``   10    with ``status_tones_missing``, the count
  ``status_slots_cut``        1     pulse, a slot ended by another tag or time-out
  =========================== ===== ============================================

  The ``accept_*`` signals hold their values until the next
  ``accept_valid``, and the combiner samples them up to 15 cycles after it.
  ``accept_valid`` comes at the earliest six cycles after the tone is on
  the port. A ``START`` of a symbol with an accepted first tone comes in the
  same cycle as that tone's ``accept_valid``. The amount of missing tones
  follows its ``CLOSE`` by one cycle.

  Registers the tone port, runs the checks of the plan in order, tracks the
  slot and its symbols, runs the symbol and slot timers, and holds the two
  configuration copies. For every accepted tone it drives, in one cycle:

  ================== ===== ==============================================
  signal             bits  meaning
  ================== ===== ==============================================
  ``accept_valid``   1     an accepted tone, at least 16 cycles apart
  ``accept_data``    192   ``tone_data``
  ``accept_tone``    10    tone index
  ``accept_rank``    10    rank among the symbol's allocated tones
  ``accept_symbol``  4
  ``accept_slot``    5     slot tag
  ``accept_copy``    1     configuration copy of the slot
  ``accept_dmrs``    1     the symbol is a DMRS symbol
  ``accept_bank``    1     grid slot (data) or estimate slot (DMRS)
  ================== ===== ==============================================

  It also emits one symbol event per cycle at most, in the order in which
  things happen, each with ``event_slot``, ``event_symbol``, ``event_copy``
  and ``event_bank``:

  ================== ==========================================================
  event              when
  ================== ==========================================================
  ``START``          a symbol starts, at or before its first tone's
                     ``accept_valid``; also for a symbol that is closed as
                     wholly missing, just before its ``CLOSE``
  ``CONFIRM``        a DMRS symbol's 16th accepted tone (12th in a single-RB
                     slot), unless that tone makes the symbol lost (a late
                     tone after a missing one); the ``CLOSE`` then has
                     ``event_lost`` set
  ``CLOSE``          a symbol closes; ``event_count`` gives its accepted tones,
                     ``event_lost`` is set for a lost DMRS symbol and
                     ``event_shed`` when the newer data symbol before a kept
                     DMRS symbol is shed
  ``SLOT_END``       the slot has ended, also right after the ``CLOSE`` of
                     symbol 13 however it closed; ``event_cut`` is set if
                     symbol 13 did not close
  ================== ==========================================================

  A data symbol with tones takes the grid slot that the previous one did not
  take, and a DMRS symbol with tones the estimate slot that the previous one
  did not take. A symbol without tones takes neither, and ``event_bank``
  means nothing for it. The rank of a tone is ``12 a + t mod 12``, with
  ``a`` the RBs of the slot's copy below the tone's RB, and is counted in the
  two cycles after the decision. ``slot_active`` and ``slot_combined`` (the
  last tone of the ended slot has left the combiner) open the weight window.

``combiner``
  =========================== ===== ============================================
  added signal                bits  meaning
  =========================== ===== ============================================
  ``weight_read_valid``       1     a weight read, in the four cycles after
                                    ``accept_valid``
  ``weight_read_address``     8     word ``4r+b``, beams in order
  ``weight_read_data``        192   input, the word two cycles after its read
  =========================== ===== ============================================

  ``beam_valid`` comes ``COMBINER_LATENCY`` (25) cycles after
  ``accept_valid``.

  Takes ``accept_*`` and, a fixed number of cycles later, drives
  ``beam_valid``, ``beam_data[127:0]`` (beam ``b``: I in ``32b+15:32b``, Q in
  ``32b+31:32b+16``) with the same tags (``beam_tone``, ``beam_symbol``,
  ``beam_slot``, ``beam_copy``, ``beam_dmrs``, ``beam_bank``, ``beam_rank``). It reads the
  weight store over ``weight_read_*`` in the first four cycles of a tone.

``weight_store``
  =========================== ===== ============================================
  added signal                bits  meaning
  =========================== ===== ============================================
  ``rst_n_raw``               1     input, the ``rst_n`` port before its
                                    synchronizer
  ``tone_valid``              1     input, the ``tone_valid`` port
  ``status_weight_error``     1     pulse, a beat or word discarded
  =========================== ===== ============================================

  ``weight_ready`` falls in the cycle after ``tone_valid`` or ``slot_active``
  is seen, so a beat taken with a slot's first tone is written before that
  tone's first weight read.

  The loader of the weight port and one ``sram_256x256``. The combiner's
  reads and the loader's writes never meet, because writes happen only while
  the window is open.

``dmrs_estimator``
  =========================== ===== ============================================
  added signal                bits  meaning
  =========================== ===== ============================================
  ``accept_valid``            1     input, the accepted tones, which place
  ``accept_tone``             10    input, the sequence ahead of the beams
  ``accept_dmrs``             1     input
  ``estimate_write_valid``    1     pulse, one point for the estimate buffer
  ``estimate_write_bank``     1     its estimate slot
  ``estimate_write_point``    8     the rank of its point
  ``estimate_write_data``     256   layer 0 word in 127:0, layer 1 in 255:128
  ``estimate_write_busy``     1     input, the buffer still holds a write
  ``estimate_clear``          1     pulse, clear points of one estimate slot
  ``estimate_clear_bank``     1     that slot
  ``estimate_clear_low``      8     first point rank cleared
  ``estimate_clear_high``     8     point rank after the last one cleared
  =========================== ===== ============================================

  Takes the DMRS tones from the combiner's output, generates the sequence,
  despreads each point and writes its two words to the estimate buffer. It
  drives ``estimate_final[e]`` (8 bits per estimate slot): points of lower
  rank are final, that is written or known to be missing. Each owned beam
  clears the points that its progress passes without forming them, and a
  DMRS symbol's ``CLOSE`` clears those of its points it has not reached, up
  to ``copy_points``. A clear comes in the cycle after the progress.

``grid_buffer``
  =========================== ===== ============================================
  added signal                bits  meaning
  =========================== ===== ============================================
  ``grid_base``               10    input, ring word of the next data symbol
  ``grid_read_word``          10    input, ring word of a read
  ``grid_read_half``          1     input, odd rank
  ``grid_read_empty``         1     input, the read is of a symbol without
                                    tones and returns zero
  ``grid_sweep``              1     input, pulse, clear the words from
  ``grid_sweep_start``        10    input, this ring word
  ``grid_sweep_end``          10    input, up to this one (all 768 if equal)
  =========================== ===== ============================================

  Three ``sram_256x256``, the valid bits of the 768 ring words, and the write
  path from the combiner's data tones. A data symbol with tones takes a grid
  slot at its ``START``, which records the symbol as its owner, its base
  ``grid_base`` and its write progress. A tone of rank ``k`` is written to
  ring word ``(base + k/2) mod 768``, at once as a full word: an even tone
  with zeros above it, an odd tone together with its even neighbour if that
  one was accepted, else with zeros below it. ``grid_final[g]`` (10 bits per
  grid slot) gives the tones below which the symbol in grid slot ``g`` is
  final. The read port takes ``grid_read_valid`` with the word and half in
  cycle ``t`` and drives the tone's four beams on ``grid_data[127:0]`` in
  cycle ``t+4``, zero when the word's valid bit was clear. Reads win over
  writes, and a write waits in a holding register. A word's valid bit is set
  by its write and cleared by the read of its odd tone, by a sweep and at
  reset. ``grid_discard`` (2 bits, one per grid slot, a pulse from the lane
  scheduler in the cycle after the ``CLOSE`` or ``SLOT_END`` that discards
  the slot's symbol) comes with ``grid_sweep`` over the discarded symbols'
  words. The sweep clears one 16-word group a cycle. A beam of a discarded
  owner that reaches the grid in the cycle of its ``grid_discard`` or later
  is dropped, until the next symbol takes the slot, so no tone that is still
  in the combiner at the discard sets a bit after the sweep.

``estimate_buffer``
  =========================== ===== ============================================
  added signal                bits  meaning
  =========================== ===== ============================================
  ``estimate_base``           9     input, ring point of the next DMRS symbol
  ``estimate_read_valid``     1     a read
  ``estimate_read_word``      10    word ``2 p + l``, ``p`` the ring point
  ``estimate_read_zero``      1     the read returns zero
  =========================== ===== ============================================

  Three ``sram_256x128`` and the valid bits of the 384 ring points. A DMRS
  symbol with tones takes an estimate slot at its ``START``, which records
  its base ``estimate_base``. The point of rank ``p`` is written to ring
  point ``(base + p) mod 384``, and a clear, which the estimator gives in
  ranks of one slot, is turned into a range of ring points and applied one
  cycle later. The read port is like the grid's (``estimate_read_*`` in
  cycle ``t``, data on ``est_data[127:0]`` in cycle ``t+4``). A point's bit
  is set with its second word and cleared by ``estimate_clear`` and at
  reset, not when a DMRS symbol takes the slot.

Lanes and control
=================

``lane_scheduler``
  Keeps the queue of data symbols (up to eight entries) from the symbol
  events, works out for each its DMRS symbols, estimate slots and
  interpolation mode, discards symbols as the plan says, and drives the
  lanes. It hands out the ring words of the grid: each data symbol with
  tones gets ``grid_base`` at its ``START``, which then moves on by
  ``2 copy_points`` words. The estimate points are handed out in the same
  way, each DMRS symbol with tones getting ``estimate_base``, which then
  moves on by ``copy_points`` points. Every queued symbol keeps the base of
  both DMRS symbols it uses and reads ring point ``(base + k/4) mod 384`` of
  each for its tone of rank ``k``. A discarded symbol leaves the queue in the cycle
  of its discard and is counted in a cycle of its own. At a ``CLOSE`` with
  ``event_shed`` it discards the newest entry that the DMRS symbol's
  ``START`` linked, unless that entry is the head. Between sweeps
  ``grid_sweep_start`` follows ``grid_base`` at each data ``START``, so the
  sweep of a shed symbol starts at its own first word. The data symbols
  after a lost DMRS symbol read its estimates with ``estimate_read_zero``,
  and those of a symbol without tones read the grid with
  ``grid_read_empty``. It runs the 32-cycle frame. For lane ``i`` at offset ``32 i / LANES``
  of the frame it looks at the next allocated tone of the current symbol. If
  the tone is final in the grid and in each estimate used (``grid_final``,
  ``estimate_final``, or the symbol's ``CLOSE`` at least 32 cycles ago), and
  each DMRS symbol used has started in its slot and has been confirmed or
  has closed (the symbols that wait for a lost DMRS symbol are discarded at
  its ``CLOSE``, before this test can pass), it issues in cycle ``s0-1`` the grid read, in cycles
  ``s0`` to ``s0+3`` the four estimate reads (``Ha`` layer 0, ``Ha`` layer 1,
  ``Hb`` layer 0, ``Hb`` layer 1), and in cycle ``s0`` the lane's ``start``.
  The lane then sees its beams on ``grid_data`` in cycle ``s0+3`` and its
  estimates on ``est_data`` in cycles ``s0+4`` to ``s0+7``.

  Per symbol it holds ``mode``, ``sigma2``, the modulation, the slot tag and
  the symbol number for all tones in flight. After a symbol's last tone it
  waits until the tone has left the lanes and ``phase_updated`` has pulsed
  before it starts the next symbol. After a slot with a report it holds back
  the next slot's first symbol for the readout (the plan, Readout). At the first processed symbol of a slot
  it pulses ``phase_reset``. When a slot has no more symbols to process it
  pulses ``slot_done`` to the measurement unit with the slot's tag and the
  allocation, which it latches from the copy as each symbol starts. It keeps each issued tone's index and a read time stamp in a
  small FIFO that the output stage pops in order. ``copy_queued`` marks
  each configuration copy that a queued symbol or slot-end marker still
  refers to, not counting the symbol in the lanes.

``tone_lane``
  As in ``doc/lane_schedule.rst``: ``start`` in cycle ``s0``, result on
  ``out_valid`` and ``out_*`` in cycle ``s0 + LANE_OUT``.

``output_stage``
  Merges the lanes, adds the tone's tags, and drives the east-edge registers
  two cycles after the lane's result, so the lane latency is
  ``L = LANE_OUT + 2``. It measures every tone's latency from its time stamp
  and keeps the smallest and largest value for ``LANE_LATENCY``.

``phase_tracker``
  Holds ``theta``, ``cs`` and ``sn`` per layer. ``phase_reset`` loads the
  values for ``theta = 0``. ``phase_sums_valid`` with the sums of both layers
  starts an update, and ``phase_updated`` pulses when the new ``cs`` and
  ``sn`` are in place. The gain comes with the sums.

``measurement``
  Slices each equalized tone from the output stage, sums per RB and per
  symbol, updates the accumulator store once per RB and symbol, delivers
  the phase sums after a symbol's last tone, and runs the readout after
  ``slot_done``. It drives the report port.

``accumulator_store``
  One ``sram_64x256`` and its read-modify-write path.

``apb_registers``
  The APB slave on ``pclk``, the configuration registers, the commit and
  resend handshake into the core, the committed set on the core side
  (``config_*``), and the status counters with their read handshake. The
  counters take one-cycle increment pulses from the other units. The core
  side takes no set while ``commit_hold`` is 1, and pulses ``config_taken``
  to the tone input when it takes one.

Clock gating
============

``clock_units`` holds one gate per unit and the always-on gate, each a
``clock_gate`` wrapper (``u_clock_units.u_gate_<unit>.u_icg``). A unit gate's
enable register samples the unit's request in cycle ``t-1`` and opens the
gate for the edge that ends cycle ``t``. The request is the OR of the terms
below. A term in the second column is the D input of an upstream register,
so it is 1 in the cycle before the strobe reaches the unit. A term in the
third column is the unit's own state, which keeps the gate open until the
unit is back at rest. The gate closes one cycle after the last term falls.
All enable registers are set during reset.

=========================== =========================== ============================= ==================================
gate                        registers below it          opens in the cycle before     stays open while
=========================== =========================== ============================= ==================================
``u_gate_tone_input``       held tone and ``accept_*``  the committed set gets an RB  the open slot's copy has an RB,
                            payload of ``tone_input``                                 ``accept_now``, a tone is held
``u_gate_combiner``         ``combiner``                ``accept_valid``              a tone is in flight, ``beam_valid``
``u_gate_weight_store``     loader, weight SRAM         the combiner's weight reads   the register on ``weight_valid``,
                                                                                      ``weight_ready``, a registered
                                                                                      beat, a weight read
``u_gate_grid_buffer``      grid buffer, its SRAMs      a data beam, a grid read,     a write waits, a read is on its way
                                                        a symbol event, a discard     to the transport register, a sweep
                                                                                      runs
``u_gate_dmrs_estimator``   ``dmrs_estimator``          a DMRS beam, the tone ``4m``  a request is queued, the sequence
                                                        of a DMRS symbol, a symbol    loads or seeks, a point forms or
                                                        event                         waits for its write
``u_gate_estimate_buffer``  estimate buffer, its SRAMs  a point write or clear, an    a write waits, a read is on its way
                                                        estimate read, a symbol event to the transport register, a clear
                                                                                      is on its way to the valid bits
``u_gate_lane_scheduler``   ``lane_scheduler`` but      a symbol event                any state but a SELECT that waits
                            its frame counter                                         for an event, an age counts, issued
                                                                                      tones are in the lanes, the hold
                                                                                      after a slot end counts
``u_gate_lane[i]``          ``gen_lane[i]``             the lane's ``start``          a tone is live in the lane
``u_gate_phase_tracker``    ``phase_tracker``           ``phase_reset``, the phase    an update runs
                                                        sums
``u_gate_measurement``      ``measurement`` but the     ``eq_valid``, ``slot_done``   a tone is in the slicer and sum
                            readout, accumulator store                                pipeline, an update or phase sum
                                                                                      is pending, the store is busy, the
                                                                                      readout fetches an entry
``u_gate_output_stage``     ``output_stage``,           a lane's ``out_valid``,       a result is in transport or on the
                            ``report_readout``          ``slot_done``                 port, a report waits or is sent
``u_gate_apb_registers``    status counters             a status increment
=========================== =========================== ============================= ==================================

The SRAM gates keep their own enables below these. The combiner, the
estimator and the lanes need no coarse gates of their own, because their
unit gates are open exactly while work is in flight, and one cycle more at
the end. The weight store is the one unit
that waits for its input: ``weight_ready`` rises only after the register on
``weight_valid`` has opened the gate, so a beat is never offered to a
stopped loader.

The tone input's gate must be open for the edge that ends the decision
cycle, because the held tone loads on that edge from ``accept_now``. Take a
commit captured in cycle ``c`` (``commit_capture`` is 1). ``config_*`` load
at the end of ``c``, and a slot that opens in ``c+1`` decides with the new
set and loads its first tone at the end of ``c+1``. The enable register for
that edge samples its request in ``c``, while ``config_alloc`` still holds
the old set. The request therefore also takes ``committed_allocated`` under
the capture, a bit that the ``pclk`` side stores with the committed set and
that the core reads like the rest of the held data. No slot opens in ``c``
itself, because ``commit_hold`` holds the capture back in the cycle of an
opening.

Always-on set
-------------

These registers run on ``u_gate_always_on``. Most of them sit behind
register-enable gates that open only for a tone, a commit or a status
read, so in idle little more than the enable registers and the timers is
clocked.

======================= =========================================================
unit                    registers
======================= =========================================================
``reset_sync``          ``u_reset_core``
``clock_units``         the enable registers
``tone_input``          port and check stage with their payload, the decision and
                        slot state, the symbol and slot timers and the spacing
                        ages, the configuration copies, ``accept_valid``, the
                        symbol events and the status pulses
``weight_store``        the register on ``weight_valid``
``lane_scheduler``      the frame counter ``cycle_count``
``apb_registers``       the core side of both handshakes (synchronizers,
                        ``commit_seen``, ``status_seen``), ``config_*`` and
                        ``status_value``
======================= =========================================================

The tone input keeps its checks on this branch because a tone of an
unallocated RB still opens a slot, is counted in ``DROP_UNALLOCATED`` and
shuts the weight window, with or without an allocation. The frame counter
stays on it because the lane offsets and the latency stamps count cycles
whether or not a tone is in flight.
