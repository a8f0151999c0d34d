// East-edge output registers, tone tags and the lane latency monitor.
// We merge the lanes' results into one transport register, pop the tone's
// tags from the scheduler's FIFO and load the port registers one cycle later.
// Each tone's read stamp is compared with the cycle count at eq_valid.
module output_stage #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Lane results, at most one valid per cycle
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][31:0] lane_layer0,
  input  logic [LANES-1:0][31:0] lane_layer1,
  input  logic [LANES-1:0][15:0] lane_sinr0,
  input  logic [LANES-1:0][15:0] lane_sinr1,

  // Issued-tone FIFO head and the symbol in flight
  output logic                   tone_pop,
  input  logic [9:0]             tone_index,
  input  logic                   tone_last_rb,
  input  logic                   tone_last_symbol,
  input  logic [6:0]             tone_stamp,
  input  logic [6:0]             cycle_count,
  input  logic [4:0]             symbol_slot,
  input  logic [3:0]             symbol_number,

  // East edge
  output logic                   eq_valid,
  output logic [31:0]            eq_layer0,
  output logic [31:0]            eq_layer1,
  output logic [15:0]            eq_sinr0,
  output logic [15:0]            eq_sinr1,
  output logic [4:0]             eq_slot,
  output logic [3:0]             eq_symbol,
  output logic [9:0]             eq_tone,

  // Tone flags for the measurement unit
  output logic                   eq_last_rb,
  output logic                   eq_last_symbol,

  // Lane latency for LANE_LATENCY
  output logic [6:0]             latency_min,
  output logic [6:0]             latency_max,
  output logic                   latency_seen,

  // Clock request
  output logic                   busy
);

  // Transport register
  logic        lane_any;
  logic [31:0] merged_layer0;
  logic [31:0] merged_layer1;
  logic [15:0] merged_sinr0;
  logic [15:0] merged_sinr1;

  always_comb begin
    merged_layer0 = '0;
    merged_layer1 = '0;
    merged_sinr0 = '0;
    merged_sinr1 = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      merged_layer0 = merged_layer0 | (lane_layer0[lane] & {32{lane_valid[lane]}});
      merged_layer1 = merged_layer1 | (lane_layer1[lane] & {32{lane_valid[lane]}});
      merged_sinr0 = merged_sinr0 | (lane_sinr0[lane] & {16{lane_valid[lane]}});
      merged_sinr1 = merged_sinr1 | (lane_sinr1[lane] & {16{lane_valid[lane]}});
    end
  end

  assign lane_any = |lane_valid;

  logic        transport_valid;
  logic [31:0] transport_layer0;
  logic [31:0] transport_layer1;
  logic [15:0] transport_sinr0;
  logic [15:0] transport_sinr1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transport_valid <= 1'b0;
    end else begin
      transport_valid <= lane_any;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_any) begin
      transport_layer0 <= merged_layer0;
      transport_layer1 <= merged_layer1;
      transport_sinr0 <= merged_sinr0;
      transport_sinr1 <= merged_sinr1;
    end
  end

  assign busy = lane_any | transport_valid | eq_valid;

  // Port registers with the popped tags. The stamp's zero low bits are not stored.
  localparam int STAMP_ZEROS = evm_pkg::stamp_zero_bits(LANES);

  logic [6:STAMP_ZEROS] eq_stamp;

  assign tone_pop = transport_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
    end else begin
      eq_valid <= transport_valid;
    end
  end

  // The reset asserts asynchronously, so transport_valid can still be 1 at the
  // first edge of a reset. The load takes rst_n too, to keep eq_* at their last
  // values while eq_valid falls.
  always_ff @(posedge clk) begin
    if (rst_n && transport_valid) begin
      eq_layer0 <= transport_layer0;
      eq_layer1 <= transport_layer1;
      eq_sinr0 <= transport_sinr0;
      eq_sinr1 <= transport_sinr1;
      eq_slot <= symbol_slot;
      eq_symbol <= symbol_number;
      eq_tone <= tone_index;
      eq_last_rb <= tone_last_rb;
      eq_last_symbol <= tone_last_symbol;
      eq_stamp <= tone_stamp[6:STAMP_ZEROS];
    end
  end

  // Latency monitor
  logic [6:0] latency;

  assign latency = cycle_count - (7'(eq_stamp) << STAMP_ZEROS);

  // The reset sits inside the enable so that synthesis can gate the clock
  always_ff @(posedge clk) begin
    if (!rst_n || eq_valid) begin
      if (!rst_n) begin
        latency_min <= '0;
        latency_max <= '0;
        latency_seen <= 1'b0;
      end else begin
        latency_seen <= 1'b1;
        if (!latency_seen || latency < latency_min) begin
          latency_min <= latency;
        end
        if (!latency_seen || latency > latency_max) begin
          latency_max <= latency;
        end
      end
    end
  end

endmodule
