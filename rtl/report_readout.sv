// Report readout of ended slots.
// We walk a slot's allocated RBs in increasing order, read each layer's three
// accumulators from the store (zero for an RB that was not updated) and send
// them as an entry of three beats, then a trailer. A slot that ends while the
// previous report is still out waits with its own allocation, updated RBs and
// tag. If a further slot ends first, the waiting report is cut to its trailer,
// which joins a queue of up to 16 tags that are sent before the next report
// starts. An update to an RB that a report has still to send cuts that report,
// because the update writes over the RB's word.
module report_readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_raw,

  // Ended slot
  input  logic         slot_done,
  input  logic [4:0]   slot_done_slot,
  input  logic [63:0]  slot_done_alloc,
  input  logic         report_needed,
  input  logic [63:0]  updated_mask,
  input  logic         update_now,
  input  logic [5:0]   update_rb,

  // Accumulator store
  output logic         read_valid,
  output logic [5:0]   read_rb,
  input  logic         read_grant,
  input  logic         read_data_valid,
  input  logic [255:0] read_data,

  // Report stream
  output logic         report_valid,
  input  logic         report_ready,
  output logic [63:0]  report_data,
  output logic         report_last,
  output logic         report_dropped,

  // Clock requests
  output logic         busy,
  output logic         fetching,
  output logic         status_next
);

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    FETCH,
    WAIT,
    BEAT,
    TRAILER
  } state_t;

  state_t state;

  // Lowest set bit of the RBs still to report, in groups of eight so that the
  // search is two short priority chains and not one of 64 (run 17 placed its
  // 33 levels at -2.8 ps)
  function automatic logic [5:0] lowest(input logic [63:0] bits);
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
    return {group, group_index[group]};
  endfunction

  // Ended slot, waiting for the report before it
  logic [63:0] alloc_left;
  logic [63:0] report_mask;
  logic        cut;
  logic [63:0] pending_alloc;
  logic [63:0] pending_mask;
  logic [4:0]  pending_slot;
  logic        pending;
  logic        pending_cut;
  logic        waiting_cut;
  logic        start;

  // Trailers of waiting reports cut by a later slot end, oldest at trailer_head.
  // A trailer is queued only when a new report takes the waiting place, so
  // pending stays set, and keeps the clock, until the queue has emptied.
  logic [15:0][4:0] trailer_slot;
  logic [3:0]       trailer_head;
  logic [4:0]       trailer_count;
  logic             trailer_push;
  logic             trailer_pop;
  logic             replaced;

  assign trailer_pop = (state == IDLE) & (trailer_count != '0);
  assign start = pending & (state == IDLE) & (trailer_count == '0);
  assign replaced = slot_done & report_needed & pending & ~start;

  // A full queue loses the trailer, and only report_dropped records the cut
  assign trailer_push = replaced & ~trailer_count[4];

  always_ff @(posedge clk) begin
    if (trailer_push) begin
      trailer_slot[trailer_head + trailer_count[3:0]] <= pending_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trailer_head <= '0;
      trailer_count <= '0;
    end else begin
      if (trailer_pop) begin
        trailer_head <= trailer_head + 4'd1;
      end
      trailer_count <= trailer_count + 5'(trailer_push) - 5'(trailer_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (slot_done && report_needed) begin
      pending_slot <= slot_done_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (slot_done && report_needed)) begin
      if (!rst_n) begin
        pending_alloc <= '0;
        pending_mask <= '0;
      end else begin
        pending_alloc <= slot_done_alloc;
        pending_mask <= updated_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_cut <= 1'b0;
    end else begin
      if (slot_done && report_needed) begin
        pending <= 1'b1;
        pending_cut <= 1'b0;
      end else if (start) begin
        pending <= 1'b0;
      end else if (waiting_cut) begin
        pending_cut <= 1'b1;
      end
    end
  end

  // Entry and beat position
  logic [4:0]   report_slot;
  logic [5:0]   rb;
  logic         layer;
  logic [1:0]   beat;
  logic [119:0] entry;
  logic [8:0]   entries;
  logic         cut_seen;
  logic         dropped;
  logic         beat_taken;
  logic         valid_register;
  logic         entry_ready;
  logic         rb_updated;

  // Taken beats are counted from the valid register, so that the raw reset
  // reaches no flip-flop; the synchronized reset clears the readout anyway.
  assign beat_taken = valid_register & report_ready;
  assign rb_updated = report_mask[rb];
  assign entry_ready = ((state == FETCH) & ~rb_updated) | ((state == WAIT) & read_data_valid);
  assign read_valid = (state == FETCH) & rb_updated & ~cut;
  assign read_rb = rb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cut_seen <= 1'b0;
      dropped <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start && pending_alloc != '0 && !pending_cut && !waiting_cut) begin
            state <= SELECT;
          end else if (start || trailer_pop) begin
            state <= TRAILER;
          end
          if (start) begin
            cut_seen <= 1'b0;
            dropped <= pending_cut | waiting_cut;
          end else if (trailer_pop) begin
            dropped <= 1'b1;
          end
        end
        SELECT, FETCH, WAIT: begin
          if (cut) begin
            state <= TRAILER;
            dropped <= 1'b1;
          end else if (state == SELECT) begin
            state <= FETCH;
          end else if (state == FETCH && rb_updated && read_grant) begin
            state <= WAIT;
          end else if (entry_ready) begin
            state <= BEAT;
          end
        end
        BEAT: begin
          if (cut && !cut_seen) begin
            cut_seen <= 1'b1;
            dropped <= ~layer | (alloc_left != '0);
          end
          if (beat_taken && beat == 2'd2) begin
            if (cut || cut_seen || (layer && alloc_left == '0)) begin
              state <= TRAILER;
            end else begin
              state <= SELECT;
            end
          end
        end
        default: begin
          if (beat_taken && report_last) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // RBs still to be read: those not yet selected, and the current one until
  // its layer 1 words are in entry. Both tests are registered, a cycle ahead
  // of the update, to keep the 64-way selects off the state enables. The
  // update's RB is steady by then, and an RB only ever goes from unread to
  // read, except at start, where the waiting report's test moves over to the
  // walk.
  logic current_unread;
  logic reading;
  logic update_unread;
  logic waiting_unread;

  assign current_unread = (state == FETCH) | (state == WAIT) | ((state == BEAT) & ~layer) | ((state == SELECT) & layer);
  assign reading = (state == SELECT) | (state == FETCH) | (state == WAIT) | (state == BEAT);
  assign cut = update_now & update_unread;
  assign waiting_cut = update_now & waiting_unread;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_unread <= 1'b0;
      waiting_unread <= 1'b0;
    end else begin
      update_unread <= start ? pending_alloc[update_rb]
                     : reading & (alloc_left[update_rb] | (current_unread & (update_rb == rb)));
      waiting_unread <= pending & ~start & pending_alloc[update_rb];
    end
  end

  // Walk over the allocated RBs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_left <= '0;
    end else if (start) begin
      alloc_left <= pending_alloc;
    end else if (state == SELECT && !layer) begin
      alloc_left <= alloc_left & (alloc_left - 64'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb <= '0;
    end else if (state == SELECT && !layer) begin
      rb <= lowest(alloc_left);
    end
  end

  // Each clear sits inside its register's enable so that synthesis can gate the clock
  logic entry_sent;

  assign entry_sent = (state == BEAT) & beat_taken & (beat == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n || start || entry_sent) begin
      if (!rst_n || start) begin
        layer <= 1'b0;
      end else begin
        layer <= ~layer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      report_slot <= pending_slot;
      report_mask <= pending_mask;
    end else if (trailer_pop) begin
      report_slot <= trailer_slot[trailer_head];
    end
  end

  always_ff @(posedge clk) begin
    if (entry_ready) begin
      if (state == FETCH) begin
        entry <= '0;
      end else begin
        entry <= layer ? read_data[239:120] : read_data[119:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start || trailer_pop || entry_sent) begin
      if (!rst_n || start || trailer_pop) begin
        entries <= '0;
      end else begin
        entries <= entries + 9'd1;
      end
    end
  end

  // Port registers
  logic load_first;
  logic load_next;
  logic load_trailer;

  assign load_first = entry_ready & ~cut;
  assign load_next = (state == BEAT) & beat_taken & (beat != 2'd2);
  assign load_trailer = (state == TRAILER) & ~valid_register;
  assign report_valid = valid_register & rst_n_raw;
  assign status_next = (load_trailer & dropped) | replaced;
  assign busy = (state != IDLE) | pending | valid_register | report_dropped | slot_done;
  assign fetching = (state == SELECT) | (state == FETCH) | (state == WAIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_register <= 1'b0;
      report_dropped <= 1'b0;
    end else begin
      report_dropped <= status_next;
      if (load_first || load_trailer) begin
        valid_register <= 1'b1;
      end else if (beat_taken && (beat == 2'd2 || report_last)) begin
        valid_register <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || load_first) begin
      beat <= 2'd0;
    end else if (load_next) begin
      beat <= beat + 2'd1;
    end
  end

  // Entry values come from entry in the load cycle of the first beat
  logic [119:0] values;

  assign values = (state == WAIT) ? (layer ? read_data[239:120] : read_data[119:0])
                : (state == FETCH) ? '0 : entry;

  // Bits 61 to 52 of a beat are zero, so only the beat number and the fields below are registered
  logic [1:0]  report_beat;
  logic [51:0] report_fields;

  assign report_data = {report_beat, 10'd0, report_fields};

  always_ff @(posedge clk) begin
    if (load_first || load_next || load_trailer) begin
      if (load_first) begin
        report_beat <= 2'd0;
        report_fields <= {report_slot, layer, rb, values[39:0]};
      end else if (load_next) begin
        report_beat <= beat + 2'd1;
        report_fields <= {report_slot, layer, rb, (beat == 2'd0) ? values[79:40] : values[119:80]};
      end else begin
        report_beat <= 2'd3;
        report_fields <= {report_slot, 37'd0, dropped, entries};
      end
    end
  end

  // The trailer flag also ends the readout and clears the valid register
  always_ff @(posedge clk) begin
    if (!rst_n || load_first) begin
      report_last <= 1'b0;
    end else if (load_trailer) begin
      report_last <= 1'b1;
    end
  end

endmodule
