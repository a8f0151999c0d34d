// Eight receive streams into four beams
//
// We read the four beam words of the tone's RB in the four cycles after
// accept_valid and keep them in one register per beam. Two complex
// multiply-accumulates per cycle then run beam by beam, two streams per cycle,
// so each beam takes four cycles and the tone sixteen. The samples enter the
// multipliers Booth coded, and the upper and lower halves of the products are
// accumulated apart and joined once per beam before the rounding. All four
// beams leave together COMBINER_LATENCY cycles after accept_valid.
module combiner (
  input  logic                 clk,
  input  logic                 rst_n,

  // Accepted tones
  input  logic                 accept_valid,
  input  logic [191:0]         accept_data,
  input  logic [9:0]           accept_tone,
  input  logic [3:0]           accept_symbol,
  input  logic [4:0]           accept_slot,
  input  logic                 accept_copy,
  input  logic                 accept_dmrs,
  input  logic                 accept_bank,
  input  logic [9:0]           accept_rank,

  // Weight reads
  output logic                 weight_read_valid,
  output logic [7:0]           weight_read_address,
  input  logic [191:0]         weight_read_data,

  // Beams
  output logic                 beam_valid,
  output logic [127:0]         beam_data,
  output logic [9:0]           beam_tone,
  output logic [3:0]           beam_symbol,
  output logic [4:0]           beam_slot,
  output logic                 beam_copy,
  output logic                 beam_dmrs,
  output logic                 beam_bank,
  output logic [9:0]           beam_rank,

  // Clock requests
  output logic                 busy,
  output logic                 weight_reading,
  output logic                 beam_next
);

  // Schedule control
  logic       read_active;
  logic [1:0] read_beam;
  logic [1:0] load_valid;
  logic [1:0] load_beam_delay;
  logic [1:0] load_beam;
  logic [2:0] accept_delay;
  logic       op_active;
  logic [3:0] op_step;
  logic [4:0] stage_valid;
  logic [1:0] stage_first;
  logic [4:0] stage_last;
  logic [4:0][1:0] stage_beam;
  logic       in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_beam <= 2'd0;
      load_valid <= 2'b00;
      accept_delay <= 3'b000;
      op_active <= 1'b0;
      op_step <= 4'd0;
      stage_valid <= 5'b00000;
      beam_valid <= 1'b0;
    end else begin
      if (accept_valid) begin
        read_active <= 1'b1;
      end else if (read_beam == 2'd3) begin
        read_active <= 1'b0;
      end
      if (read_active) begin
        read_beam <= read_beam + 2'd1;
      end

      load_valid <= {load_valid[0], read_active};
      accept_delay <= {accept_delay[1:0], accept_valid};

      if (accept_delay[2]) begin
        op_active <= 1'b1;
      end else if (op_step == 4'd15) begin
        op_active <= 1'b0;
      end
      if (op_active) begin
        op_step <= op_step + 4'd1;
      end

      stage_valid <= {stage_valid[3:0], op_active};
      beam_valid <= beam_next;
    end
  end

  // Beam index and flags travel with each multiply-accumulate
  always_ff @(posedge clk) begin
    load_beam_delay <= read_beam;
    load_beam <= load_beam_delay;
    stage_first <= {stage_first[0], op_step[1:0] == 2'd0};
    stage_last <= {stage_last[3:0], op_step[1:0] == 2'd3};
    stage_beam <= {stage_beam[3:0], op_step[3:2]};
  end

  // Tone in flight, from accept_valid until the beams have left
  assign in_flight = accept_valid | read_active | (|load_valid) | (|accept_delay) | op_active | (|stage_valid);
  assign beam_next = stage_valid[4] & stage_last[4] & (stage_beam[4] == 2'd3);
  assign busy = in_flight | beam_valid;
  assign weight_reading = accept_valid | read_active;

  // Weight word addresses of the tone's RB
  logic [5:0] read_rb;

  always_ff @(posedge clk) begin
    if (accept_valid) begin
      read_rb <= rb_of_tone(accept_tone);
    end
  end

  assign weight_read_valid = read_active;
  assign weight_read_address = {read_rb, read_beam};

  // Beam words and samples
  logic [3:0][191:0] weight_word;
  logic [191:0]      samples;

  always_ff @(posedge clk) begin
    if (load_valid[1]) begin
      weight_word[load_beam] <= weight_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_delay[2]) begin
      samples <= accept_data;
    end
  end

  // Tags, taken before the next tone can replace them
  always_ff @(posedge clk) begin
    if (op_active && op_step == 4'd11) begin
      beam_tone <= accept_tone;
      beam_symbol <= accept_symbol;
      beam_slot <= accept_slot;
      beam_copy <= accept_copy;
      beam_dmrs <= accept_dmrs;
      beam_bank <= accept_bank;
      beam_rank <= accept_rank;
    end
  end

  // Operand registers, streams 2j and 2j+1 of the current beam, samples as
  // six Booth digits per part
  logic [1:0][23:0]          weight_operand;
  logic [1:0][1:0][5:0][2:0] sample_digits;

  always_ff @(posedge clk) begin
    if (op_active) begin
      for (int k = 0; k < 2; k++) begin
        weight_operand[k] <= weight_word[op_step[3:2]][24 * (2 * op_step[1:0] + k) +: 24];
        for (int part = 0; part < 2; part++) begin
          sample_digits[k][part] <= booth_digits(samples[24 * (2 * op_step[1:0] + k) + 12 * part +: 12]);
        end
      end
    end
  end

  // Multiply, first stage: each real product as two 12x6 halves, three
  // digits each. The halves differ from the plain split of the sample by 64 w
  // when bit 5 is set, which cancels in the joined product.
  logic [1:0][3:0][17:0] product_high;
  logic [1:0][3:0][17:0] product_low;

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      for (int k = 0; k < 2; k++) begin
        for (int p = 0; p < 4; p++) begin
          product_high[k][p] <= booth_half(weight_operand[k][12 * p[1] +: 12], sample_digits[k][p[0]][5:3]);
          product_low[k][p] <= booth_half(weight_operand[k][12 * p[1] +: 12], sample_digits[k][p[0]][2:0]);
        end
      end
    end
  end

  // Multiply, second stage: complex products, halves apart
  logic [1:0][18:0] high_i;
  logic [1:0][18:0] high_q;
  logic [1:0][18:0] low_i;
  logic [1:0][18:0] low_q;

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      for (int k = 0; k < 2; k++) begin
        high_i[k] <= 19'(signed'(product_high[k][0])) - 19'(signed'(product_high[k][3]));
        high_q[k] <= 19'(signed'(product_high[k][1])) + 19'(signed'(product_high[k][2]));
        low_i[k] <= 19'(signed'(product_low[k][0])) - 19'(signed'(product_low[k][3]));
        low_q[k] <= 19'(signed'(product_low[k][1])) + 19'(signed'(product_low[k][2]));
      end
    end
  end

  // Accumulate both halves over the beam's four cycles. The first-cycle flag
  // picks the sum after the adders, so its buffer tree runs beside them.
  logic accumulate_first;

  always_ff @(posedge clk) begin
    accumulate_first <= stage_first[1];
  end

  logic signed [21:0] accumulator_high_i;
  logic signed [21:0] accumulator_high_q;
  logic signed [21:0] accumulator_low_i;
  logic signed [21:0] accumulator_low_q;

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      accumulator_high_i <= accumulate(accumulator_high_i, accumulate_first, high_i);
      accumulator_high_q <= accumulate(accumulator_high_q, accumulate_first, high_q);
      accumulator_low_i <= accumulate(accumulator_low_i, accumulate_first, low_i);
      accumulator_low_q <= accumulate(accumulator_low_q, accumulate_first, low_q);
    end
  end

  // Join the halves of the finished beam
  logic signed [27:0] total_i;
  logic signed [27:0] total_q;

  always_ff @(posedge clk) begin
    if (stage_valid[3] && stage_last[3]) begin
      total_i <= (28'(accumulator_high_i) <<< 6) + 28'(accumulator_low_i);
      total_q <= (28'(accumulator_high_q) <<< 6) + 28'(accumulator_low_q);
    end
  end

  // Round and saturate
  // Each beam is written under a constant index, because the synthesis front
  // end read a variable part-select on the left as a write of beam 0 alone.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (stage_valid[4] && stage_last[4] && stage_beam[4] == 2'(b)) begin
        beam_data[32 * b +: 16] <= narrow(total_i);
        beam_data[32 * b + 16 +: 16] <= narrow(total_q);
      end
    end
  end

  // Tone index over 12 as a multiply and shift, exact below 1024
  function automatic logic [5:0] rb_of_tone(input logic [9:0] tone);
    rb_of_tone = 6'((19'(tone) * 19'd683) >> 13);
  endfunction

  // Products p of a complex pair: 0 is I*I, 1 is I*Q, 2 is Q*I, 3 is Q*Q

  // Radix-4 Booth digits of a 12-bit sample, each as negate, one and two,
  // with one and two never set together
  function automatic logic [5:0][2:0] booth_digits(input logic [11:0] sample);
    logic [12:0] bits;
    bits = {sample, 1'b0};
    for (int j = 0; j < 6; j++) begin
      booth_digits[j][2] = bits[2 * j + 2] & ~(bits[2 * j + 1] & bits[2 * j]);
      booth_digits[j][1] = bits[2 * j + 1] ^ bits[2 * j];
      booth_digits[j][0] = (bits[2 * j + 2] & ~bits[2 * j + 1] & ~bits[2 * j])
                         | (~bits[2 * j + 2] & bits[2 * j + 1] & bits[2 * j]);
    end
  endfunction

  // Weight times three digits. A negated row is inverted and gets its +1 as
  // a separate term, so that all rows go into one multi-operand add.
  function automatic logic [17:0] booth_half(input logic [11:0] weight, input logic [2:0][2:0] digit);
    logic [2:0][17:0] row;
    logic [17:0]      correction;
    correction = 18'd0;
    for (int j = 0; j < 3; j++) begin
      row[j] = ({18{digit[j][1]}} & 18'(signed'(weight))) | ({18{digit[j][0]}} & 18'(signed'({weight, 1'b0})));
      row[j] = (row[j] ^ {18{digit[j][2]}}) << (2 * j);
      correction[2 * j] = digit[j][2];
    end
    booth_half = row[0] + row[1] + row[2] + correction;
  endfunction

  // Accumulator start or sum with the two streams of the cycle
  function automatic logic signed [21:0] accumulate(input logic signed [21:0] accumulator, input logic first,
                                                    input logic [1:0][18:0] stream);
    logic signed [21:0] start;
    logic signed [21:0] sum;
    start = 22'(signed'(stream[0])) + 22'(signed'(stream[1]));
    sum = accumulator + 22'(signed'(stream[0])) + 22'(signed'(stream[1]));
    accumulate = first ? start : sum;
  endfunction

  // nar(x, 11, 16): add 2^10, or 2^10 - 1 below zero, then shift
  function automatic logic [15:0] narrow(input logic signed [27:0] value);
    logic signed [27:0] rounded;
    logic signed [16:0] shifted;
    rounded = value + (value[27] ? 28'sd1023 : 28'sd1024);
    shifted = 17'(rounded >>> 11);
    if (shifted > 17'sd32767) begin
      narrow = 16'h7fff;
    end else if (shifted < -17'sd32768) begin
      narrow = 16'h8000;
    end else begin
      narrow = shifted[15:0];
    end
  endfunction

endmodule
