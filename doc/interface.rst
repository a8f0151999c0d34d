=========================
Ports and registers
=========================

This document gives what is seen at the ports of ``evm_analyzer`` and in its
registers, in enough detail to verify the block from outside. The arithmetic
behind the values is in the plan (``doc/plan.rst``).

Ports
=====

================ ===== ===== ====== =========================================
port             dir   bits  edge   function
================ ===== ===== ====== =========================================
clk              in    1     south  core clock, 941 ps
rst_n            in    1     south  core reset, active low, asynchronous
pclk             in    1     south  APB clock, 10 ns, asynchronous to clk
presetn          in    1     south  APB reset, active low, asynchronous
tone_valid       in    1     west   one tone in this cycle
tone_data        in    192   west   eight streams, stream s: I in 24s+11:24s,
                                    Q in 24s+23:24s+12
tone_slot        in    5     west   slot number 0 to 19
tone_symbol      in    4     west   symbol 0 to 13
tone_index       in    10    west   tone of the slice, 0 to 767
weight_valid     in    1     west   weight beat offered
weight_ready     out   1     west   weight beat taken when both are 1
weight_data      in    64    west   beat payload
weight_first     in    1     west   this beat is a load header
weight_last      in    1     west   last beat of a load
eq_valid         out   1     east   one equalized tone in this cycle
eq_layer0        out   32    east   layer 0, I in 15:0, Q in 31:16
eq_layer1        out   32    east   layer 1, same layout
eq_sinr0         out   16    east   layer 0 SINR, unsigned, 2^4 is 1.0
eq_sinr1         out   16    east   layer 1 SINR
eq_slot          out   5     east   slot tag of the tone
eq_symbol        out   4     east   symbol of the tone
eq_tone          out   10    east   tone index
report_valid     out   1     east   report beat offered
report_ready     in    1     east   report beat taken when both are 1
report_data      out   64    east   beat payload
report_last      out   1     east   trailer beat of a report
apb_addr         in    12    south  byte address
apb_sel          in    1     south  APB select
apb_enable       in    1     south  APB access phase
apb_write        in    1     south  1 for a write
apb_wdata        in    32    south  write data
apb_rdata        out   32    south  read data, valid with apb_ready
apb_ready        out   1     south  transfer completes
apb_slverr       out   1     south  error response, valid with apb_ready
scan_en          in    1     south  scan shift enable
scan_mode        in    1     south  scan test mode
scan_in          in    9     south  chain inputs (8 core, 1 APB)
scan_out         out   9     south  chain outputs
================ ===== ===== ====== =========================================

Outputs are driven from registers. ``weight_ready``, ``report_valid`` and
``apb_ready`` are also forced low while their domain's reset input is low.
In ``func`` mode ``scan_en`` and ``scan_mode`` must be 0.

Tone stream
===========

The stream has no back-pressure. The sender keeps to this contract:

* at most one tone per 16 cycles;
* each symbol brings every tone of the allocated RBs in increasing tone
  order, within 25,000 cycles of its first tone;
* symbols come in increasing order within a slot, and slots follow each other
  (any change of ``tone_slot`` starts a new slot);
* a symbol's first tone comes at least 2,048 cycles, and at least 16 cycles
  times the number of allocated tones, after the first tone of the symbol
  before it, in the same slot or the previous one, also when tones are
  missing. A symbol that brings no tone keeps its place, so the next
  symbol's first tone comes one such spacing later for each symbol number
  passed. Where the symbol before is in the previous slot, the spacing uses
  the larger of the two slots' allocations, and it is counted from the
  previous slot's last symbol that brought tones: the new slot's first
  symbol comes one spacing after that symbol's first tone, plus one for each
  symbol number that the new slot skips before it. Symbol numbers of the
  previous slot after its last symbol with tones count for nothing.

The last rule keeps symbols at the spacing that the air interface gives them
anyway (37,907 cycles), and allows the peak rate of 16 cycles a tone. The
grid is a ring of two full symbols that each symbol fills by its allocated
tones, and the rule keeps the reads of every buffered symbol ahead of the
writes that reuse its words, also when the allocation changes from one slot
to the next.

The block tolerates breaches as the plan describes under "Slots, symbols and
missing input": a tone is dropped and counted, or missing tones are filled
with zeros, and output still leaves in symbol order. A tone that comes
25,000 or more cycles after its symbol's first accepted tone finds the
symbol closed, and one that comes 75,814 or more cycles after the slot's
last accepted tone finds the slot ended.

A tone that arrives while the core is in reset, or up to 62 cycles after
the cycle in which ``rst_n`` rises, is ignored and not counted. From 64
cycles after that cycle on, tones are checked as usual. Whether a tone in
the cycle between is taken depends on the reset synchronizer. The wait
covers the configuration that is sent again after a core reset, so the first
slot after the reset always uses the committed set. For example, with
``rst_n`` rising in cycle 1000, a load can be offered from cycle 1001 and
the first tone of the next slot can follow in cycle 1064.

Equalized tones
===============

Each allocated tone of each produced data symbol leaves once, as a one-cycle
``eq_valid`` with both layers. Tones of a symbol leave in increasing
``eq_tone`` order, symbols in increasing order, and slots in arrival order.
Consecutive tones are at least 16 cycles apart with two lanes and 10 with
three (lane offsets 0, 11 and 22). DMRS symbols and discarded symbols produce
no output. When ``eq_valid`` is 0 the other ``eq_*`` outputs hold their last
value.

Weight load
===========

A load is a header beat (``weight_first`` = 1) followed by data beats, of
which the last has ``weight_last`` = 1. The header's bits 7:0 give the first
word address (``4r + b``); its other bits are ignored. Three data beats make a
192-bit word, beat 0 in bits 63:0, beat 1 in 127:64 and beat 2 in 191:128.
Words are written at consecutive addresses, wrapping from 255 to 0, and bits
255:192 of every word are zero. A header with ``weight_last`` = 1 is an empty
load. A full table is one header and 768 data beats.

``weight_ready`` is 1 only between slots. The window opens at reset, and once
a slot has ended and 25 cycles have passed since its last tone was accepted,
so 31 cycles after that tone is on the port at the earliest. A tone is
accepted six cycles after it is on the port, or later while the tone input
still sends the events of a slot that opened late. It shuts in the cycle after
the tone that opens the next slot arrives, whether or not that tone is
allocated. Any other tone on the port also shuts it from the next cycle while
the tone is checked, for up to three cycles, even one that is then dropped by
check 1 or 2 of the plan's tone acceptance or ignored after a core reset.
Within the window ``weight_ready`` also follows ``weight_valid``, two or three
cycles late as it rises and two cycles late as it falls. The first beat of a
load therefore waits up to three cycles, and ``weight_ready`` stays 1 in the
two cycles after ``weight_valid`` falls although nothing is offered then. A
source must raise ``weight_valid`` without waiting for ``weight_ready``. A
slot uses the weights as stored when its first tone is accepted. A load may
span several such windows, in which case the words written in each window take
effect from the next slot.

Rules at the edges of a load:

* ``weight_first`` always starts a new load. A word left incomplete by it is
  discarded.
* A load whose ``weight_last`` is not on the third beat of a word discards
  that word.
* Data beats outside a load, which includes every beat after a core reset up
  to the next header, are taken and discarded.

``weight_errors`` counts each discarded beat outside a load and each
discarded incomplete word. After a core reset the stored weights are
undefined until a load has written them.

Report stream
=============

Each report belongs to one slot and is a sequence of entries, each of three
beats, followed by a trailer beat. Entries run over the allocated RBs in
increasing order, layer 0 before layer 1.

Entry beats:

======== ================================================================
bits     content
======== ================================================================
63:62    beat type: 0 error power, 1 signal power, 2 cross term
61:52    zero
51:47    slot tag
46       layer
45:40    RB
39:0     the accumulator (powers unsigned, cross term two's complement)
======== ================================================================

Trailer beat, the only one with ``report_last`` = 1:

======== ================================================================
bits     content
======== ================================================================
63:62    3
61:52    zero
51:47    slot tag
46:10    zero
9        1 if entries were dropped
8:0      number of entries sent
======== ================================================================

``report_data`` and ``report_last`` are stable while ``report_valid`` is 1
and ``report_ready`` is 0. A slot in which no RB was updated has no report.

Registers
=========

The APB port (AMBA 3 APB) runs on ``pclk``. Accesses take at least two
cycles. Addresses are byte addresses of 32-bit registers. An access to an
unlisted address, or a write to a read-only register, completes with
``apb_slverr`` = 1, and a write then changes nothing. Unused register bits
read as 0. An access whose setup phase falls within the APB reset, including
its synchronizer, completes after the reset with at least one wait state.

Configuration
-------------

======= ============= ===== ===========================================
address name          reset function
======= ============= ===== ===========================================
0x000   ID            -     reads 0x45564d31
0x010   ALLOC_LO      0     bit r: RB r allocated, RBs 0 to 31
0x014   ALLOC_HI      0     bit r: RB 32 + r allocated
0x018   MODULATION    0     1:0, 0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM
0x01C   NOISE_VAR     0     31:0, sigma2 in beam units squared
0x020   DMRS_ID       0     15:0 N_ID, 16 n_SCID
0x024   FIRST_RB      0     8:0, first RB of the slice in the carrier
0x028   PHASE_GAIN    0     15:0, common-phase loop gain
0x030   COMMIT        -     write: send the set to the core; read: 0
======= ============= ===== ===========================================

Configuration registers change nothing in the core until COMMIT is written.
The write to COMMIT completes (``apb_ready``) only when the core has taken
the set, so a commit written while the core is in reset waits until the core
is out of reset. The core applies the committed set from the next slot that
opens. It takes no new set while the lanes still hold queued symbols of a
slot older than the newest one that latched a set, because their set lies
in the copy that the next set would take. A COMMIT then waits until the
lanes have started those symbols, at most about the time they take to catch
up with the input (up to about 13,000 cycles, 12 us, after a full slot at
the peak rate). After each core reset the last committed set is sent again
without a write. Until the first commit after ``presetn`` the core uses the
reset values (nothing allocated).

Status
------

Status lives in the core and is cleared by a core reset. A read takes a few
``pclk`` cycles, because it is fetched across the clocks. Counters are 16
bits and stop at 65535.

======= ================== ============================================
address name               function
======= ================== ============================================
0x040   TONES_ACCEPTED     tones accepted
0x044   DROP_UNALLOCATED   tones of unallocated RBs
0x048   DROP_ORDER         tones too early, out of range, out of order
0x04C   TONES_MISSING      missing tones filled with zero
0x050   SYMBOLS_DISCARDED  data symbols discarded
0x054   SLOTS_CUT          slots ended by another tag or time-out
0x058   WEIGHT_ERRORS      discarded weight beats and words
0x05C   FLAGS              bit 0 report_dropped (sticky)
0x060   LANE_LATENCY       6:0 smallest and 14:8 largest lane latency
                           seen, bit 16 set once a tone was seen
======= ================== ============================================

Where requests meet
===================

* A tone that opens a slot and a weight beat in the same cycle: the beat is
  taken, and its word counts for the new slot only if it completes in that
  cycle.
* A COMMIT and a slot opening in the same core cycle: the core takes the set
  in a later cycle, and the slot takes the set that was committed before.
* An accumulator update of the next slot and a report that has still to
  read an entry of the same RB: the update wins, and the report is cut as
  the plan describes under "Readout".
* A status read and a counter increment in the same cycle: the read returns
  either value.
* A status read and a core reset: the read completes with the counter's
  value from before the reset or from after it.
* Two APB writes to one register: the later wins. An APB access is served
  whole before the next.
* A core reset during a COMMIT: if the core has not taken the set when the
  reset begins, the COMMIT completes after the reset ends. If it has, the
  COMMIT may complete during the reset. Either way the core uses the set
  after the reset, because the set is sent again.
* An APB reset alone: registers take their reset values, status reads and
  the core are untouched, and the core keeps the set that it last took.
  This holds in every state of the commit handshake, with or without a
  COMMIT since the last reset.
* An APB reset during a COMMIT: the core keeps the set that it had or takes
  the new one, whole, and a slot that opens meanwhile uses one of the two. A
  COMMIT access that the master keeps up through the reset is served again
  after it, as an access whose setup fell within the reset, and then sends
  the reset values.
* An APB reset while the set is sent again after a core reset: the core is
  left with the set sent again or with the reset values (nothing
  allocated), whole.
* A core reset alone: the core's slots, buffers, counters and weights are
  lost; the APB registers keep their values and the set is sent again.
* The set sent again after a core reset and the first tones after it: the
  set is in place before the tone input takes a tone (Tone stream), so the
  first slot after the reset uses it, however early its weights are
  loaded.
