// Tone port, acceptance checks, slot and symbol tracking
//
// We register the port, find the tone's RB in the next cycle and decide in
// the cycle after that, so the slot and symbol state always reflects every
// earlier decision. An accepted tone then waits in a holding register while
// the symbol events it causes leave one per cycle, and is released with its
// START, at least 16 cycles after the tone before it. Timers close symbols
// and end slots. A slot latches a newly committed configuration into one of
// two copies, or shares the copy of the slot before it. Only the accepted
// tones' payload runs on the datapath clock, so tones of unallocated RBs are
// still checked and counted while it is off.
module tone_input
  import evm_pkg::*;
(
  input  logic                 clk,
  input  logic                 datapath_clk,
  input  logic                 rst_n,

  // Tone port
  input  logic                 tone_valid,
  input  logic [191:0]         tone_data,
  input  logic [4:0]           tone_slot,
  input  logic [3:0]           tone_symbol,
  input  logic [9:0]           tone_index,

  // Committed configuration
  input  logic [63:0]          config_alloc,
  input  logic [1:0]           config_modulation,
  input  logic [31:0]          config_sigma2,
  input  logic [15:0]          config_n_id,
  input  logic                 config_n_scid,
  input  logic [8:0]           config_first_rb,
  input  logic [15:0]          config_phase_gain,
  input  logic                 config_taken,
  output logic                 commit_hold,

  // Accepted tones
  output logic                 accept_valid,
  output logic [191:0]         accept_data,
  output logic [9:0]           accept_tone,
  output logic [9:0]           accept_rank,
  output logic [3:0]           accept_symbol,
  output logic [4:0]           accept_slot,
  output logic                 accept_copy,
  output logic                 accept_dmrs,
  output logic                 accept_bank,

  // Symbol events
  output logic                 event_start,
  output logic                 event_confirm,
  output logic                 event_close,
  output logic                 event_slot_end,
  output logic [4:0]           event_slot,
  output logic [3:0]           event_symbol,
  output logic                 event_copy,
  output logic                 event_bank,
  output logic                 event_dmrs,
  output logic                 event_empty,
  output logic [9:0]           event_count,
  output logic                 event_lost,
  output logic                 event_shed,
  output logic                 event_cut,

  // Configuration copies
  output logic [1:0][63:0]     copy_alloc,
  output logic [1:0][1:0]      copy_modulation,
  output logic [1:0][31:0]     copy_sigma2,
  output logic [1:0][15:0]     copy_n_id,
  output logic [1:0]           copy_n_scid,
  output logic [1:0][8:0]      copy_first_rb,
  output logic [1:0][15:0]     copy_phase_gain,
  output logic [1:0][7:0]      copy_points,
  input  logic [1:0]           copy_queued,

  // Weight window
  output logic                 slot_active,
  output logic                 slot_combined,

  // Status increments
  output logic                 status_accepted,
  output logic                 status_drop_unallocated,
  output logic                 status_drop_order,
  output logic                 status_tones_missing,
  output logic [9:0]           status_missing_amount,
  output logic                 status_slots_cut,

  // Clock requests
  output logic                 datapath_busy,
  output logic                 accept_next,
  output logic                 point_next,
  output logic                 event_next,
  output logic                 status_next
);

  localparam int RESET_IGNORE = 61;
  localparam int SPACING = 16;
  localparam int SYMBOL_LIMIT = 25_000;
  localparam int SLOT_LIMIT = 75_814;
  localparam int CONFIRM_TONES = 16;

  // Tones are ignored for 61 cycles after reset, because the APB side sends
  // the committed set again only once it has seen the reset end, which takes
  // up to about 47 cycles. Here and in the counters below, each reset sits
  // inside its register's enable so that synthesis can gate the clock once
  // the count has settled.
  logic [5:0] ignore_count;

  always_ff @(posedge clk) begin
    if (!rst_n || ignore_count != 6'd0) begin
      if (!rst_n) begin
        ignore_count <= 6'(RESET_IGNORE);
      end else begin
        ignore_count <= ignore_count - 6'd1;
      end
    end
  end

  // Port register, which keeps its tone while the check stage waits
  logic         port_valid;
  logic [191:0] port_data;
  logic [4:0]   port_slot;
  logic [3:0]   port_symbol;
  logic [9:0]   port_index;
  logic [4:0]   port_wait;
  logic         port_hold;
  logic         port_lost;
  logic         stall;

  assign port_hold = port_valid & stall;
  assign port_lost = port_hold & tone_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= (tone_valid & (ignore_count == 6'd0)) | port_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (tone_valid || (port_hold && port_wait != 5'd31)) begin
      if (tone_valid) begin
        port_wait <= 5'd0;
      end else begin
        port_wait <= port_wait + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tone_valid) begin
      port_data <= tone_data;
      port_slot <= tone_slot;
      port_symbol <= tone_symbol;
      port_index <= tone_index;
    end
  end

  // RB and range
  logic         held_valid;
  logic         check_valid;
  logic [191:0] check_data;
  logic [4:0]   check_slot;
  logic [3:0]   check_symbol;
  logic [9:0]   check_index;
  logic [5:0]   check_rb;
  logic         check_range;
  logic [5:0]   port_rb;

  assign port_rb = rb_of_tone(port_index);

  // A tone waits here while the one before it is held or its events are pending.
  // A tone that fails check 1 or 2 is dropped at once instead, as those checks
  // read no slot state. After a late slot opening the held tone can lag its
  // arrival by some 30 cycles, and a waiting extra tone would then push the
  // next tone out of the port register.
  logic       busy;
  logic       stateless_drop;
  logic [4:0] check_wait;

  assign stall = check_valid & busy & ~stateless_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else if (!stall) begin
      check_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      check_wait <= port_wait;
    end else if (check_wait != 5'd31) begin
      check_wait <= check_wait + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid && !stall) begin
      check_data <= port_data;
      check_slot <= port_slot;
      check_symbol <= port_symbol;
      check_index <= port_index;
      check_rb <= port_rb;
      check_range <= (port_slot <= 5'd19) & (port_symbol <= 4'd13) & (port_index <= 10'd767);
    end
  end

  // Slot and symbol state
  logic        slot_open;
  logic [4:0]  slot_tag;
  logic        slot_copy;
  logic        config_fresh;
  logic        started;
  logic [3:0]  current_symbol;
  logic        symbol_open;
  logic [9:0]  last_tone;
  logic [9:0]  current_count;
  logic        current_bank;
  logic        grid_last;
  logic        estimate_last;
  logic [5:0]  accept_age;
  logic [4:0]  accept_gap;
  logic [14:0] symbol_timer;
  logic [16:0] slot_timer;
  logic        symbol_expired;
  logic        slot_expired;
  logic        symbol_expired_check;
  logic        slot_expired_check;

  // DMRS tones for CONFIRM and for a symbol that is not lost, per copy
  logic [1:0][4:0] confirm_tones;

  // Late 16th DMRS tone
  logic        tone_late;
  logic        late_now;
  logic        confirm_count;
  logic        lost_now;
  logic        symbol_lost;
  logic        symbol_shed;
  logic [9:0]  held_rank;

  assign symbol_expired = symbol_timer >= 15'(SYMBOL_LIMIT);
  assign slot_expired = slot_timer >= 17'(SLOT_LIMIT);

  // Holding register and the work it still has
  logic         held_start;
  logic         held_last;
  logic [9:0]   held_count;
  logic [191:0] held_data;
  logic [9:0]   held_index;
  logic [5:0]   held_rb;
  logic [3:0]   held_offset;
  logic         held_rb_end;
  logic [3:0]   missing_next;
  logic         missing_close;
  logic         held_ready;
  logic         held_known;

  // Pending events, each with its own fields
  logic        confirm_pending;
  logic        close_pending;
  logic [4:0]  close_slot;
  logic [3:0]  close_symbol;
  logic        close_copy;
  logic        close_bank;
  logic [9:0]  close_count;
  logic        end_pending;
  logic [4:0]  end_slot;
  logic        end_copy;
  logic        end_cut;

  // Decision, in the order of the checks
  logic        too_early;
  logic        out_of_range;
  logic        new_slot;
  logic        config_bit;
  logic        copy_bit;
  logic        unallocated;
  logic        symbol_live;
  logic        later_symbol;
  logic        out_of_order;
  logic        accept_now;
  logic        close_now;

  assign out_of_range = ~check_range;
  assign stateless_drop = check_valid & (too_early | out_of_range);
  assign new_slot = ~slot_open | slot_expired_check | (check_slot != slot_tag);
  // The RB's bit of each set first, so that new_slot only picks between two bits
  assign config_bit = config_alloc[check_rb];
  assign copy_bit = copy_alloc[slot_copy][check_rb];
  assign unallocated = ~(new_slot ? config_bit : copy_bit);
  assign symbol_live = symbol_open & ~symbol_expired_check;
  assign later_symbol = new_slot | ~started | (check_symbol > current_symbol);
  assign out_of_order = ~later_symbol & ~(check_symbol == current_symbol & symbol_live & check_index > last_tone);

  logic decide;
  logic opening;

  assign busy = held_valid | confirm_pending | close_pending | end_pending;
  assign decide = check_valid & ~busy & ~too_early & ~out_of_range;
  assign opening = decide & new_slot;
  assign accept_now = decide & ~unallocated & ~out_of_order;

  // The open symbol closes when a later one or a new slot takes over
  assign close_now = decide & symbol_open & (new_slot ? 1'b1 : (accept_now & later_symbol));

  // Timers fire only in a cycle without a decision or held tone
  logic quiet;
  logic symbol_timeout;
  logic slot_timeout;

  assign quiet = ~check_valid & ~held_valid & ~close_pending & ~end_pending;
  assign slot_timeout = quiet & slot_open & slot_expired;
  assign symbol_timeout = quiet & symbol_open & symbol_expired & ~slot_timeout;

  // Symbol 13 ends its slot however it closes
  logic last_timeout;

  assign last_timeout = symbol_timeout & (current_symbol == 4'd13);

  // Sequencer: one event per cycle, older causes first
  logic emit_confirm;
  logic emit_close;
  logic emit_end;
  logic emit_missing;
  logic emit_accept;
  logic [3:0] next_symbol;
  logic       next_dmrs;
  logic       next_bank;
  logic       accept_closes;

  assign emit_confirm = confirm_pending;
  assign emit_close = ~confirm_pending & close_pending;
  assign emit_end = ~confirm_pending & ~close_pending & end_pending;
  assign held_ready = held_valid & ~confirm_pending & ~close_pending & ~end_pending;
  assign emit_missing = held_ready & (missing_next != current_symbol) & held_start;
  assign emit_accept = held_ready & ~emit_missing & held_known & (accept_gap >= 5'(SPACING));
  assign accept_closes = emit_accept & held_last;

  // Symbol that starts now, missing or with its first tone
  assign next_symbol = emit_missing ? missing_next : current_symbol;
  assign next_dmrs = dmrs_symbol(next_symbol);
  assign next_bank = next_dmrs ? ~estimate_last : ~grid_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_open <= 1'b0;
      slot_copy <= 1'b1;
      started <= 1'b0;
      symbol_open <= 1'b0;
      grid_last <= 1'b1;
      estimate_last <= 1'b1;
      held_valid <= 1'b0;
      confirm_pending <= 1'b0;
      close_pending <= 1'b0;
      end_pending <= 1'b0;
      missing_next <= 4'd0;
      missing_close <= 1'b0;
    end else begin

      // Decision
      if (opening) begin
        slot_open <= 1'b1;
        slot_copy <= slot_copy ^ config_fresh;
        started <= 1'b0;
        symbol_open <= 1'b0;
        end_pending <= slot_open;
      end
      if (close_now) begin
        close_pending <= 1'b1;
      end
      if (accept_now) begin
        held_valid <= 1'b1;
        held_start <= later_symbol;
        if (later_symbol) begin
          started <= 1'b1;
          symbol_open <= 1'b1;
          missing_next <= (new_slot | ~started) ? 4'd0 : current_symbol + 4'd1;
          missing_close <= 1'b0;
        end
      end

      // Timers
      if (slot_timeout) begin
        slot_open <= 1'b0;
        symbol_open <= 1'b0;
        close_pending <= symbol_open;
        end_pending <= 1'b1;
      end
      if (symbol_timeout) begin
        symbol_open <= 1'b0;
        close_pending <= 1'b1;
      end
      if (last_timeout) begin
        slot_open <= 1'b0;
        end_pending <= 1'b1;
      end

      // Sequencer
      if (emit_confirm) begin
        confirm_pending <= 1'b0;
      end
      if (emit_close) begin
        close_pending <= 1'b0;
      end
      if (emit_end) begin
        end_pending <= 1'b0;
      end
      if (emit_missing) begin
        missing_close <= ~missing_close;
        if (missing_close) begin
          missing_next <= missing_next + 4'd1;
        end
      end
      if (emit_accept) begin
        held_valid <= 1'b0;
        confirm_pending <= dmrs_symbol(current_symbol) & confirm_count & ~lost_now;
        if (held_start) begin
          if (next_dmrs) begin
            estimate_last <= next_bank;
          end else begin
            grid_last <= next_bank;
          end
        end
        if (held_last) begin
          symbol_open <= 1'b0;
          close_pending <= 1'b1;
          if (current_symbol == 4'd13) begin
            slot_open <= 1'b0;
            end_pending <= 1'b1;
          end
        end
      end
    end
  end

  // Symbol state of the decision
  always_ff @(posedge clk) begin
    if (opening) begin
      slot_tag <= check_slot;
    end
    if (accept_now) begin
      last_tone <= check_index;
      if (later_symbol) begin
        current_symbol <= check_symbol;
        current_count <= 10'd1;
        held_count <= 10'd1;
      end else begin
        current_count <= current_count + 10'd1;
        held_count <= current_count + 10'd1;
      end
    end
    if (emit_accept && held_start) begin
      current_bank <= next_bank;
    end

    // Reset last, so that it overrides the loads above
    if (!rst_n) begin
      slot_tag <= '0;
      last_tone <= '0;
      current_symbol <= '0;
      current_count <= '0;
      current_bank <= 1'b0;
    end
  end

  // Snapshots of the events still to leave
  always_ff @(posedge clk) begin
    if (close_now || slot_timeout || symbol_timeout) begin
      close_slot <= slot_tag;
      close_symbol <= current_symbol;
      close_copy <= slot_copy;
      close_bank <= current_bank;
      close_count <= current_count;
    end else if (accept_closes) begin
      close_slot <= slot_tag;
      close_symbol <= current_symbol;
      close_copy <= slot_copy;
      close_bank <= held_start ? next_bank : current_bank;
      close_count <= held_count;
    end
    if (opening || slot_timeout) begin
      end_slot <= slot_tag;
      end_copy <= slot_copy;
      end_cut <= 1'b1;
    end else if (accept_closes || last_timeout) begin
      end_slot <= slot_tag;
      end_copy <= slot_copy;
      end_cut <= 1'b0;
    end
  end

  // Held tone
  logic last_allocated;

  assign last_allocated = held_rb_end & ~(|(copy_alloc[slot_copy] & above_rb(held_rb)));

  always_ff @(posedge datapath_clk) begin
    if (accept_now) begin
      held_data <= check_data;
      held_index <= check_index;
      held_rb <= check_rb;
      held_offset <= 4'(check_index - 10'(12 * check_rb));
      held_rb_end <= check_index == 10'(12 * check_rb + 11);
    end
  end

  // The last-tone test needs the slot's copy, so it is ready one cycle after the decision
  logic held_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_fresh <= 1'b0;
    end else begin
      held_fresh <= accept_now;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (held_fresh) begin
      held_last <= last_allocated;
    end
  end

  // Rank of the tone among the allocated tones of its symbol, which places it
  // in the grid and the estimate store. The allocated RBs below it are counted
  // in groups of eight in the cycle after the decision and summed in the next.
  logic            held_ranked;
  logic [7:0][3:0] rank_groups;
  logic [6:0]      held_rank_rb;
  logic [63:0]     below_mask;

  assign below_mask = copy_alloc[slot_copy] & ((64'd1 << held_rb) - 64'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_ranked <= 1'b0;
    end else begin
      held_ranked <= held_fresh;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (held_fresh) begin
      for (int g = 0; g < 8; g++) begin
        rank_groups[g] <= 4'($countones(below_mask[8 * g +: 8]));
      end
    end
    if (held_ranked) begin
      held_rank_rb <= sum_groups(rank_groups);
    end
  end

  assign held_rank = {held_rank_rb, 3'b000} + {1'b0, held_rank_rb, 2'b00} + 10'(held_offset);

  // Spacing counters and timers
  always_ff @(posedge clk) begin
    if (!rst_n || accept_now || accept_age != 6'd63) begin
      if (!rst_n) begin
        accept_age <= 6'(SPACING);
      end else if (accept_now) begin
        accept_age <= 6'(check_wait) + 6'd1;
      end else begin
        accept_age <= accept_age + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || emit_accept || accept_gap < 5'(SPACING)) begin
      if (!rst_n) begin
        accept_gap <= 5'(SPACING);
      end else if (emit_accept) begin
        accept_gap <= 5'd1;
      end else begin
        accept_gap <= accept_gap + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (accept_now && later_symbol) || !symbol_expired) begin
      if (!rst_n) begin
        symbol_timer <= '0;
      end else if (accept_now && later_symbol) begin
        symbol_timer <= 15'(check_wait) + 15'd1;
      end else begin
        symbol_timer <= symbol_timer + 15'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || accept_now || opening || !slot_expired) begin
      if (!rst_n) begin
        slot_timer <= '0;
      end else if (accept_now || opening) begin
        slot_timer <= 17'(check_wait) + 17'd1;
      end else begin
        slot_timer <= slot_timer + 17'd1;
      end
    end
  end

  // Timers and ages count from a tone's arrival, so a waiting tone compares
  // against more. Each compare with check_wait is made a cycle early from the
  // next values of its operands and registered, because it lay about 600 ps
  // deep ahead of accept_now, which drives the enables of whole register groups.
  logic [4:0]  wait_next;
  logic [5:0]  age_held;
  logic [14:0] symbol_held;
  logic [16:0] slot_held;
  logic [5:0]  early_limit;
  logic [14:0] symbol_limit;
  logic [16:0] slot_limit;

  assign wait_next = !stall ? port_wait : (check_wait != 5'd31) ? check_wait + 5'd1 : check_wait;
  assign age_held = (accept_age != 6'd63) ? accept_age + 6'd1 : accept_age;
  assign symbol_held = !symbol_expired ? symbol_timer + 15'd1 : symbol_timer;
  assign slot_held = !slot_expired ? slot_timer + 17'd1 : slot_timer;
  assign early_limit = 6'(SPACING) + 6'(wait_next);
  assign symbol_limit = 15'(SYMBOL_LIMIT) + 15'(wait_next);
  assign slot_limit = 17'(SLOT_LIMIT) + 17'(wait_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      too_early <= 6'(SPACING) < early_limit;
      symbol_expired_check <= 15'd0 >= symbol_limit;
      slot_expired_check <= 17'd0 >= slot_limit;
    end else begin
      too_early <= accept_now ? (6'(check_wait) + 6'd1 < early_limit) : (age_held < early_limit);
      symbol_expired_check <= (accept_now && later_symbol) ? (15'(check_wait) + 15'd1 >= symbol_limit)
                                                           : (symbol_held >= symbol_limit);
      slot_expired_check <= (accept_now || opening) ? (17'(check_wait) + 17'd1 >= slot_limit)
                                                    : (slot_held >= slot_limit);
    end
  end

  // Held tone waits for its last-tone test and its rank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_known <= 1'b0;
    end else if (accept_now) begin
      held_known <= 1'b0;
    end else if (held_ranked) begin
      held_known <= 1'b1;
    end
  end

  // Allocated tones of each copy, divided by four (see the count below)
  logic [1:0][9:2] copy_tones;

  // Accepted tone and symbol events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
      event_start <= 1'b0;
      event_confirm <= 1'b0;
      event_close <= 1'b0;
      event_shed <= 1'b0;
      event_slot_end <= 1'b0;
    end else begin
      accept_valid <= emit_accept;
      event_start <= (emit_missing & ~missing_close) | (emit_accept & held_start);
      event_confirm <= emit_confirm;
      event_close <= emit_close | (emit_missing & missing_close);
      event_shed <= emit_close & dmrs_symbol(close_symbol) & symbol_shed
                  & (close_count != {copy_tones[close_copy], 2'b00});
      event_slot_end <= emit_end;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (emit_accept) begin
      accept_data <= held_data;
      accept_tone <= held_index;
      accept_rank <= held_rank;
      accept_symbol <= current_symbol;
      accept_slot <= slot_tag;
      accept_copy <= slot_copy;
      accept_dmrs <= dmrs_symbol(current_symbol);
      accept_bank <= held_start ? next_bank : current_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_confirm) begin
      event_slot <= slot_tag;
      event_symbol <= current_symbol;
      event_copy <= slot_copy;
      event_bank <= current_bank;
      event_dmrs <= 1'b1;
      event_empty <= 1'b0;
    end else if (emit_close) begin
      event_slot <= close_slot;
      event_symbol <= close_symbol;
      event_copy <= close_copy;
      event_bank <= close_bank;
      event_dmrs <= dmrs_symbol(close_symbol);
      event_empty <= 1'b0;
      event_count <= close_count;
      event_lost <= dmrs_symbol(close_symbol) & ((close_count < 10'(confirm_tones[close_copy])) | symbol_lost);
    end else if (emit_end) begin
      event_slot <= end_slot;
      event_copy <= end_copy;
      event_cut <= end_cut;
    end else if (emit_missing || (emit_accept && held_start)) begin
      event_slot <= slot_tag;
      event_symbol <= next_symbol;
      event_copy <= slot_copy;
      event_bank <= next_bank;
      event_dmrs <= next_dmrs;
      event_empty <= emit_missing;
      event_count <= 10'd0;
      event_lost <= next_dmrs;
    end
  end

  // Configuration copies. A slot that opens with no set taken since the last
  // latch shares the copy of the slot before it, and otherwise latches the
  // set into the other copy.
  logic [1:0] copy_take;

  always_ff @(posedge clk) begin
    if (!rst_n || config_taken) begin
      config_fresh <= 1'b1;
    end else if (opening) begin
      config_fresh <= 1'b0;
    end
  end

  assign copy_take[0] = opening & config_fresh & slot_copy;
  assign copy_take[1] = opening & config_fresh & ~slot_copy;

  // The core takes no new set while the copy that the next slot would latch
  // is still needed by the queued symbols or the slot end of an older slot,
  // or in the cycle of an opening, which may move the next slot's copy.
  logic other_copy;

  assign other_copy = ~slot_copy;
  assign commit_hold = opening | copy_queued[other_copy] | (end_pending & (end_copy == other_copy))
                     | (event_slot_end & (event_copy == other_copy));

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (copy_take[k]) begin
        copy_alloc[k] <= config_alloc;
        copy_modulation[k] <= config_modulation;
        copy_sigma2[k] <= config_sigma2;
        copy_n_id[k] <= config_n_id;
        copy_n_scid[k] <= config_n_scid;
        copy_first_rb[k] <= config_first_rb;
        copy_phase_gain[k] <= config_phase_gain;
      end
    end
  end

  // Allocated tones per copy, counted in the two cycles after the latch. A count
  // is 12 per RB, so its two low bits are zero and are not kept.
  logic [1:0]      count_stage;
  logic            count_copy;
  logic [7:0][3:0] group_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_stage <= 2'b00;
    end else begin
      count_stage <= {count_stage[0], |copy_take};
    end
  end

  always_ff @(posedge clk) begin
    if (count_stage[0]) begin
      for (int g = 0; g < 8; g++) begin
        group_count[g] <= 4'($countones(copy_alloc[count_copy][8 * g +: 8]));
      end
    end
    if (opening) begin
      count_copy <= ~slot_copy;
    end
  end

  always_ff @(posedge clk) begin
    if (count_stage[1]) begin
      copy_tones[count_copy] <= 8'd3 * 8'(sum_groups(group_count));
    end
  end

  for (genvar k = 0; k < 2; k++) begin : gen_copy_points
    assign copy_points[k] = copy_tones[k];
  end

  // A single RB has only 12 tones, so its DMRS symbols need all of them
  for (genvar k = 0; k < 2; k++) begin : gen_confirm_tones
    assign confirm_tones[k] = ({copy_tones[k], 2'b00} == 10'd12) ? 5'd12 : 5'(CONFIRM_TONES);
  end

  // Late 16th DMRS tone. When the 16th tone has a rank above 15 and comes more
  // than T = 2 S - 16 n - 256 cycles after the first, we mark the symbol lost
  // instead of confirming it, because the lanes would start too late to read
  // the two data symbols before it. T / 64 is n / 4 - 4 from 128 tones on and
  // 60 - n / 4 below. The tone's wait fills the low bits, so the timer is
  // compared from the tone's arrival.
  logic [7:0] late_limit;

  assign late_limit = (copy_tones[slot_copy] >= 8'd32) ? copy_tones[slot_copy] - 8'd4 : 8'd60 - copy_tones[slot_copy];
  assign late_now = symbol_timer > {1'b0, late_limit, 1'b0, check_wait};
  assign confirm_count = held_count == 10'(confirm_tones[slot_copy]);
  assign lost_now = tone_late & confirm_count & (held_rank > 10'd15);

  // A late 16th tone of rank 15 keeps the symbol, and the lanes start on the
  // older of the two data symbols before it. If tones then turn out missing,
  // they cannot also read the newer one before its words are written again,
  // so the CLOSE asks the lane scheduler to shed it (event_shed).
  //
  // No tone is released while a CLOSE waits, so symbol_lost and symbol_shed
  // still belong to the closing symbol when the CLOSE leaves.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_late <= 1'b0;
      symbol_lost <= 1'b0;
      symbol_shed <= 1'b0;
    end else begin
      if (decide) begin
        tone_late <= late_now;
      end
      if (emit_accept) begin
        symbol_lost <= lost_now | (symbol_lost & ~held_start);
        symbol_shed <= (tone_late & confirm_count & ~lost_now) | (symbol_shed & ~held_start);
      end
    end
  end

  // Status pulses; the missing amount follows its CLOSE by one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_accepted <= 1'b0;
      status_drop_unallocated <= 1'b0;
      status_drop_order <= 1'b0;
      status_tones_missing <= 1'b0;
      status_slots_cut <= 1'b0;
    end else begin
      status_accepted <= accept_now;
      status_drop_unallocated <= decide & unallocated;
      status_drop_order <= stateless_drop | (check_valid & ~busy & ~unallocated & out_of_order) | port_lost;
      status_tones_missing <= event_close & ({copy_tones[event_copy], 2'b00} != event_count);
      status_slots_cut <= emit_end & end_cut;
    end
  end

  always_ff @(posedge clk) begin
    if (event_close) begin
      status_missing_amount <= {copy_tones[event_copy], 2'b00} - event_count;
    end
  end

  // Weight window
  logic [4:0] combined_gap;

  always_ff @(posedge clk) begin
    if (!rst_n || emit_accept || combined_gap < 5'(COMBINER_LATENCY)) begin
      if (!rst_n) begin
        combined_gap <= 5'(COMBINER_LATENCY);
      end else if (emit_accept) begin
        combined_gap <= 5'd1;
      end else begin
        combined_gap <= combined_gap + 5'd1;
      end
    end
  end

  assign slot_active = slot_open | port_valid | check_valid | held_valid;
  assign slot_combined = combined_gap >= 5'(COMBINER_LATENCY);

  // Clock requests. The datapath loads only for an accepted tone, which needs
  // an allocated RB in the committed set or in the open slot's copy.
  assign datapath_busy = (slot_open & (|copy_alloc[slot_copy])) | accept_now | held_valid;
  assign accept_next = emit_accept;
  assign point_next = emit_accept & dmrs_symbol(current_symbol) & (held_index[1:0] == 2'd0);
  assign event_next = emit_confirm | emit_close | emit_end | emit_missing | (emit_accept & held_start);
  assign status_next = (check_valid & ~busy) | stateless_drop | port_lost | event_close | emit_end;

  function automatic logic dmrs_symbol(input logic [3:0] number);
    dmrs_symbol = (number == 4'd2) | (number == 4'd5) | (number == 4'd8) | (number == 4'd11);
  endfunction

  // Tone index over 12 as a multiply and shift, exact below 1024
  function automatic logic [5:0] rb_of_tone(input logic [9:0] tone);
    rb_of_tone = 6'((19'(tone) * 19'd683) >> 13);
  endfunction

  // RBs above rb
  function automatic logic [63:0] above_rb(input logic [5:0] rb);
    above_rb = ~((64'd2 << rb) - 64'd1);
  endfunction

  function automatic logic [6:0] sum_groups(input logic [7:0][3:0] counts);
    sum_groups = '0;
    for (int g = 0; g < 8; g++) begin
      sum_groups = sum_groups + 7'(counts[g]);
    end
  endfunction

endmodule
