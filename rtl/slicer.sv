// Slicer of one part of an equalized symbol, in two register stages.
// We fold a negative value v onto ~v, which slices to the mirrored level, so
// only the thresholds 2u, 4u, ... above zero are compared. The first stage
// keeps the decision magnitude, and the second forms the decision d and the
// error e = v - d. The value must hold for both stages.
module slicer (
  input  logic               clk,
  input  logic               load_level,
  input  logic               load_decision,
  input  logic [1:0]         modulation,
  input  logic signed [15:0] value,
  output logic signed [13:0] decision,
  output logic signed [15:0] error
);

  // Threshold 2 u j for j = 1 to 7, zero where the level is beyond Lmax
  function automatic logic [14:0] threshold(input logic [1:0] modulation_code, input int j);
    case (modulation_code)
      2'd1: return (j == 1) ? 15'd2590 : 15'd0;
      2'd2: return (j <= 3) ? 15'(1264 * j) : 15'd0;
      2'd3: return 15'(628 * j);
      default: return 15'd0;
    endcase
  endfunction

  // Decision magnitude (2 k + 1) u
  function automatic logic [12:0] magnitude_of(input logic [1:0] modulation_code, input logic [2:0] k);
    case (modulation_code)
      2'd1: return 13'(1295 * (2 * k + 1));
      2'd2: return 13'(632 * (2 * k + 1));
      2'd3: return 13'(314 * (2 * k + 1));
      default: return 13'd2896;
    endcase
  endfunction

  // Level index from the folded value
  logic [14:0] folded;
  logic [2:0]  index;

  assign folded = value[15] ? ~value[14:0] : value[14:0];

  always_comb begin
    index = 3'd0;
    for (int j = 1; j < 8; j++) begin
      if (threshold(modulation, j) != 15'd0 && folded >= threshold(modulation, j)) begin
        index = index + 3'd1;
      end
    end
  end

  logic [12:0] magnitude;
  logic        negative;

  always_ff @(posedge clk) begin
    if (load_level) begin
      magnitude <= magnitude_of(modulation, index);
      negative <= value[15];
    end
  end

  // Decision and error

  always_ff @(posedge clk) begin
    if (load_decision) begin
      if (negative) begin
        decision <= -signed'({1'b0, magnitude});
        error <= value + signed'({3'b000, magnitude});
      end else begin
        decision <= signed'({1'b0, magnitude});
        error <= value - signed'({3'b000, magnitude});
      end
    end
  end

endmodule
