// DMRS sequence, despreading and estimate writes
//
// We follow the accepted tones, not the beams, to drive the Gold sequence:
// each DMRS symbol's START queues a sequence load, and each accepted tone 4m
// queues point m, so the four sequence bits of a point are ready well before
// its beams leave the combiner. On the beam side we hold the beams of tone 4m
// until tone 4m+2 arrives, despread both into the point's two layer words and
// hand them to the estimate buffer.
module dmrs_estimator (
  input  logic                 clk,
  input  logic                 rst_n,

  // Accepted tones, for the sequence position
  input  logic                 accept_valid,
  input  logic [9:0]           accept_tone,
  input  logic                 accept_dmrs,

  // Symbol events
  input  logic                 event_start,
  input  logic                 event_close,
  input  logic [4:0]           event_slot,
  input  logic [3:0]           event_symbol,
  input  logic                 event_copy,
  input  logic                 event_bank,
  input  logic                 event_dmrs,
  input  logic                 event_empty,

  // Configuration copies
  input  logic [1:0][15:0]     copy_n_id,
  input  logic [1:0]           copy_n_scid,
  input  logic [1:0][8:0]      copy_first_rb,
  input  logic [1:0][7:0]      copy_points,

  // Beams
  input  logic                 beam_valid,
  input  logic [127:0]         beam_data,
  input  logic [9:0]           beam_tone,
  input  logic [3:0]           beam_symbol,
  input  logic [4:0]           beam_slot,
  input  logic                 beam_dmrs,
  input  logic                 beam_bank,
  input  logic [9:0]           beam_rank,

  // Estimate writes
  output logic                 estimate_write_valid,
  output logic                 estimate_write_bank,
  output logic [7:0]           estimate_write_point,
  output logic [255:0]         estimate_write_data,
  input  logic                 estimate_write_busy,

  // Points cleared in one estimate slot, from estimate_clear_low up to estimate_clear_high
  output logic                 estimate_clear,
  output logic                 estimate_clear_bank,
  output logic [7:0]           estimate_clear_low,
  output logic [7:0]           estimate_clear_high,

  // Progress per estimate slot
  output logic [1:0][7:0]      estimate_final,

  // Clock requests
  output logic                 busy,
  output logic                 write_next
);

  localparam int QUEUE = 4;

  // Sequence requests in order: a load per DMRS START, a point per tone 4m
  typedef struct packed {
    logic       load;
    logic [4:0] slot;
    logic [3:0] symbol;
    logic       copy;
    logic [7:0] point;
  } request_t;

  request_t              load_request;
  request_t              point_request;
  request_t [QUEUE-1:0]  queue;
  logic [2:0]            queue_count;
  logic                  push_load;
  logic                  push_point;
  logic                  pop;

  assign push_load = event_start & event_dmrs & ~event_empty;
  assign push_point = accept_valid & accept_dmrs & (accept_tone[1:0] == 2'd0);

  assign load_request = '{load: 1'b1, slot: event_slot, symbol: event_symbol, copy: event_copy, point: 8'd0};
  assign point_request = '{load: 1'b0, slot: 5'd0, symbol: 4'd0, copy: 1'b0, point: accept_tone[9:2]};

  // Sequence control
  typedef enum logic [1:0] {
    IDLE,
    FACTORS,
    PRODUCT,
    SEEK
  } state_t;

  state_t      state;
  logic        load;
  logic        at_target;
  logic [3:0]  sequence_bits;
  logic        in_flight;
  logic [3:0]  form_stage;

  assign pop = (state == IDLE) & (queue_count != 3'd0);

  // Work in flight: a request, a DMRS beam or a point
  assign in_flight = push_load | push_point | (queue_count != 3'd0) | (state != IDLE)
                     | (beam_valid & beam_dmrs) | (|form_stage);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count + 3'(push_load) + 3'(push_point) - 3'(pop);
    end
  end

  // A START and its first tone can arrive together, the load goes first
  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE; k++) begin
      if (pop && k < QUEUE - 1) begin
        queue[k] <= queue[k + 1];
      end
      if (push_load && 3'(k) == queue_count - 3'(pop)) begin
        queue[k] <= load_request;
      end
      if (push_point && 3'(k) == queue_count - 3'(pop) + 3'(push_load)) begin
        queue[k] <= point_request;
      end
    end
  end

  // c_init = 2^17 ((14 n_s + l + 1)(2 N_ID + 1) mod 2^14) + 2 N_ID + n_SCID
  logic        active_copy;
  logic [8:0]  symbol_factor;
  logic [12:0] identity_factor;
  logic [30:0] c_init;

  // Sequence positions are multiples of four, kept without their two zero bits
  logic [12:2] base;
  logic [12:2] target;

  always_ff @(posedge clk) begin
    if (pop && queue[0].load) begin
      active_copy <= queue[0].copy;
      symbol_factor <= 9'(14 * queue[0].slot) + 9'(queue[0].symbol) + 9'd1;
    end
    if (state == FACTORS) begin
      identity_factor <= copy_n_id[active_copy][12:0];
    end
    if (state == PRODUCT) begin
      c_init <= {14'(symbol_factor * {identity_factor, 1'b1}), copy_n_id[active_copy], copy_n_scid[active_copy]};
      base <= 11'd3 * 11'(copy_first_rb[active_copy]);
    end
    if (pop && !queue[0].load) begin
      target <= base + {3'd0, queue[0].point};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      load <= 1'b0;
    end else begin
      load <= state == PRODUCT;
      case (state)
        IDLE: begin
          if (pop) begin
            state <= queue[0].load ? FACTORS : SEEK;
          end
        end
        FACTORS: begin
          state <= PRODUCT;
        end
        PRODUCT: begin
          state <= IDLE;
        end
        SEEK: begin
          if (at_target && !load) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  gold_sequence u_gold_sequence (
    .clk      (clk),
    .load     (load),
    .seek     (state == SEEK),
    .c_init   (c_init),
    .target   ({target, 2'b00}),
    .at_target(at_target),
    .bits     (sequence_bits)
  );

  // Sequence bits in request order; the head belongs to the held point
  logic [QUEUE-1:0][3:0] result_bits;
  logic [2:0]            result_count;
  logic                  found;
  logic                  release_held;

  assign found = (state == SEEK) & at_target & ~load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_count <= 3'd0;
    end else begin
      result_count <= result_count + 3'(found) - 3'(release_held);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE; k++) begin
      if (release_held && k < QUEUE - 1) begin
        result_bits[k] <= result_bits[k + 1];
      end
      if (found && 3'(k) == result_count - 3'(release_held)) begin
        result_bits[k] <= sequence_bits;
      end
    end
  end

  // One copy of the head per beam for the despread fanout. Synthesis merges
  // identical registers, so the copies carry keep.
  logic [3:0][3:0] beam_code;

  (* keep *)
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (release_held) begin
        beam_code[b] <= result_bits[1];
      end
      if (found && result_count == 3'(release_held)) begin
        beam_code[b] <= sequence_bits;
      end
    end
  end

  // Estimate slot owners, taken at the START of a DMRS symbol with tones
  logic [1:0]      take;
  logic [1:0][8:0] owner;
  logic            dmrs_beam;
  logic            owned;
  logic [7:0]      beam_point;
  logic [7:0]      beam_known;

  assign take[0] = event_start & event_dmrs & ~event_empty & ~event_bank;
  assign take[1] = event_start & event_dmrs & ~event_empty & event_bank;
  assign dmrs_beam = beam_valid & beam_dmrs;
  assign owned = dmrs_beam & (owner[beam_bank] == {beam_slot, beam_symbol}) & ~take[beam_bank];
  assign beam_point = beam_rank[9:2];
  assign beam_known = 8'((11'(beam_rank) + 11'd2) >> 2);

  // No tone has slot 31 or symbol 15, so the reset value owns nothing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= '1;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (take[e]) begin
          owner[e] <= {event_slot, event_symbol};
        end
      end
    end
  end

  // Every DMRS beam of a tone 4m is held, also one of an older symbol, because
  // each has its sequence bits in the queue. The next even DMRS beam releases it.
  logic         held_valid;
  logic         held_owned;
  logic         held_bank;
  logic [7:0]   held_point;
  logic [127:0] held_beams;
  logic         form;
  logic [3:0]   form_bits;

  assign release_held = held_valid & dmrs_beam & ~beam_tone[0];
  assign form = owned & (beam_tone[1:0] == 2'd2) & held_valid & held_owned & (held_bank == beam_bank)
                & (held_point == beam_point);
  assign form_bits = result_bits[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_owned <= 1'b0;
    end else if (dmrs_beam && beam_tone[1:0] == 2'd0) begin
      held_valid <= 1'b1;
      held_owned <= owned;
    end else begin
      if (release_held) begin
        held_valid <= 1'b0;
      end
      if (take[held_bank]) begin
        held_owned <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dmrs_beam && beam_tone[1:0] == 2'd0) begin
      held_bank <= beam_bank;
      held_point <= beam_point;
      held_beams <= beam_data;
    end
  end

  // Despread, first stage: y conj(g) of both tones for every beam. The
  // negations leave a +1 that the add cannot take, which rides along as a
  // pending carry and is added in a later stage.
  logic [3:0][18:0] held_i;
  logic [3:0][18:0] held_q;
  logic [3:0][18:0] next_i;
  logic [3:0][18:0] next_q;
  logic             held_carry_i;
  logic             held_carry_q;
  logic             next_carry_i;
  logic             next_carry_q;
  logic             form_bank;
  logic [7:0]       form_point;

  always_ff @(posedge clk) begin
    if (form) begin
      for (int b = 0; b < 4; b++) begin
        held_i[b] <= despread_i(held_beams[32 * b +: 32], beam_code[b][1:0]);
        held_q[b] <= despread_q(held_beams[32 * b +: 32], beam_code[b][1:0]);
        next_i[b] <= despread_i(beam_data[32 * b +: 32], beam_code[b][3:2]);
        next_q[b] <= despread_q(beam_data[32 * b +: 32], beam_code[b][3:2]);
      end
      held_carry_i <= form_bits[0] & form_bits[1];
      held_carry_q <= form_bits[0] & ~form_bits[1];
      next_carry_i <= form_bits[2] & form_bits[3];
      next_carry_q <= form_bits[2] & ~form_bits[3];
      form_bank <= beam_bank;
      form_point <= beam_point;
    end
  end

  // Second stage: z0 + z1 and z0 - z1, each still short of one pending carry
  logic [3:0][18:0] sum_i;
  logic [3:0][18:0] sum_q;
  logic [3:0][18:0] difference_i;
  logic [3:0][18:0] difference_q;
  logic             sum_carry_i;
  logic             sum_carry_q;
  logic             difference_carry_i;
  logic             difference_carry_q;
  logic             sum_bank;
  logic [7:0]       sum_point;

  always_ff @(posedge clk) begin
    if (form_stage[0]) begin
      for (int b = 0; b < 4; b++) begin
        sum_i[b] <= add_carry(held_i[b], next_i[b], held_carry_i);
        sum_q[b] <= add_carry(held_q[b], next_q[b], held_carry_q);
        difference_i[b] <= add_carry(held_i[b], ~next_i[b], ~next_carry_i);
        difference_q[b] <= add_carry(held_q[b], ~next_q[b], ~next_carry_q);
      end
      sum_carry_i <= next_carry_i;
      sum_carry_q <= next_carry_q;
      difference_carry_i <= held_carry_i;
      difference_carry_q <= held_carry_q;
      sum_bank <= form_bank;
      sum_point <= form_point;
    end
  end

  // Third stage: nar(., 2, 16) into the two layer words
  always_ff @(posedge clk) begin
    if (form_stage[1]) begin
      for (int b = 0; b < 4; b++) begin
        estimate_write_data[32 * b +: 16] <= narrow(sum_i[b], sum_carry_i);
        estimate_write_data[32 * b + 16 +: 16] <= narrow(sum_q[b], sum_carry_q);
        estimate_write_data[128 + 32 * b +: 16] <= narrow(difference_i[b], difference_carry_i);
        estimate_write_data[128 + 32 * b + 16 +: 16] <= narrow(difference_q[b], difference_carry_q);
      end
      estimate_write_bank <= sum_bank;
      estimate_write_point <= sum_point;
    end
  end

  // The point stays pending until the buffer has written both words. Its
  // slot and number stay in form_bank and form_point until the next point.
  logic pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      form_stage <= 4'b0000;
      estimate_write_valid <= 1'b0;
      pending <= 1'b0;
    end else begin
      form_stage <= {form_stage[2:0], form};
      estimate_write_valid <= form_stage[1];
      if (form) begin
        pending <= 1'b1;
      end else if ((form_stage == 4'b0000 && !estimate_write_busy) || take[form_bank]) begin
        pending <= 1'b0;
      end
    end
  end

  // Points below (t + 2) / 4 are final once tone t of the symbol has arrived
  logic [1:0][7:0] known;

  // The reset sits inside the enable so that synthesis can gate the clock
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (!rst_n || take[e] || (owned && beam_bank == 1'(e))) begin
        if (!rst_n || take[e]) begin
          known[e] <= 8'd0;
        end else begin
          known[e] <= beam_known;
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      estimate_final[e] = (pending && form_bank == 1'(e)) ? form_point : known[e];
    end
  end

  // A slot keeps the points of its previous DMRS symbol, because the last data
  // symbols that use it may still be read after the next DMRS symbol takes the
  // slot. The new symbol clears each of its own points that it passes without
  // forming it, and at its CLOSE those it has not reached, so the points past
  // its allocation stay as they were. The clear lands one cycle after the
  // progress, before any read that the progress allows.
  logic       close_dmrs;
  logic       clear_next;

  assign close_dmrs = event_close & event_dmrs & ~event_empty;
  assign clear_next = close_dmrs | owned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      estimate_clear <= 1'b0;
    end else begin
      estimate_clear <= clear_next;
    end
  end

  always_ff @(posedge clk) begin
    if (close_dmrs) begin
      estimate_clear_bank <= event_bank;
      estimate_clear_low <= known[event_bank];
      estimate_clear_high <= copy_points[event_copy];
    end else if (owned) begin
      estimate_clear_bank <= beam_bank;
      estimate_clear_low <= known[beam_bank];
      estimate_clear_high <= beam_known - 8'(form);
    end
  end

  assign busy = in_flight | load | estimate_write_valid | pending | event_start | beam_valid | estimate_clear;
  assign write_next = form_stage[1] | clear_next;

  // y conj(g) with g = (1 - 2 c0) + j (1 - 2 c1), one short where both terms are negated
  function automatic logic [18:0] despread_i(input logic [31:0] beam, input logic [1:0] code);
    logic [18:0] part_i;
    logic [18:0] part_q;
    part_i = 19'(signed'(beam[15:0]));
    part_q = 19'(signed'(beam[31:16]));
    despread_i = add_carry(part_i ^ {19{code[0]}}, part_q ^ {19{code[1]}}, code[0] | code[1]);
  endfunction

  function automatic logic [18:0] despread_q(input logic [31:0] beam, input logic [1:0] code);
    logic [18:0] part_i;
    logic [18:0] part_q;
    part_i = 19'(signed'(beam[15:0]));
    part_q = 19'(signed'(beam[31:16]));
    despread_q = add_carry(part_q ^ {19{code[0]}}, part_i ^ {19{~code[1]}}, code[0] | ~code[1]);
  endfunction

  // a + b + carry as one adder, the carry entering through an extra low bit
  function automatic logic [18:0] add_carry(input logic [18:0] a, input logic [18:0] b, input logic carry);
    logic [19:0] total;
    total = {a, carry} + {b, carry};
    add_carry = total[19:1];
  endfunction

  // nar(x + carry, 2, 16): add 2, or 1 below zero, shift and saturate. The
  // sign of x serves for that of x + carry, as they differ only where both
  // round to zero.
  function automatic logic [15:0] narrow(input logic [18:0] value, input logic carry);
    logic [1:0]         bias;
    logic signed [18:0] rounded;
    logic signed [16:0] shifted;
    bias = {1'b0, carry} + {1'b0, ~value[18]} + 2'd1;
    rounded = signed'(value + 19'(bias));
    shifted = 17'(rounded >>> 2);
    if (shifted > 17'sd32767) begin
      narrow = 16'h7fff;
    end else if (shifted < -17'sd32768) begin
      narrow = 16'h8000;
    end else begin
      narrow = shifted[15:0];
    end
  endfunction

endmodule
