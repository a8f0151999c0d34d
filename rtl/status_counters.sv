// Status counters in the core domain and the read select
module status_counters (
  input  logic        clk,
  input  logic        rst_n,

  // Increments, one-cycle pulses
  input  logic        status_accepted,
  input  logic        status_drop_unallocated,
  input  logic        status_drop_order,
  input  logic        status_tones_missing,
  input  logic [9:0]  status_missing_amount,
  input  logic        status_symbols_discarded,
  input  logic        status_slots_cut,
  input  logic        status_weight_error,
  input  logic        status_report_dropped,

  // Lane latency from the output stage
  input  logic [6:0]  latency_min,
  input  logic [6:0]  latency_max,
  input  logic        latency_seen,

  // Register 0x040 + 4 select
  input  logic [3:0]  select,
  output logic [31:0] value
);

  // Saturating counters, 0x040 to 0x058 without 0x04C
  logic [5:0]       increment;
  logic [5:0][15:0] count;

  assign increment = {status_weight_error, status_slots_cut, status_symbols_discarded,
                      status_drop_order, status_drop_unallocated, status_accepted};

  // Each reset sits inside its enable so that synthesis can gate the clock
  for (genvar i = 0; i < 6; i++) begin : gen_counter
    always_ff @(posedge clk) begin
      if (!rst_n || (increment[i] && count[i] != 16'hffff)) begin
        if (!rst_n) begin
          count[i] <= '0;
        end else begin
          count[i] <= count[i] + 16'd1;
        end
      end
    end
  end

  // Missing tones grow by an amount
  logic [15:0] missing;
  logic [16:0] missing_sum;

  assign missing_sum = {1'b0, missing} + {7'd0, status_missing_amount};

  always_ff @(posedge clk) begin
    if (!rst_n || status_tones_missing) begin
      if (!rst_n) begin
        missing <= '0;
      end else begin
        missing <= missing_sum[16] ? 16'hffff : missing_sum[15:0];
      end
    end
  end

  logic report_dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_dropped <= 1'b0;
    end else if (status_report_dropped) begin
      report_dropped <= 1'b1;
    end
  end

  always_comb begin
    case (select)
      4'd0:    value = {16'd0, count[0]};
      4'd1:    value = {16'd0, count[1]};
      4'd2:    value = {16'd0, count[2]};
      4'd3:    value = {16'd0, missing};
      4'd4:    value = {16'd0, count[3]};
      4'd5:    value = {16'd0, count[4]};
      4'd6:    value = {16'd0, count[5]};
      4'd7:    value = {31'd0, report_dropped};
      default: value = {15'd0, latency_seen, 1'b0, latency_max, 1'b0, latency_min};
    endcase
  end

endmodule
