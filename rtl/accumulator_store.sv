// Accumulator store: one word per RB, updated by read-modify-write.
// A first update in the slot writes the sums in place. Any other update reads
// the old word, adds with saturation and writes back four cycles after the
// request. The readout reads between updates. A read granted with an update
// request still comes first, because the update reaches the SRAM a cycle later.
module accumulator_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Updates from the measurement unit
  input  logic         update_valid,
  input  logic [5:0]   update_rb,
  input  logic         update_first,
  input  logic [239:0] update_word,

  // Readout port
  input  logic         read_valid,
  input  logic [5:0]   read_rb,
  output logic         read_grant,
  output logic         read_data_valid,
  output logic [255:0] read_data
);

  // Update sequence
  logic         issue;
  logic         issue_add;
  logic         read_wait;
  logic         add;
  logic         write_back;
  logic         busy;
  logic [5:0]   address;
  logic [239:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue <= 1'b0;
      issue_add <= 1'b0;
      read_wait <= 1'b0;
      add <= 1'b0;
      write_back <= 1'b0;
    end else begin
      issue <= update_valid;
      issue_add <= update_valid & ~update_first;
      read_wait <= issue & issue_add;
      add <= read_wait;
      write_back <= add;
    end
  end

  assign busy = issue | read_wait | add | write_back;

  // Saturating sums of the old word and the new sums
  logic [239:0] sum_word;

  always_comb begin
    for (int layer = 0; layer < 2; layer++) begin
      logic [40:0]        error_sum;
      logic [40:0]        signal_sum;
      logic signed [40:0] cross_sum;
      error_sum = {1'b0, read_data[120*layer +: 40]} + {1'b0, write_data[120*layer +: 40]};
      signal_sum = {1'b0, read_data[120*layer+40 +: 40]} + {1'b0, write_data[120*layer+40 +: 40]};
      cross_sum = signed'({read_data[120*layer+119], read_data[120*layer+80 +: 40]})
                + signed'({write_data[120*layer+119], write_data[120*layer+80 +: 40]});
      sum_word[120*layer +: 40] = error_sum[40] ? {40{1'b1}} : error_sum[39:0];
      sum_word[120*layer+40 +: 40] = signal_sum[40] ? {40{1'b1}} : signal_sum[39:0];
      if (cross_sum[40] != cross_sum[39]) begin
        sum_word[120*layer+80 +: 40] = {cross_sum[40], {39{~cross_sum[40]}}};
      end else begin
        sum_word[120*layer+80 +: 40] = cross_sum[39:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      address <= update_rb;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      write_data <= update_word;
    end else if (add) begin
      write_data <= sum_word;
    end
  end

  // SRAM port, the readout only between updates
  logic         sram_ce;
  logic         sram_we;
  logic [5:0]   sram_address;
  logic         grant_delay;

  assign read_grant = read_valid & ~busy;
  assign sram_ce = issue | write_back | read_grant;
  assign sram_we = (issue & ~issue_add) | write_back;
  assign sram_address = (issue | write_back) ? address : read_rb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_delay <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      grant_delay <= read_grant;
      read_data_valid <= grant_delay;
    end
  end

  sram_64x256 u_sram (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (sram_ce),
    .we     (sram_we),
    .addr   (sram_address),
    .wdata  ({16'd0, write_data}),
    .rdata  (read_data)
  );

endmodule
