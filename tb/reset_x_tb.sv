// Four-state reset run of evm_analyzer: no control output may be X or Z once reset has settled
`timescale 1ns/100fs

module reset_x_tb;

  // Control outputs, checked on every core cycle from the settling bound on:
  //   weight_ready, eq_valid, report_valid, apb_ready, apb_slverr.
  // The data outputs come from datapath registers without reset and are defined only while their
  // qualifier is 1, so each is checked only then: eq_layer0 to eq_tone with eq_valid, report_data
  // and report_last with report_valid, and apb_rdata with apb_ready. report_last marks the trailer
  // beat and, like report_data, is defined only while report_valid is 1 (Interface, report stream).
  // scan_out is test data and is not checked.

  localparam real CLK_HALF = 0.4705;
  localparam real PCLK_HALF = 5.0;
  localparam real PCLK_OFFSET = 1.3;

  // A reset must be held for four pclk cycles, which covers both synchronizers and the crossing
  // handshakes, so every control register has taken its reset 40 ns after both resets fall.
  localparam real SETTLE = 40.0;
  localparam int RESET_PCLK_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;
  localparam int APB_WAIT_LIMIT = 100;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         tone_valid = 1'b0;
  logic [191:0] tone_data = '0;
  logic [4:0]   tone_slot = '0;
  logic [3:0]   tone_symbol = '0;
  logic [9:0]   tone_index = '0;
  logic         weight_valid = 1'b0;
  logic         weight_ready;
  logic [63:0]  weight_data = '0;
  logic         weight_first = 1'b0;
  logic         weight_last = 1'b0;
  logic         eq_valid;
  logic [31:0]  eq_layer0;
  logic [31:0]  eq_layer1;
  logic [15:0]  eq_sinr0;
  logic [15:0]  eq_sinr1;
  logic [4:0]   eq_slot;
  logic [3:0]   eq_symbol;
  logic [9:0]   eq_tone;
  logic         report_valid;
  logic         report_ready = 1'b1;
  logic [63:0]  report_data;
  logic         report_last;
  logic [11:0]  apb_addr = '0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [31:0]  apb_wdata = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  evm_analyzer dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .tone_valid  (tone_valid),
    .tone_data   (tone_data),
    .tone_slot   (tone_slot),
    .tone_symbol (tone_symbol),
    .tone_index  (tone_index),
    .weight_valid(weight_valid),
    .weight_ready(weight_ready),
    .weight_data (weight_data),
    .weight_first(weight_first),
    .weight_last (weight_last),
    .eq_valid    (eq_valid),
    .eq_layer0   (eq_layer0),
    .eq_layer1   (eq_layer1),
    .eq_sinr0    (eq_sinr0),
    .eq_sinr1    (eq_sinr1),
    .eq_slot     (eq_slot),
    .eq_symbol   (eq_symbol),
    .eq_tone     (eq_tone),
    .report_valid(report_valid),
    .report_ready(report_ready),
    .report_data (report_data),
    .report_last (report_last),
    .apb_addr    (apb_addr),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_wdata   (apb_wdata),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // Unknown samples per checked port
  localparam int PORTS = 9;

  function automatic string port_name(input int port);
    case (port)
      0: port_name = "weight_ready";
      1: port_name = "eq_valid";
      2: port_name = "report_valid";
      3: port_name = "report_last";
      4: port_name = "apb_ready";
      5: port_name = "apb_slverr";
      6: port_name = "eq_data";
      7: port_name = "report_data";
      default: port_name = "apb_rdata";
    endcase
  endfunction

  logic             checking = 1'b0;
  int               port_unknowns [PORTS];
  real              port_first [PORTS];
  int               samples = 0;
  int               unknowns = 0;
  int               cycles = 0;
  int               apb_accesses = 0;
  int               apb_timeouts = 0;
  string            failed_names = "";

  task automatic sample(input logic unknown, input int port);
    samples++;
    if (unknown) begin
      unknowns++;
      if (port_unknowns[port] == 0) begin
        port_first[port] = $realtime;
        $display("XSIM X %s at %0.3f ns", port_name(port), $realtime);
      end
      port_unknowns[port]++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      cycles++;
      sample($isunknown(weight_ready), 0);
      sample($isunknown(eq_valid), 1);
      sample($isunknown(report_valid), 2);
      sample($isunknown(apb_ready), 4);
      sample($isunknown(apb_slverr), 5);

      // Data outputs while qualified
      if (eq_valid === 1'b1) begin
        sample($isunknown({eq_layer0, eq_layer1, eq_sinr0, eq_sinr1, eq_slot, eq_symbol, eq_tone}), 6);
      end
      if (report_valid === 1'b1) begin
        sample($isunknown(report_last), 3);
        sample($isunknown(report_data), 7);
      end
      if (apb_ready === 1'b1) begin
        sample($isunknown(apb_rdata), 8);
      end
    end
  end

  // APB read, inputs change on the falling edge
  task automatic apb_read(input logic [11:0] address);
    int wait_cycles;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_write = 1'b0;
    apb_addr = address;
    @(negedge pclk);
    apb_enable = 1'b1;
    wait_cycles = 0;
    while (apb_ready !== 1'b1 && wait_cycles < APB_WAIT_LIMIT) begin
      @(negedge pclk);
      wait_cycles++;
    end
    apb_accesses++;
    if (apb_ready !== 1'b1) begin
      apb_timeouts++;
      $display("XSIM APB read of 0x%03x did not complete within %0d pclk cycles", address, APB_WAIT_LIMIT);
    end
    @(posedge pclk);
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  // Reset, idle, then reads of ID, TONES_ACCEPTED and an unlisted address
  initial begin
    for (int port = 0; port < PORTS; port++) begin
      port_unknowns[port] = 0;
    end
    #(SETTLE);
    checking = 1'b1;
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);
    apb_read(12'h000);
    apb_read(12'h040);
    apb_read(12'h100);
    repeat (32) @(posedge clk);
    checking = 1'b0;

    $display("XSIM settling bound %0.1f ns", SETTLE);
    $display("XSIM core cycles checked %0d", cycles);
    $display("XSIM samples %0d", samples);
    $display("XSIM unknown samples %0d", unknowns);
    $display("XSIM APB reads %0d", apb_accesses);
    $display("XSIM APB reads timed out %0d", apb_timeouts);
    for (int port = 0; port < PORTS; port++) begin
      if (port_unknowns[port] > 0) begin
        $display("XSIM %s unknown in %0d samples from %0.3f ns", port_name(port), port_unknowns[port], port_first[port]);
        failed_names = {failed_names, " ", port_name(port)};
      end
    end
    if (apb_timeouts > 0) begin
      failed_names = {failed_names, " APB timeout"};
    end
    if (cycles == 0) begin
      failed_names = {failed_names, " no cycles checked"};
    end
    if (failed_names == "") begin
      $display("XSIM PASS");
    end else begin
      $display("XSIM FAIL%s", failed_names);
    end
    $finish(0);
  end

endmodule
