// Common phase tracker of both layers.
// An update divides each layer's sum_pi by its sum_dd with a non-restoring divider,
// one quotient bit per cycle, scales the step by the gain and adds it to theta.
// A CORDIC, one iteration per cycle, then turns theta into cs and sn. Both
// layers run side by side under one step counter, about 42 cycles in all.
module phase_tracker (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               phase_reset,
  input  logic               phase_sums_valid,
  input  logic signed [39:0] sum_pi0,
  input  logic signed [39:0] sum_dd0,
  input  logic signed [39:0] sum_pi1,
  input  logic signed [39:0] sum_dd1,
  input  logic        [15:0] phase_gain,
  output logic signed [15:0] cos0,
  output logic signed [15:0] sin0,
  output logic signed [15:0] cos1,
  output logic signed [15:0] sin1,
  output logic               phase_updated
);

  // Steps after the start edge
  localparam logic [5:0] StepCompare = 6'd9;
  localparam logic [5:0] StepDivideFirst = 6'd10;
  localparam logic [5:0] StepDivideLast = 6'd26;
  localparam logic [5:0] StepClamp = 6'd27;
  localparam logic [5:0] StepPartials = 6'd28;
  localparam logic [5:0] StepProduct = 6'd29;
  localparam logic [5:0] StepRound = 6'd30;
  localparam logic [5:0] StepTheta = 6'd31;
  localparam logic [5:0] StepCordicFirst = 6'd32;
  localparam logic [5:0] StepCordicLast = 6'd47;
  localparam logic [5:0] StepFold = 6'd48;

  // CORDIC values at theta = 0, the result of the loop for z = 0
  localparam logic signed [15:0] ZeroCos = 16'sd32766;
  localparam logic signed [15:0] ZeroSin = -16'sd1;

  // Iteration 0 always rotates forward from x = 19898, y = 0
  localparam logic signed [16:0] FirstRotation = 17'sd19898;
  localparam logic signed [19:0] FirstAngle = 20'sd131072;

  function automatic logic signed [19:0] arctangent(input logic [3:0] i);
    case (i)
      4'd1:    return 20'sd77376;
      4'd2:    return 20'sd40884;
      4'd3:    return 20'sd20753;
      4'd4:    return 20'sd10417;
      4'd5:    return 20'sd5213;
      4'd6:    return 20'sd2607;
      4'd7:    return 20'sd1304;
      4'd8:    return 20'sd652;
      4'd9:    return 20'sd326;
      4'd10:   return 20'sd163;
      4'd11:   return 20'sd81;
      4'd12:   return 20'sd41;
      4'd13:   return 20'sd20;
      4'd14:   return 20'sd10;
      4'd15:   return 20'sd5;
      default: return 20'sd131072;
    endcase
  endfunction

  // rnd(value, i) for i from 1 to 15, as a shift and a carry
  function automatic logic signed [16:0] round_shift(input logic signed [16:0] value, input logic [3:0] i);
    logic signed [16:0] shifted;
    logic        [16:0] below;
    logic               half;
    logic               rest;
    logic               round_up;
    shifted = value >>> i;
    below = (17'd1 << (i - 4'd1)) - 17'd1;
    half = value[5'(i) - 5'd1];
    rest = |(value & below);
    round_up = half & (~value[16] | rest);
    return shifted + signed'({16'd0, round_up});
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sd32767;
    end
    if (value < -17'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // Step control
  logic       busy;
  logic [5:0] step;
  logic       start;

  assign start = phase_sums_valid & ~busy & ~phase_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      phase_updated <= 1'b0;
    end else begin
      phase_updated <= busy & ~phase_reset & (step == StepFold);
      if (phase_reset) begin
        busy <= 1'b0;
      end else if (start) begin
        busy <= 1'b1;
        step <= StepCompare;
      end else if (busy) begin
        if (step == StepFold) begin
          busy <= 1'b0;
        end
        step <= step + 6'd1;
      end
    end
  end

  logic enable_compare;
  logic enable_divide;
  logic enable_clamp;
  logic enable_partials;
  logic enable_product;
  logic enable_round;
  logic enable_theta;
  logic enable_cordic_first;
  logic enable_cordic;
  logic enable_fold;

  assign enable_compare = busy & (step == StepCompare);
  assign enable_divide = busy & (step >= StepDivideFirst) & (step <= StepDivideLast);
  assign enable_clamp = busy & (step == StepClamp);
  assign enable_partials = busy & (step == StepPartials);
  assign enable_product = busy & (step == StepProduct);
  assign enable_round = busy & (step == StepRound);
  assign enable_theta = busy & (step == StepTheta);
  assign enable_cordic_first = busy & (step == StepCordicFirst);
  assign enable_cordic = busy & (step > StepCordicFirst) & (step <= StepCordicLast);
  assign enable_fold = busy & (step == StepFold);

  logic signed [39:0] sum_pi [2];
  logic signed [39:0] sum_dd [2];
  logic signed [15:0] cosine [2];
  logic signed [15:0] sine [2];

  assign sum_pi[0] = sum_pi0;
  assign sum_pi[1] = sum_pi1;
  assign sum_dd[0] = sum_dd0;
  assign sum_dd[1] = sum_dd1;
  assign cos0 = cosine[0];
  assign sin0 = sine[0];
  assign cos1 = cosine[1];
  assign sin1 = sine[1];

  logic [15:0] gain;

  always_ff @(posedge clk) begin
    if (start) begin
      gain <= phase_gain;
    end
  end

  for (genvar layer = 0; layer < 2; layer++) begin : gen_layer

    // rdiv(sum_pi * 2^14, sum_dd) as (2^15 |sum_pi| + sum_dd) div (2 sum_dd),
    // with the numerator split at once into the partial remainder and the
    // bits still to be shifted in
    logic        pi_negative;
    logic [39:0] dd;
    logic        dd_positive;
    logic [39:0] numerator_high;
    logic [40:0] divisor;

    assign numerator_high = sum_pi[layer][39] ? {15'd0, sum_dd[layer][39:15]} - sum_pi[layer]
                                              : {15'd0, sum_dd[layer][39:15]} + sum_pi[layer];
    assign divisor = {dd, 1'b0};

    always_ff @(posedge clk) begin
      if (start) begin
        pi_negative <= sum_pi[layer][39];
        dd <= sum_dd[layer];
        dd_positive <= ~sum_dd[layer][39] & (sum_dd[layer] != '0);
      end
    end

    // A quotient of 2^17 or more saturates, so 17 quotient bits suffice.
    // The division is non-restoring: the sign of the partial remainder picks
    // the next add or subtract, which keeps the mux out of the carry path.
    logic               overflow;
    logic signed [42:0] partial;
    logic        [16:0] quotient;
    logic signed [42:0] shifted;
    logic signed [42:0] next_partial;

    assign shifted = {partial[41:0], quotient[16]};
    assign next_partial = partial[42] ? shifted + signed'({2'b00, divisor}) : shifted - signed'({2'b00, divisor});

    always_ff @(posedge clk) begin
      if (start) begin
        partial <= signed'({5'd0, numerator_high[39:2]});
        quotient <= {numerator_high[1:0], sum_dd[layer][14:0]};
      end else if (enable_divide) begin
        partial <= next_partial;
        quotient <= {quotient[15:0], ~next_partial[42]};
      end
    end

    always_ff @(posedge clk) begin
      if (enable_compare) begin
        overflow <= partial[40:0] >= divisor;
      end
    end

    // dq magnitude, 32767 or 32768 at most
    logic [15:0] limit;
    logic [15:0] dq_magnitude;

    assign limit = pi_negative ? 16'd32768 : 16'd32767;

    always_ff @(posedge clk) begin
      if (enable_clamp) begin
        if (!dd_positive) begin
          dq_magnitude <= '0;
        end else if (overflow || quotient > {1'b0, limit}) begin
          dq_magnitude <= limit;
        end else begin
          dq_magnitude <= quotient[15:0];
        end
      end
    end

    // dq times gain in two stages
    logic [23:0] product_high;
    logic [23:0] product_low;
    logic [31:0] product;

    always_ff @(posedge clk) begin
      if (enable_partials) begin
        product_high <= dq_magnitude * gain[15:8];
        product_low <= dq_magnitude * gain[7:0];
      end
    end

    always_ff @(posedge clk) begin
      if (enable_product) begin
        product <= {product_high, 8'd0} + {8'd0, product_low};
      end
    end

    // nar(dq * gain, 14, 16) and the theta update
    logic [18:0] rounded;
    logic [15:0] step_magnitude;
    logic [15:0] theta;

    assign rounded = 19'((33'(product) + 33'd8192) >> 14);

    always_ff @(posedge clk) begin
      if (enable_round) begin
        if (rounded > {3'd0, limit}) begin
          step_magnitude <= limit;
        end else begin
          step_magnitude <= rounded[15:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (phase_reset) begin
        theta <= '0;
      end else if (enable_theta) begin
        if (pi_negative) begin
          theta <= theta - step_magnitude;
        end else begin
          theta <= theta + step_magnitude;
        end
      end
    end

    // CORDIC in rotation mode
    logic signed [16:0] x;
    logic signed [16:0] y;
    logic signed [19:0] z;
    logic        [1:0]  quadrant;
    logic signed [16:0] x_step;
    logic signed [16:0] y_step;
    logic signed [19:0] angle;

    assign x_step = round_shift(x, step[3:0]);
    assign y_step = round_shift(y, step[3:0]);
    assign angle = arctangent(step[3:0]);

    always_ff @(posedge clk) begin
      if (enable_cordic_first) begin
        x <= FirstRotation;
        y <= FirstRotation;
        z <= signed'({2'b00, theta[13:0], 4'b0000}) - FirstAngle;
        quadrant <= theta[15:14];
      end else if (enable_cordic) begin
        if (z[19]) begin
          x <= x + y_step;
          y <= y - x_step;
          z <= z + angle;
        end else begin
          x <= x - y_step;
          y <= y + x_step;
          z <= z - angle;
        end
      end
    end

    // Quadrant fold, where negation saturates as well
    logic signed [15:0] cx;
    logic signed [15:0] cy;
    logic signed [15:0] negative_cx;
    logic signed [15:0] negative_cy;

    assign cx = saturate16(x);
    assign cy = saturate16(y);
    assign negative_cx = saturate16(-17'(cx));
    assign negative_cy = saturate16(-17'(cy));

    always_ff @(posedge clk) begin
      if (phase_reset) begin
        cosine[layer] <= ZeroCos;
        sine[layer] <= ZeroSin;
      end else if (enable_fold) begin
        case (quadrant)
          2'd0: begin
            cosine[layer] <= cx;
            sine[layer] <= cy;
          end
          2'd1: begin
            cosine[layer] <= negative_cy;
            sine[layer] <= cx;
          end
          2'd2: begin
            cosine[layer] <= negative_cx;
            sine[layer] <= negative_cy;
          end
          default: begin
            cosine[layer] <= cy;
            sine[layer] <= negative_cx;
          end
        endcase
      end
    end

  end

endmodule
