// Measurement: slicing, per-RB and per-symbol sums, accumulator updates.
// Each tone is sliced in two cycles, and then one two-stage multiplier per
// layer forms its eight products in eight consecutive cycles, which are
// summed into the RB and symbol registers. After an RB's last tone its sums
// go to the accumulator store, and after a symbol's last tone its phase sums
// go to the phase tracker. Tones must come at least eight cycles apart.
module measurement (
  input  logic               clk,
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
  input  logic               slot_done_copy,
  input  logic [63:0]        slot_done_alloc,
  input  logic               readout_cut,
  output logic [1:0]         copy_release,

  // Report stream
  output logic               report_valid,
  input  logic               report_ready,
  output logic [63:0]        report_data,
  output logic               report_last,
  output logic               report_dropped
);

  // Tone pipeline, stage[k] is cycle k+1 after eq_valid
  logic [11:0] stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[10:0], eq_valid};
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
    if (!rst_n) begin
      rb_start <= 1'b1;
      symbol_start <= 1'b1;
    end else if (eq_valid) begin
      rb_start <= eq_last_rb | eq_last_symbol;
      symbol_start <= eq_last_symbol;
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
  // eI eI, eQ eQ, dI dI, dQ dQ, eI dI, eQ dQ, eQ dI, eI dQ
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

  for (genvar layer = 0; layer < 2; layer++) begin : gen_layer

    logic signed [15:0] error_i;
    logic signed [15:0] error_q;
    logic signed [15:0] decision_i;
    logic signed [15:0] decision_q;

    assign error_i = error[2*layer];
    assign error_q = error[2*layer+1];
    assign decision_i = 16'(decision[2*layer]);
    assign decision_q = 16'(decision[2*layer+1]);

    // Operand registers
    logic signed [15:0] operand_a;
    logic signed [15:0] operand_b;

    always_ff @(posedge clk) begin
      if (operand_load) begin
        operand_a <= ({16{issue[0] | issue[4] | issue[7]}} & error_i)
                   | ({16{issue[1] | issue[5] | issue[6]}} & error_q)
                   | ({16{issue[2]}} & decision_i)
                   | ({16{issue[3]}} & decision_q);
        operand_b <= ({16{issue[0]}} & error_i)
                   | ({16{issue[1]}} & error_q)
                   | ({16{issue[2] | issue[4] | issue[6]}} & decision_i)
                   | ({16{issue[3] | issue[5] | issue[7]}} & decision_q);
      end
    end

    // Multiplier, partial products by byte of operand b
    logic signed [23:0] partial_high;
    logic signed [24:0] partial_low;
    logic signed [31:0] product;

    always_ff @(posedge clk) begin
      if (partial_load) begin
        partial_high <= operand_a * signed'(operand_b[15:8]);
        partial_low <= operand_a * signed'({1'b0, operand_b[7:0]});
      end
    end

    always_ff @(posedge clk) begin
      if (product_load) begin
        product <= (32'(partial_high) <<< 8) + 32'(partial_low);
      end
    end

    // Sums over the RB and over the symbol
    logic signed [39:0] term;

    assign term = 40'(product);

    always_ff @(posedge clk) begin
      if (accumulate[0] && mac_first_rb) begin
        rb_error[layer] <= term;
      end else if (accumulate[0] || accumulate[1]) begin
        rb_error[layer] <= rb_error[layer] + term;
      end
    end

    always_ff @(posedge clk) begin
      if (accumulate[2] && mac_first_rb) begin
        rb_signal[layer] <= term;
      end else if (accumulate[2] || accumulate[3]) begin
        rb_signal[layer] <= rb_signal[layer] + term;
      end
    end

    always_ff @(posedge clk) begin
      if (accumulate[4] && mac_first_rb) begin
        rb_cross[layer] <= term;
      end else if (accumulate[4] || accumulate[5]) begin
        rb_cross[layer] <= rb_cross[layer] + term;
      end
    end

    always_ff @(posedge clk) begin
      if (accumulate[2] && mac_first_symbol) begin
        sum_dd[layer] <= term;
      end else if (accumulate[2] || accumulate[3]) begin
        sum_dd[layer] <= sum_dd[layer] + term;
      end
    end

    always_ff @(posedge clk) begin
      if (accumulate[6] && mac_first_symbol) begin
        sum_pi[layer] <= term;
      end else if (accumulate[6]) begin
        sum_pi[layer] <= sum_pi[layer] + term;
      end else if (accumulate[7]) begin
        sum_pi[layer] <= sum_pi[layer] - term;
      end
    end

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
  logic        new_slot_update;

  assign sums_done = accumulate[7];
  assign new_slot_update = sums_done & mac_last_rb & mask_stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      phase_sums_valid <= 1'b0;
      mask_stale <= 1'b1;
      updated_mask <= '0;
    end else begin
      update_valid <= sums_done & mac_last_rb;
      phase_sums_valid <= sums_done & mac_last_symbol;
      if (sums_done && mac_last_rb) begin
        mask_stale <= 1'b0;
        if (mask_stale) begin
          updated_mask <= 64'd1 << mac_rb;
        end else begin
          updated_mask[mac_rb] <= 1'b1;
        end
      end else if (slot_done) begin
        mask_stale <= 1'b1;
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
  report_readout u_report_readout (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_n_raw      (rst_n_raw),
    .slot_done      (slot_done),
    .slot_done_slot (slot_done_slot),
    .slot_done_copy (slot_done_copy),
    .slot_done_alloc(slot_done_alloc),
    .report_needed  (~mask_stale),
    .updated_mask   (updated_mask),
    .cut            (readout_cut | new_slot_update),
    .read_valid     (read_valid),
    .read_rb        (read_rb),
    .read_grant     (read_grant),
    .read_data_valid(read_data_valid),
    .read_data      (read_data),
    .copy_release   (copy_release),
    .report_valid   (report_valid),
    .report_ready   (report_ready),
    .report_data    (report_data),
    .report_last    (report_last),
    .report_dropped (report_dropped)
  );

endmodule
