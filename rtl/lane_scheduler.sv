// Lane scheduler: data symbol queue, tone readiness and lane starts
//
// We keep the data symbols that have started in a small in-order queue and
// follow the symbol events to learn which DMRS symbols each one uses, where
// their estimates lie, and which symbols must be discarded. The head symbol
// is walked over its allocated tones in increasing order, and at each lane's
// offset in the 32-cycle frame the next tone starts on that lane once its
// grid word and estimates are final. Between symbols we drain the lanes and wait for the
// phase update, and a slot-end marker in the queue keeps slot_done in order.
// The frame counter runs on the always-on clock, so the lanes keep their
// offsets while the rest of the scheduler is stopped.
module lane_scheduler
  import evm_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 frame_clk,
  input  logic                 rst_n,

  // Symbol events
  input  logic                 event_start,
  input  logic                 event_confirm,
  input  logic                 event_close,
  input  logic                 event_slot_end,
  input  logic [4:0]           event_slot,
  input  logic [3:0]           event_symbol,
  input  logic                 event_copy,
  input  logic                 event_bank,
  input  logic                 event_dmrs,
  input  logic                 event_empty,
  input  logic                 event_lost,
  input  logic                 event_shed,

  // Configuration copies
  input  logic [1:0][63:0]     copy_alloc,
  input  logic [1:0][31:0]     copy_sigma2,
  input  logic [1:0][1:0]      copy_modulation,
  input  logic [1:0][15:0]     copy_phase_gain,
  input  logic [1:0][7:0]      copy_points,
  output logic [1:0]           copy_queued,

  // Buffer progress
  input  logic [1:0][9:0]      grid_final,
  input  logic [1:0][7:0]      estimate_final,

  // Buffer reads, and where the next data and DMRS symbols start in their rings
  output logic [9:0]           grid_base,
  output logic [8:0]           estimate_base,
  output logic                 grid_read_valid,
  output logic [9:0]           grid_read_word,
  output logic                 grid_read_half,
  output logic                 grid_read_empty,
  output logic                 estimate_read_valid,
  output logic [9:0]           estimate_read_word,
  output logic                 estimate_read_zero,

  // Lanes and the symbol in flight
  output logic [LANES-1:0]     lane_start,
  output logic [1:0]           symbol_mode,
  output logic [31:0]          symbol_sigma2,
  output logic [1:0]           symbol_modulation,
  output logic [15:0]          symbol_phase_gain,
  output logic [4:0]           symbol_slot,
  output logic [3:0]           symbol_number,

  // Issued tones in order
  input  logic                 tone_pop,
  output logic [9:0]           tone_index,
  output logic                 tone_last_rb,
  output logic                 tone_last_symbol,
  output logic [6:0]           tone_stamp,
  output logic [6:0]           cycle_count,

  // Phase tracker
  output logic                 phase_reset,
  input  logic                 phase_updated,

  // Slot end and status
  output logic                 slot_done,
  output logic [4:0]           slot_done_slot,
  output logic [63:0]          slot_done_alloc,
  output logic                 symbol_discarded,

  // Grid slots of symbols discarded now, and their ring words
  output logic [1:0]           grid_discard,
  output logic                 grid_sweep,
  output logic [9:0]           grid_sweep_start,
  output logic [9:0]           grid_sweep_end,

  // Clock requests
  output logic                 busy,
  output logic [LANES-1:0]     start_next,
  output logic                 phase_reset_next,
  output logic                 slot_done_next,
  output logic                 grid_read_next,
  output logic                 estimate_read_next,
  output logic                 discard_next,
  output logic                 status_next
);

  localparam int QUEUE = 8;
  localparam int QUEUE_BITS = $clog2(QUEUE);
  localparam int FIFO_DEPTH = LANES * ((LANE_OUT + 3 + 31) / 32);
  localparam int FIFO_BITS = $clog2(FIFO_DEPTH);

  localparam int STAMP_ZEROS = stamp_zero_bits(LANES);

  function automatic logic [4:0] lane_offset(input int lane);
    lane_offset = 5'(lane_start_offset(LANES, lane));
  endfunction

  // Lowest allocated RB, in groups of eight
  function automatic logic [6:0] lowest_rb(input logic [63:0] bits);
    logic [7:0]      group_any;
    logic [7:0][2:0] group_index;
    logic [2:0]      group;
    group_any = '0;
    group_index = '0;
    group = 3'd0;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
      for (int i = 7; i >= 0; i--) begin
        if (bits[8*g + i]) begin
          group_index[g] = 3'(i);
        end
      end
    end
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 3'(g);
      end
    end
    lowest_rb = {|group_any, group, group_index[group]};
  endfunction

  typedef enum logic [2:0] {
    SELECT,
    FIND,
    MOVE,
    RUN,
    DRAIN
  } state_t;

  state_t state;

  // Event decode
  logic start_data;
  logic start_dmrs;
  logic confirm_dmrs;
  logic close_data;
  logic close_dmrs;
  logic close_empty_dmrs;

  // A DMRS symbol without tones takes no estimate slot, so only its CLOSE counts
  assign start_data = event_start & ~event_dmrs;
  assign start_dmrs = event_start & event_dmrs & ~event_empty;
  assign confirm_dmrs = event_confirm & event_dmrs;
  assign close_data = event_close & ~event_dmrs;
  assign close_dmrs = event_close & event_dmrs & ~event_empty;
  assign close_empty_dmrs = event_close & event_dmrs & event_empty;

  // Estimate slots and their DMRS owners. A slot tracks the progress of one
  // DMRS symbol, while its estimates lie in the ring from its own base. The
  // tone input alternates the banks of DMRS symbols with tones from bank 0
  // after reset, and each of them counts the sequence up by one, so bank 0
  // only ever holds odd sequences and bank 1 even ones. The reset link
  // (bank 1, sequence 0) keeps to that.
  logic [1:0]      dmrs_sequence;
  logic [1:0]      dmrs_next;
  logic            dmrs_bank;
  logic [8:0]      dmrs_base;
  logic [1:0][1:0] estimate_owner;
  logic [1:0]      estimate_confirmed;
  logic [1:0]      estimate_closed;
  logic [1:0][5:0] estimate_age;
  logic [1:0]      estimate_aged;

  assign dmrs_next = dmrs_sequence + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dmrs_sequence <= '0;
      dmrs_bank <= 1'b1;
      dmrs_base <= '0;
      estimate_owner <= {2'd0, 2'd3};
    end else if (start_dmrs) begin
      dmrs_sequence <= dmrs_next;
      dmrs_bank <= event_bank;
      dmrs_base <= estimate_base;
      estimate_owner[event_bank] <= dmrs_next;
    end
  end

  // Ring of estimate points. Each DMRS symbol with tones takes the next
  // copy_points points from estimate_base on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      estimate_base <= '0;
    end else if (start_dmrs) begin
      estimate_base <= ring_point(estimate_base, copy_points[event_copy]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      estimate_confirmed <= '0;
      estimate_closed <= '0;
    end else if (start_dmrs) begin
      estimate_confirmed[event_bank] <= 1'b0;
      estimate_closed[event_bank] <= 1'b0;
    end else if (confirm_dmrs) begin
      estimate_confirmed[event_bank] <= 1'b1;
    end else if (close_dmrs) begin
      estimate_closed[event_bank] <= 1'b1;
    end
  end

  // The data symbols that follow a lost DMRS symbol read its estimates as zero
  logic dmrs_lost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dmrs_lost <= 1'b0;
    end else if (close_dmrs || close_empty_dmrs) begin
      dmrs_lost <= event_lost;
    end
  end

  // Each clear of an age sits inside its enable so that synthesis can gate the clock
  for (genvar e = 0; e < 2; e++) begin : gen_estimate_age
    logic age_clear;
    logic age_count;

    assign estimate_aged[e] = estimate_closed[e] & estimate_age[e][5];
    assign age_clear = close_dmrs & (event_bank == 1'(e));
    assign age_count = estimate_closed[e] & ~estimate_age[e][5];

    always_ff @(posedge clk) begin
      if (!rst_n || age_clear || age_count) begin
        if (!rst_n || age_clear) begin
          estimate_age[e] <= '0;
        end else begin
          estimate_age[e] <= estimate_age[e] + 6'd1;
        end
      end
    end
  end

  // Symbol queue
  logic [QUEUE-1:0]      entry_valid;
  logic [QUEUE-1:0]      entry_marker;
  logic [QUEUE-1:0]      entry_end;
  logic [QUEUE-1:0]      entry_empty;
  logic [QUEUE-1:0]      entry_zero_a;
  logic [QUEUE-1:0]      entry_wait;
  logic [QUEUE-1:0]      entry_closed;
  logic [QUEUE-1:0][5:0] entry_age;
  logic [QUEUE-1:0][4:0] entry_slot;
  logic [QUEUE-1:0][3:0] entry_symbol;
  logic [QUEUE-1:0]      entry_copy;
  logic [QUEUE-1:0]      entry_grid;
  logic [QUEUE-1:0][9:0] entry_base;
  logic [QUEUE-1:0][8:0] entry_point_a;
  logic [QUEUE-1:0][8:0] entry_point_b;
  logic [QUEUE-1:0]      entry_bank_b;
  logic [QUEUE-1:0][1:0] entry_sequence_b;
  logic [QUEUE-1:0]      entry_discard;

  logic [QUEUE_BITS-1:0] head;
  logic [QUEUE_BITS-1:0] tail;
  logic [QUEUE_BITS-1:0] newest;
  logic [QUEUE_BITS-1:0] kept_newest;
  logic [QUEUE_BITS-1:0] push_slot;
  logic [QUEUE_BITS:0]   queue_count;
  logic [QUEUE_BITS:0]   wait_count;
  logic [QUEUE_BITS:0]   discard_count;
  logic [QUEUE_BITS:0]   kept_count;
  logic                  head_valid;
  logic                  pop;
  logic                  newest_open;
  logic                  mark_end;
  logic                  push_data;
  logic                  push_marker;
  logic                  push;

  // A slot end and the CLOSE of a DMRS symbol without tones discard the
  // entries that wait, which are those queued since the last DMRS START. A
  // lost DMRS symbol's CLOSE discards the entries that its START linked, and
  // nothing is queued between the two. Discarded symbols are therefore always
  // the newest entries. They leave the queue at once, which keeps room for
  // the symbols of a slot that opens late. A slot end discards exactly the
  // waiting entries, so its marker takes their count from a register, and the
  // count of the discards themselves only reaches D inputs.
  assign discard_count = ($bits(discard_count))'($countones(entry_discard));
  assign kept_count = queue_count - wait_count;
  assign newest = tail - 1'b1;
  assign kept_newest = tail - 1'b1 - wait_count[QUEUE_BITS-1:0];
  assign push_slot = event_slot_end ? tail - wait_count[QUEUE_BITS-1:0] : tail;
  assign head_valid = queue_count != '0;

  // A slot end marks its last kept symbol, or queues a marker of its own
  assign newest_open = (kept_count != '0) & ~entry_marker[kept_newest] & ~entry_end[kept_newest];
  assign mark_end = event_slot_end & newest_open;
  assign push_data = start_data & (queue_count != ($bits(queue_count))'(QUEUE));
  assign push_marker = event_slot_end & ~newest_open & (kept_count != ($bits(kept_count))'(QUEUE));
  assign push = push_data | push_marker;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      queue_count <= '0;
    end else begin
      tail <= tail - discard_count[QUEUE_BITS-1:0] + QUEUE_BITS'(push);
      if (pop) begin
        head <= head + 1'b1;
      end
      queue_count <= queue_count - discard_count + ($bits(queue_count))'(push) - ($bits(queue_count))'(pop);
    end
  end

  // Entries waiting for their later DMRS symbol to start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (start_dmrs || event_slot_end || close_empty_dmrs) begin
      wait_count <= '0;
    end else if (push_data && event_symbol < 4'd12) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  // First ring word of the oldest waiting entry. A DMRS START leaves it alone,
  // so up to that symbol's CLOSE it also starts the entries that the START
  // linked, and every discard sweeps from here without a select over the queue.
  logic [9:0] discard_base;

  always_ff @(posedge clk) begin
    if (push_data && event_symbol < 4'd12 && wait_count == '0) begin
      discard_base <= grid_base;
    end
  end

  for (genvar i = 0; i < QUEUE; i++) begin : gen_entry
    logic push_here;
    logic waits_here;
    logic lost_here;
    logic shed_here;
    logic close_here;

    assign push_here = push && push_slot == QUEUE_BITS'(i);
    assign waits_here = entry_valid[i] & entry_wait[i];
    assign close_here = close_data & (newest == QUEUE_BITS'(i)) & ~entry_marker[i] & ~entry_closed[i];
    assign lost_here = close_dmrs & event_lost & entry_valid[i] & ~entry_marker[i] & ~entry_wait[i]
                     & (entry_bank_b[i] == event_bank) & (entry_sequence_b[i] == estimate_owner[event_bank]);
    // A shed takes the newest entry that the DMRS symbol's START linked, unless it is the head
    assign shed_here = close_dmrs & event_shed & entry_valid[i] & ~entry_marker[i] & ~entry_wait[i]
                     & (newest == QUEUE_BITS'(i)) & (head != QUEUE_BITS'(i))
                     & (entry_bank_b[i] == event_bank) & (entry_sequence_b[i] == estimate_owner[event_bank]);
    assign entry_discard[i] = ((event_slot_end | close_empty_dmrs) & waits_here) | lost_here | shed_here;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
      end else if (push_here) begin
        entry_valid[i] <= 1'b1;
      end else if (entry_discard[i] || (pop && head == QUEUE_BITS'(i))) begin
        entry_valid[i] <= 1'b0;
      end
    end

    // Flags
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_marker[i] <= 1'b0;
        entry_end[i] <= 1'b0;
        entry_wait[i] <= 1'b0;
        entry_closed[i] <= 1'b0;
      end else if (push_here) begin
        entry_marker[i] <= push_marker;
        entry_end[i] <= 1'b0;
        entry_wait[i] <= push_data & (event_symbol < 4'd12);
        entry_closed[i] <= 1'b0;
      end else begin
        if (mark_end && kept_newest == QUEUE_BITS'(i)) begin
          entry_end[i] <= 1'b1;
        end
        if (start_dmrs && waits_here) begin
          entry_wait[i] <= 1'b0;
        end
        if (close_here) begin
          entry_closed[i] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || close_here || (entry_closed[i] && !entry_age[i][5])) begin
        if (!rst_n || close_here) begin
          entry_age[i] <= '0;
        end else begin
          entry_age[i] <= entry_age[i] + 6'd1;
        end
      end
    end

    // Tags and DMRS links
    always_ff @(posedge clk) begin
      if (push_here) begin
        entry_slot[i] <= event_slot;
        entry_symbol[i] <= event_symbol;
        entry_copy[i] <= event_copy;
        entry_grid[i] <= event_bank;
        entry_empty[i] <= event_empty;
        entry_base[i] <= grid_base;
      end
    end

    // Symbols 0 and 1 learn both links from DMRS 2, the others only the later one
    always_ff @(posedge clk) begin
      if (push_here) begin
        entry_point_a[i] <= dmrs_base;
        entry_zero_a[i] <= dmrs_lost;
      end else if (start_dmrs && waits_here && entry_symbol[i] < 4'd2) begin
        entry_point_a[i] <= estimate_base;
        entry_zero_a[i] <= 1'b0;
      end
    end

    // A symbol queued after a lost DMRS symbol, with or without tones, has
    // nothing to wait for in it. Its link takes the sequence of the wrong
    // parity for the bank, which no owner ever matches, so the link never
    // holds it, whatever DMRS symbol started last.
    always_ff @(posedge clk) begin
      if (push_here) begin
        entry_point_b[i] <= dmrs_base;
        entry_bank_b[i] <= dmrs_bank;
        entry_sequence_b[i] <= {dmrs_sequence[1], dmrs_sequence[0] ^ dmrs_lost};
      end else if (start_dmrs && waits_here) begin
        entry_point_b[i] <= estimate_base;
        entry_bank_b[i] <= event_bank;
        entry_sequence_b[i] <= dmrs_next;
      end
    end
  end

  // Copies that queued symbols and slot-end markers still refer to. The
  // symbol in the lanes has its own registers and needs none.
  logic [QUEUE-1:0] entry_queued;

  always_comb begin
    for (int i = 0; i < QUEUE; i++) begin
      entry_queued[i] = entry_valid[i] & ((state == SELECT) | (head != QUEUE_BITS'(i)));
    end
  end

  assign copy_queued = {|(entry_queued & entry_copy), |(entry_queued & ~entry_copy)};

  // Ring of grid words. Each data symbol with tones takes the next two words
  // for every four allocated tones, from grid_base on.
  logic [8:0] start_words;

  assign start_words = {copy_points[event_copy], 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_base <= '0;
    end else if (start_data && !event_empty) begin
      grid_base <= ring_word(grid_base, start_words);
    end
  end

  // Head of the queue
  logic       head_marker;
  logic       head_end;
  logic       head_startable;
  logic       head_aged;
  logic       head_bank_b;
  logic       head_replaced;

  assign head_marker = entry_marker[head];
  assign head_end = entry_end[head];
  assign head_aged = entry_closed[head] & entry_age[head][5];
  assign head_bank_b = entry_bank_b[head];

  // An estimate slot taken by a later DMRS symbol no longer holds ours, so we stop waiting on it
  assign head_replaced = estimate_owner[head_bank_b] != entry_sequence_b[head];

  assign head_startable = ~entry_wait[head] & (estimate_confirmed[head_bank_b] | estimate_closed[head_bank_b] | head_replaced);

  // Frame and cycle count
  logic [LANES-1:0] lane_hit;
  logic             decide;

  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 7'd1;
    end
  end

  // The grid read goes out one cycle before the start, so we decide two cycles ahead
  for (genvar i = 0; i < LANES; i++) begin : gen_lane_hit
    assign lane_hit[i] = cycle_count[4:0] == lane_offset(i) - 5'd2;
  end

  assign decide = (state == RUN) & (|lane_hit);

  // Walk over the allocated tones
  logic [63:0] symbol_alloc;
  logic [5:0]  walk_rb;
  logic [9:0]  walk_tone;
  logic [9:0]  walk_rank;
  logic [3:0]  walk_offset;
  logic [5:0]  next_rb;
  logic        next_valid;
  logic        search;
  logic        search_pending;
  logic [63:0] search_mask;
  logic [6:0]  search_result;
  logic        move;
  logic        step;
  logic        walk_last_rb;
  logic        walk_last_symbol;
  logic        ready;
  logic        issue;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      search_mask[i] = (state == FIND) | (6'(i) > walk_rb);
    end
  end

  assign search_result = lowest_rb(symbol_alloc & search_mask);
  assign search = (state == FIND) | search_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_rb <= '0;
      next_valid <= 1'b0;
    end else if (search) begin
      next_rb <= search_result[5:0];
      next_valid <= search_result[6];
    end
  end

  assign walk_last_rb = walk_offset == 4'd11;
  assign walk_last_symbol = walk_last_rb & ~next_valid;
  assign move = (state == MOVE) | (issue & walk_last_rb & next_valid);
  assign step = issue & ~walk_last_rb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_pending <= 1'b0;
    end else begin
      search_pending <= move;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || move || step) begin
      if (!rst_n) begin
        walk_rb <= '0;
        walk_tone <= '0;
        walk_offset <= '0;
      end else if (move) begin
        walk_rb <= next_rb;
        walk_tone <= {next_rb, 3'b000} + {1'b0, next_rb, 2'b00};
        walk_offset <= 4'd0;
      end else begin
        walk_tone <= walk_tone + 10'd1;
        walk_offset <= walk_offset + 4'd1;
      end
    end
  end

  // Readiness of the next tone. The earlier DMRS symbol closed before the data
  // symbol started and long before the later one confirmed, so only the later
  // one (the same one in single mode) is checked.
  logic       symbol_grid;
  logic [9:0] symbol_base;
  logic       symbol_empty;
  logic       symbol_zero_a;
  logic [8:0] symbol_point_a;
  logic [8:0] symbol_point_b;
  logic       symbol_bank_b;
  logic [1:0] symbol_sequence_b;
  logic       grid_ready;
  logic       estimate_ready;

  assign grid_ready = (grid_final[symbol_grid] > walk_tone) | head_aged | symbol_empty;
  assign estimate_ready = (estimate_final[symbol_bank_b] > walk_rank[9:2]) | estimate_aged[symbol_bank_b]
                        | (estimate_owner[symbol_bank_b] != symbol_sequence_b);
  assign ready = grid_ready & estimate_ready;

  // Readiness is registered to keep the compare off the wide issue enables.
  // It is a cycle old at the decision, which only delays a tone, because the
  // walk moves at most once in ten cycles and the progress counts only grow.
  logic tone_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_ready <= 1'b0;
    end else begin
      tone_ready <= ready & (state == RUN);
    end
  end

  assign issue = decide & tone_ready;

  // Symbol state machine
  logic start_symbol;
  logic finish_symbol;
  logic phase_wait;
  logic new_slot;
  logic fifo_empty;
  logic holding;

  assign start_symbol = (state == SELECT) & head_valid & ~head_marker & head_startable & ~holding;
  assign finish_symbol = (state == DRAIN) & fifo_empty & ~phase_wait;
  assign pop = ((state == SELECT) & head_valid & head_marker) | finish_symbol;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SELECT;
    end else begin
      case (state)
        SELECT: begin
          if (start_symbol) begin
            state <= FIND;
          end
        end
        FIND: begin
          state <= MOVE;
        end
        MOVE: begin
          state <= RUN;
        end
        RUN: begin
          if (issue && walk_last_symbol) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (finish_symbol) begin
            state <= SELECT;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_wait <= 1'b0;
    end else if (issue && walk_last_symbol) begin
      phase_wait <= 1'b1;
    end else if (phase_updated) begin
      phase_wait <= 1'b0;
    end
  end

  // Per-symbol registers for all tones in flight. The allocation is kept here,
  // so a later slot may take the configuration copy while the symbol runs.
  always_ff @(posedge clk) begin
    if (start_symbol) begin
      symbol_grid <= entry_grid[head];
      symbol_base <= entry_base[head];
      symbol_empty <= entry_empty[head];
      symbol_zero_a <= entry_zero_a[head];
      symbol_point_a <= entry_point_a[head];
      symbol_point_b <= entry_point_b[head];
      symbol_bank_b <= head_bank_b;
      symbol_sequence_b <= entry_sequence_b[head];
      symbol_alloc <= copy_alloc[entry_copy[head]];
      symbol_slot <= entry_slot[head];
      symbol_number <= entry_symbol[head];
      symbol_sigma2 <= copy_sigma2[entry_copy[head]];
      symbol_modulation <= copy_modulation[entry_copy[head]];
      symbol_phase_gain <= copy_phase_gain[entry_copy[head]];
    end
  end

  // Rank of the next tone among the symbol's allocated tones
  always_ff @(posedge clk) begin
    if (start_symbol || issue) begin
      if (start_symbol) begin
        walk_rank <= '0;
      end else begin
        walk_rank <= walk_rank + 10'd1;
      end
    end
  end

  // The mode is decoded apart from its register, which keeps the register's enable
  logic [1:0] head_mode;

  always_comb begin
    case (entry_symbol[head])
      4'd3, 4'd6, 4'd9: head_mode = 2'd1;
      4'd4, 4'd7, 4'd10: head_mode = 2'd2;
      default: head_mode = 2'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (start_symbol) begin
      symbol_mode <= head_mode;
    end
  end

  // Phase reset, slot done and discards
  logic                head_slot_done;
  logic [QUEUE_BITS:0] discard_left;
  logic [QUEUE_BITS:0] discard_total;

  // Two symbols can be discarded in one cycle, and each is counted in a cycle of its own
  assign discard_total = discard_left + discard_count;
  assign status_next = discard_total != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_left <= '0;
    end else begin
      discard_left <= discard_total - ($bits(discard_total))'(status_next);
    end
  end

  // The slot's last symbol may leave in the cycle in which its slot end arrives
  assign head_slot_done = pop & (head_marker | head_end | (mark_end & (head == kept_newest)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_slot <= 1'b1;
      phase_reset <= 1'b0;
      slot_done <= 1'b0;
      symbol_discarded <= 1'b0;
    end else begin
      if (head_slot_done) begin
        new_slot <= 1'b1;
      end else if (start_symbol) begin
        new_slot <= 1'b0;
      end
      phase_reset <= phase_reset_next;
      slot_done <= slot_done_next;
      symbol_discarded <= status_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_slot_done) begin
      slot_done_slot <= entry_slot[head];
    end
  end

  // Hold after a slot with a report. The next slot's first symbol waits so that its first RB
  // update comes after the readout has read all 64 RBs with report_ready at 1 (896 cycles from
  // slot_done), with 64 cycles to spare. A slot had a report exactly when one of its symbols started.
  localparam int FIRST_UPDATE = 80 + 11 * 32 / LANES;
  localparam int HOLD = 896 + 64 - FIRST_UPDATE;

  logic [9:0] hold_count;
  logic       hold_load;

  assign hold_load = head_slot_done & ~new_slot;
  assign holding = hold_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n || hold_load || holding) begin
      if (!rst_n) begin
        hold_count <= '0;
      end else if (hold_load) begin
        hold_count <= 10'(HOLD);
      end else begin
        hold_count <= hold_count - 10'd1;
      end
    end
  end

  // A slot that updated an RB started a symbol, and the last symbol started is its own
  assign slot_done_alloc = symbol_alloc;

  // A discarded symbol with tones frees its grid slot at once
  logic [QUEUE-1:0] discard_grid;

  assign discard_grid = entry_discard & ~entry_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_discard <= '0;
      grid_sweep <= 1'b0;
    end else begin
      grid_discard <= '0;
      for (int i = 0; i < QUEUE; i++) begin
        if (discard_grid[i]) begin
          grid_discard[entry_grid[i]] <= 1'b1;
        end
      end
      grid_sweep <= |discard_grid;
    end
  end

  // The discarded symbols are the newest, so their words run from the base of
  // the oldest of them to the ring's next free word. One without tones has the
  // base of the next one with tones. Between sweeps the start follows the
  // newest data symbol's base, which is where a shed symbol's words begin.
  always_ff @(posedge clk) begin
    if (|discard_grid && !event_shed) begin
      grid_sweep_start <= discard_base;
    end else if (start_data) begin
      grid_sweep_start <= grid_base;
    end
    if (|discard_grid) begin
      grid_sweep_end <= grid_base;
    end
  end

  // Grid read in s0-1, start in s0
  logic [LANES-1:0] start_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_read_valid <= 1'b0;
      lane_start <= '0;
    end else begin
      grid_read_valid <= issue;
      lane_start <= grid_read_valid ? start_select : '0;
    end
  end

  logic [9:0] read_rank;

  always_ff @(posedge clk) begin
    if (issue) begin
      grid_read_word <= ring_word(symbol_base, walk_rank[9:1]);
      grid_read_half <= walk_rank[0];
      grid_read_empty <= symbol_empty;
      read_rank <= walk_rank;
      start_select <= lane_hit;
    end
  end

  // Estimate reads in s0 to s0+3: Ha layer 0, Ha layer 1, Hb layer 0, Hb layer 1
  logic [1:0] read_step;
  logic       read_next;
  logic [8:0] read_point;

  assign read_next = grid_read_valid | (estimate_read_valid & (read_step != 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      estimate_read_valid <= 1'b0;
      read_step <= '0;
    end else begin
      estimate_read_valid <= read_next;
      if (read_next) begin
        read_step <= read_step + 2'd1;
      end
    end
  end

  // Clock requests. In SELECT the scheduler waits for an event unless its
  // head can start or leave, and every other state is busy.
  logic [1:0]       estimate_counting;
  logic [QUEUE-1:0] entry_counting;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      estimate_counting[e] = estimate_closed[e] & ~estimate_age[e][5];
    end
    for (int i = 0; i < QUEUE; i++) begin
      entry_counting[i] = entry_closed[i] & ~entry_age[i][5];
    end
  end

  assign busy = (state != SELECT) | start_symbol | pop | (|estimate_counting) | (|entry_counting) | search_pending
              | tone_ready | phase_reset | slot_done | symbol_discarded | (discard_left != '0) | (|grid_discard) | grid_read_valid
              | (|lane_start) | estimate_read_valid | ~fifo_empty | phase_wait
              | event_start | event_confirm | event_close | event_slot_end | holding;
  assign start_next = grid_read_valid ? start_select : '0;
  assign phase_reset_next = start_symbol & new_slot;
  assign slot_done_next = head_slot_done;
  assign grid_read_next = issue;
  assign estimate_read_next = read_next;
  assign discard_next = |discard_grid;
  assign read_point = read_step[1] ? symbol_point_b : symbol_point_a;

  always_ff @(posedge clk) begin
    if (read_next) begin
      estimate_read_word <= {ring_point(read_point, read_rank[9:2]), read_step[0]};
      estimate_read_zero <= ~read_step[1] & symbol_zero_a;
    end
  end

  // Issued tones, popped by the output stage
  logic [FIFO_DEPTH-1:0][9:0] fifo_tone;
  logic [FIFO_DEPTH-1:0]      fifo_last_rb;
  logic [FIFO_DEPTH-1:0]      fifo_last_symbol;
  logic [FIFO_DEPTH-1:0][6:STAMP_ZEROS] fifo_stamp;
  logic [6:0]                 stamp_next;
  logic [FIFO_BITS-1:0]       write_pointer;
  logic [FIFO_BITS-1:0]       read_pointer;
  logic [FIFO_BITS:0]         fifo_count;

  assign fifo_empty = fifo_count == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (issue) begin
        write_pointer <= (write_pointer == FIFO_BITS'(FIFO_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (tone_pop) begin
        read_pointer <= (read_pointer == FIFO_BITS'(FIFO_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (issue && !tone_pop) begin
        fifo_count <= fifo_count + 1'b1;
      end else if (tone_pop && !issue) begin
        fifo_count <= fifo_count - 1'b1;
      end
    end
  end

  // The stamp is the count in cycle s0, two cycles after the decision. A lane
  // decides only at its offset, so the stamp's low STAMP_ZEROS bits are zero.
  assign stamp_next = cycle_count + 7'd2;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : gen_fifo
    always_ff @(posedge clk) begin
      if (issue && write_pointer == FIFO_BITS'(i)) begin
        fifo_tone[i] <= walk_tone;
        fifo_last_rb[i] <= walk_last_rb;
        fifo_last_symbol[i] <= walk_last_symbol;
        fifo_stamp[i] <= stamp_next[6:STAMP_ZEROS];
      end
    end
  end

  assign tone_index = fifo_tone[read_pointer];
  assign tone_last_rb = fifo_last_rb[read_pointer];
  assign tone_last_symbol = fifo_last_symbol[read_pointer];
  assign tone_stamp = 7'(fifo_stamp[read_pointer]) << STAMP_ZEROS;

  function automatic logic [9:0] ring_word(input logic [9:0] start, input logic [8:0] offset);
    logic [10:0] sum;
    sum = 11'(start) + 11'(offset);
    ring_word = (sum >= 11'd768) ? 10'(sum - 11'd768) : 10'(sum);
  endfunction

  function automatic logic [8:0] ring_point(input logic [8:0] start, input logic [7:0] offset);
    logic [9:0] sum;
    sum = 10'(start) + 10'(offset);
    ring_point = (sum >= 10'd384) ? 9'(sum - 10'd384) : 9'(sum);
  endfunction

endmodule
