// Scan shift bench that drives a pattern into every scan_in of the netlist and records every scan_out
module scan_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CYCLES = 1 << 16;

  logic         clk;
  logic         pclk;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  logic         weight_ready;
  logic         eq_valid;
  logic [31:0]  eq_layer0;
  logic [31:0]  eq_layer1;
  logic [15:0]  eq_sinr0;
  logic [15:0]  eq_sinr1;
  logic [4:0]   eq_slot;
  logic [3:0]   eq_symbol;
  logic [9:0]   eq_tone;
  logic         report_valid;
  logic [63:0]  report_data;
  logic         report_last;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;

  // Shift mode with both resets released and the functional inputs at rest
  evm_analyzer dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .tone_valid  (1'b0),
    .tone_data   (192'd0),
    .tone_slot   (5'd0),
    .tone_symbol (4'd0),
    .tone_index  (10'd0),
    .weight_valid(1'b0),
    .weight_ready(weight_ready),
    .weight_data (64'd0),
    .weight_first(1'b0),
    .weight_last (1'b0),
    .eq_valid    (eq_valid),
    .eq_layer0   (eq_layer0),
    .eq_layer1   (eq_layer1),
    .eq_sinr0    (eq_sinr0),
    .eq_sinr1    (eq_sinr1),
    .eq_slot     (eq_slot),
    .eq_symbol   (eq_symbol),
    .eq_tone     (eq_tone),
    .report_valid(report_valid),
    .report_ready(1'b0),
    .report_data (report_data),
    .report_last (report_last),
    .apb_addr    (12'd0),
    .apb_sel     (1'b0),
    .apb_enable  (1'b0),
    .apb_write   (1'b0),
    .apb_wdata   (32'd0),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Both clocks at 10 ns, in phase
  initial begin
    clk = 1'b0;
    pclk = 1'b0;
  end

  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  // Pattern in, samples out
  logic [8:0]   pattern [MAX_CYCLES];
  string        pattern_file;
  string        sample_file;
  int           cycles;
  int           samples;

  // Each falling edge first records scan_out as left by the last rising edge, then applies the next input.
  initial begin
    scan_in = '0;
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("samples=%s", sample_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan_flush_tb needs +pattern=<file> +samples=<file> +cycles=<1..%0d>", MAX_CYCLES);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    samples = $fopen(sample_file, "w");
    if (samples == 0) begin
      $fatal(1, "cannot write %s", sample_file);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fwrite(samples, "%b\n", scan_out);
      scan_in = pattern[cycle];
    end

    $fclose(samples);
    $finish;
  end

endmodule
