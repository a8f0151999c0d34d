// Measurement: slicing, per-RB and per-symbol sums, accumulator updates.
// Each tone is sliced in two cycles, and then one two-stage multiplier per
// layer forms its eight products in eight consecutive cycles, which are
// summed into the RB and symbol registers, the low half of each sum in the
// product's cycle and the high half with its carry one cycle later. After an
// RB's last tone its sums go to the accumulator store, and after a symbol's
// last tone its phase sums go to the phase tracker. Tones must come at least
// ten cycles apart. The readout runs on the output stage's clock.
module measurement (
  input  logic               clk,
  input  logic               readout_clk,
  input  logic               rst_n,
  input  logic               rst_n_raw,

  // Equalized tones and the symbol's modulation
  input  logic [1:0]         modulation,
  input  logic               eq_valid,
  input  logic [31:0]        eq_layer0,
  input  logic [31:0]        eq_layer1,
  input  logic [9:0]         eq_tone,
  input  logic               eq_last_rb,
  input  logic               eq_last_symbol,

  // Phase tracker
  output logic               phase_sums_valid,
  output logic signed [39:0] sum_pi0,
  output logic signed [39:0] sum_dd0,
  output logic signed [39:0] sum_pi1,
  output logic signed [39:0] sum_dd1,

  // Accumulator store
  output logic               update_valid,
  output logic [5:0]         update_rb,
  output logic               update_first,
  output logic [239:0]       update_word,
  output logic               read_valid,
  output logic [5:0]         read_rb,
  input  logic               read_grant,
  input  logic               read_data_valid,
  input  logic [255:0]       read_data,

  // Slot end and configuration copies
  input  logic               slot_done,
  input  logic [4:0]         slot_done_slot,
  input  logic [63:0]        slot_done_alloc,

  // Report stream
  output logic               report_valid,
  input  logic               report_ready,
  output logic [63:0]        report_data,
  output logic               report_last,
  output logic               report_dropped,

  // Clock requests
  output logic               busy,
  output logic               readout_busy,
  output logic               phase_sums_next,
  output logic               readout_status_next
);

  // Tone pipeline, stage[k] is cycle k+1 after eq_valid. It holds while
  // empty, and each reset below sits inside its enable, so that synthesis
  // can gate the clock of an idle unit.
  logic [12:0] stage;
  logic        tone_active;

  assign tone_active = eq_valid | (|stage);

  always_ff @(posedge clk) begin
    if (!rst_n || tone_active) begin
      if (!rst_n) begin
        stage <= '0;
      end else begin
        stage <= {stage[11:0], eq_valid};
      end
    end
  end

  // Tone tags
  logic       rb_start;
  logic       symbol_start;
  logic [5:0] tone_rb;
  logic       tone_first_rb;
  logic       tone_first_symbol;
  logic       tone_last_rb;
  logic       tone_last_symbol;

  always_ff @(posedge clk) begin
    if (!rst_n || eq_valid) begin
      if (!rst_n) begin
        rb_start <= 1'b1;
        symbol_start <= 1'b1;
      end else begin
        rb_start <= eq_last_rb | eq_last_symbol;
        symbol_start <= eq_last_symbol;
      end
    end
  end

  // RB is tone / 12, as (tone / 4) * 171 / 512 for tones below 768
  logic [15:0] rb_product;

  assign rb_product = 16'(eq_tone[9:2]) * 16'd171;

  always_ff @(posedge clk) begin
    if (eq_valid) begin
      tone_rb <= rb_product[14:9];
      tone_first_rb <= rb_start;
      tone_first_symbol <= symbol_start;
      tone_last_rb <= eq_last_rb;
      tone_last_symbol <= eq_last_symbol;
    end
  end

  // Tags of the tone in the multiply and sum stages
  logic       mac_load;
  logic [5:0] mac_rb;
  logic       mac_first_rb;
  logic       mac_first_symbol;
  logic       mac_last_rb;
  logic       mac_last_symbol;

  assign mac_load = stage[3];

  always_ff @(posedge clk) begin
    if (mac_load) begin
      mac_rb <= tone_rb;
      mac_first_rb <= tone_first_rb;
      mac_first_symbol <= tone_first_symbol;
      mac_last_rb <= tone_last_rb;
      mac_last_symbol <= tone_last_symbol;
    end
  end

  // Slicers, layer l part p at index 2 l + p
  logic signed [15:0] part_value [4];
  logic signed [13:0] decision [4];
  logic signed [15:0] error [4];

  assign part_value[0] = eq_layer0[15:0];
  assign part_value[1] = eq_layer0[31:16];
  assign part_value[2] = eq_layer1[15:0];
  assign part_value[3] = eq_layer1[31:16];

  for (genvar part = 0; part < 4; part++) begin : gen_slicer
    slicer u_slicer (
      .clk          (clk),
      .load_level   (eq_valid),
      .load_decision(stage[0]),
      .modulation   (modulation),
      .value        (part_value[part]),
      .decision     (decision[part]),
      .error        (error[part])
    );
  end

  // Products per layer, one per cycle:
  // eI eI, eQ eQ, dI dI, dQ dQ, eI dI, eQ dQ, eQ dI, eI (-dQ)
  logic [7:0] issue;
  logic [7:0] accumulate;
  logic       operand_load;
  logic       partial_load;
  logic       product_load;

  assign issue = stage[8:1];
  assign accumulate = stage[11:4];
  assign operand_load = |issue;
  assign partial_load = |stage[9:2];
  assign product_load = |stage[10:3];

  logic signed [39:0] sum_pi [2];
  logic signed [39:0] sum_dd [2];
  logic        [39:0] rb_error [2];
  logic        [39:0] rb_signal [2];
  logic signed [39:0] rb_cross [2];

  // Sum controls, sums in the order error, signal, cross, dd, pi
  logic [4:0] load_low;
  logic [4:0] add_low;
  logic [4:0] load_high;
  logic [4:0] add_high;

  assign load_low = {accumulate[6] & mac_first_symbol, accumulate[2] & mac_first_symbol,
                     accumulate[4] & mac_first_rb, accumulate[2] & mac_first_rb, accumulate[0] & mac_first_rb};
  assign add_low = {(accumulate[6] & ~mac_first_symbol) | accumulate[7],
                    (accumulate[2] & ~mac_first_symbol) | accumulate[3],
                    (accumulate[4] & ~mac_first_rb) | accumulate[5],
                    (accumulate[2] & ~mac_first_rb) | accumulate[3],
                    (accumulate[0] & ~mac_first_rb) | accumulate[1]};

  // The controls of the high halves are already zero once the pipeline is
  // empty, so they share its enable
  always_ff @(posedge clk) begin
    if (!rst_n || tone_active) begin
      if (!rst_n) begin
        load_high <= '0;
        add_high <= '0;
      end else begin
        load_high <= load_low;
        add_high <= add_low;
      end
    end
  end

  for (genvar layer = 0; layer < 2; layer++) begin : gen_layer

    logic signed [15:0] error_i;
    logic signed [15:0] error_q;
    logic signed [15:0] decision_i;
    logic signed [15:0] decision_q;

    assign error_i = error[2*layer];
    assign error_q = error[2*layer+1];
    assign decision_i = 16'(decision[2*layer]);
    assign decision_q = 16'(decision[2*layer+1]);

    // The last product is eI (-dQ), so that sum_pi only adds
    logic signed [15:0] negative_decision_q;

    assign negative_decision_q = -decision_q;

    // Operand registers. Operand a drives all four partial products, so a
    // second register holds it inverted for the upper two, which keeps
    // synthesis from merging the copies.
    logic signed [15:0] operand_a_next;
    logic signed [15:0] operand_a;
    logic signed [15:0] operand_a_inverted;
    logic signed [15:0] operand_b;

    assign operand_a_next = ({16{issue[0] | issue[4] | issue[7]}} & error_i)
                          | ({16{issue[1] | issue[5] | issue[6]}} & error_q)
                          | ({16{issue[2]}} & decision_i)
                          | ({16{issue[3]}} & decision_q);

    always_ff @(posedge clk) begin
      if (operand_load) begin
        operand_a <= operand_a_next;
        operand_a_inverted <= ~operand_a_next;
        operand_b <= ({16{issue[0]}} & error_i)
                   | ({16{issue[1]}} & error_q)
                   | ({16{issue[2] | issue[4] | issue[6]}} & decision_i)
                   | ({16{issue[3] | issue[5]}} & decision_q)
                   | ({16{issue[7]}} & negative_decision_q);
      end
    end

    // Multiplier, partial products by nibble of operand b
    logic signed [19:0] partial_high;
    logic signed [20:0] partial_low [3];
    logic signed [15:0] operand_a_upper;
    logic        [21:0] product_sum;
    logic        [19:0] product_low;
    logic        [1:0]  product_carry;
    logic               upper_0;
    logic signed [4:0]  upper_1;
    logic signed [8:0]  upper_2;
    logic signed [11:0] upper_3;

    assign operand_a_upper = ~operand_a_inverted;

    always_ff @(posedge clk) begin
      if (partial_load) begin
        partial_high <= operand_a_upper * signed'(operand_b[15:12]);
        partial_low[2] <= operand_a_upper * signed'({1'b0, operand_b[11:8]});
        partial_low[1] <= operand_a * signed'({1'b0, operand_b[7:4]});
        partial_low[0] <= operand_a * signed'({1'b0, operand_b[3:0]});
      end
    end

    // The product's low 20 bits and their carry come first, and the high
    // half adds the partials' upper bits with that carry a cycle later.
    assign product_sum = {2'b00, partial_low[0][19:0]} + {2'b00, partial_low[1][15:0], 4'd0}
                       + {2'b00, partial_low[2][11:0], 8'd0} + {2'b00, partial_high[7:0], 12'd0};

    always_ff @(posedge clk) begin
      if (product_load) begin
        product_low <= product_sum[19:0];
        product_carry <= product_sum[21:20];
        upper_0 <= partial_low[0][20];
        upper_1 <= partial_low[1][20:16];
        upper_2 <= partial_low[2][20:12];
        upper_3 <= partial_high[19:8];
      end
    end

    // Sums over the RB and over the symbol, in halves of 20 bits
    logic [19:0] term_low;
    logic [19:0] term_high;
    logic [19:0] low [5];
    logic [19:0] high [5];
    logic [4:0]  carry;

    assign term_low = product_low;

    always_ff @(posedge clk) begin
      if (|accumulate) begin
        term_high <= 20'(upper_3) + 20'(upper_2) + 20'(upper_1) + {20{upper_0}} + 20'(product_carry);
      end
    end

    for (genvar index = 0; index < 5; index++) begin : gen_sum
      logic [20:0] low_sum;

      assign low_sum = {1'b0, low[index]} + {1'b0, term_low};

      always_ff @(posedge clk) begin
        if (load_low[index]) begin
          low[index] <= term_low;
        end else if (add_low[index]) begin
          low[index] <= low_sum[19:0];
        end
      end

      always_ff @(posedge clk) begin
        if (add_low[index]) begin
          carry[index] <= low_sum[20];
        end
      end

      always_ff @(posedge clk) begin
        if (load_high[index]) begin
          high[index] <= term_high;
        end else if (add_high[index]) begin
          high[index] <= high[index] + term_high + 20'(carry[index]);
        end
      end
    end

    assign rb_error[layer] = {high[0], low[0]};
    assign rb_signal[layer] = {high[1], low[1]};
    assign rb_cross[layer] = {high[2], low[2]};
    assign sum_dd[layer] = {high[3], low[3]};
    assign sum_pi[layer] = {high[4], low[4]};

  end

  assign sum_pi0 = sum_pi[0];
  assign sum_dd0 = sum_dd[0];
  assign sum_pi1 = sum_pi[1];
  assign sum_dd1 = sum_dd[1];

  assign update_word = {rb_cross[1], rb_signal[1], rb_error[1], rb_cross[0], rb_signal[0], rb_error[0]};

  // Updated mask, stale from slot_done until the next slot's first update
  logic        sums_done;
  logic [63:0] updated_mask;
  logic        mask_stale;

  assign sums_done = accumulate[7];
  assign phase_sums_next = stage[12] & mac_last_symbol;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      phase_sums_valid <= 1'b0;
      mask_stale <= 1'b1;
    end else begin
      update_valid <= sums_done & mac_last_rb;
      phase_sums_valid <= phase_sums_next;
      if (sums_done && mac_last_rb) begin
        mask_stale <= 1'b0;
      end else if (slot_done) begin
        mask_stale <= 1'b1;
      end
    end
  end

  // The whole mask loads at each update, so that it needs one clock gate
  always_ff @(posedge clk) begin
    if (!rst_n || (sums_done && mac_last_rb)) begin
      if (!rst_n) begin
        updated_mask <= '0;
      end else begin
        updated_mask <= (mask_stale ? 64'd0 : updated_mask) | (64'd1 << mac_rb);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sums_done && mac_last_rb) begin
      update_rb <= mac_rb;
      update_first <= mask_stale | ~updated_mask[mac_rb];
    end
  end

  // Readout
  logic readout_fetching;

  report_readout u_report_readout (
    .clk            (readout_clk),
    .rst_n          (rst_n),
    .rst_n_raw      (rst_n_raw),
    .slot_done      (slot_done),
    .slot_done_slot (slot_done_slot),
    .slot_done_alloc(slot_done_alloc),
    .report_needed  (~mask_stale),
    .updated_mask   (updated_mask),
    .update_now     (sums_done & mac_last_rb),
    .update_rb      (mac_rb),
    .read_valid     (read_valid),
    .read_rb        (read_rb),
    .read_grant     (read_grant),
    .read_data_valid(read_data_valid),
    .read_data      (read_data),
    .report_valid   (report_valid),
    .report_ready   (report_ready),
    .report_data    (report_data),
    .report_last    (report_last),
    .report_dropped (report_dropped),
    .busy           (readout_busy),
    .fetching       (readout_fetching),
    .status_next    (readout_status_next)
  );

  assign busy = tone_active | update_valid | phase_sums_valid | readout_fetching;

endmodule
