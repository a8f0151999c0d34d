// Smoke run of the whole block: weights, one commit, one short slot, then a cut
`timescale 1ns/1ps
module evm_analyzer_smoke_tb #(
  parameter int LANES = 2
);

  localparam realtime CLK_HALF = 0.4705ns;
  localparam realtime PCLK_HALF = 5ns;
  localparam int RBS = 2;
  localparam int TONES = 12 * RBS;
  localparam int DATA_SYMBOLS = 4;
  localparam int WATCHDOG = 200000;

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

  evm_analyzer #(.LANES(LANES)) dut (.*);

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(1.3ns);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  int errors = 0;
  int checks = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) $display("MISMATCH cycle %0d: %s", cycle, text);
  endtask

  // APB access, setup then access phase until ready; inputs change and outputs are sampled at the falling edge
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] value);
    int wait_cycles;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(negedge pclk);
    apb_enable = 1'b1;
    wait_cycles = 0;
    while (!apb_ready && wait_cycles < 1000) begin
      @(negedge pclk);
      wait_cycles++;
    end
    value = apb_rdata;
    checks++;
    if (!apb_ready) fail($sformatf("APB access to 0x%03x never completed", address));
    else if (apb_slverr) fail($sformatf("APB access to 0x%03x answered with slverr", address));
    @(posedge pclk);
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic apb_write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  // Weight beat, waits for the window
  task automatic weight_beat(input logic [63:0] data, input logic first, input logic last);
    @(negedge clk);
    weight_valid = 1'b1;
    weight_data = data;
    weight_first = first;
    weight_last = last;
    do @(posedge clk); while (!weight_ready);
    @(negedge clk);
    weight_valid = 1'b0;
    weight_first = 1'b0;
    weight_last = 1'b0;
  endtask

  // Beam b takes stream b at unit gain
  function automatic logic [191:0] weight_word(input int beam);
    logic [191:0] word;
    word = '0;
    word[24 * beam +: 12] = 12'd2048;
    return word;
  endfunction

  // Tone data: stream s carries a small point that moves with the tone
  function automatic logic [191:0] tone_word(input int symbol, input int tone);
    logic [191:0] word;
    for (int s = 0; s < 8; s++) begin
      word[24 * s +: 12] = 12'(((tone * 7 + s * 13 + symbol * 5) % 64) * 16 - 512);
      word[24 * s + 12 +: 12] = 12'(((tone * 3 + s * 11 + symbol * 9) % 64) * 16 - 512);
    end
    return word;
  endfunction

  task automatic send_tone(input int slot, input int symbol, input int tone);
    @(negedge clk);
    tone_valid = 1'b1;
    tone_slot = 5'(slot);
    tone_symbol = 4'(symbol);
    tone_index = 10'(tone);
    tone_data = tone_word(symbol, tone);
    @(negedge clk);
    tone_valid = 1'b0;
    repeat (14) @(negedge clk);
  endtask

  // Outputs
  int eq_count = 0;
  int report_beats = 0;
  int report_trailers = 0;
  int last_symbol = -1;
  int last_tone = -1;

  always @(posedge clk) begin
    if (eq_valid) begin
      eq_count++;
      if (eq_count <= 8 || eq_count % 24 == 0) begin
        $display("eq slot %0d symbol %0d tone %0d layer0 %0d,%0d layer1 %0d,%0d sinr %0d %0d",
                 eq_slot, eq_symbol, eq_tone, $signed(eq_layer0[15:0]), $signed(eq_layer0[31:16]),
                 $signed(eq_layer1[15:0]), $signed(eq_layer1[31:16]), eq_sinr0, eq_sinr1);
      end
      checks++;
      if (int'(eq_symbol) < last_symbol || (int'(eq_symbol) == last_symbol && int'(eq_tone) <= last_tone)) begin
        fail($sformatf("eq symbol %0d tone %0d out of order", eq_symbol, eq_tone));
      end
      last_symbol = int'(eq_symbol);
      last_tone = int'(eq_tone);
    end
    if (report_valid && report_ready) begin
      report_beats++;
      if (report_last) report_trailers++;
      if (report_beats <= 6 || report_last) $display("report %016x%s", report_data, report_last ? " last" : "");
    end
  end

  logic [31:0] value;
  int slot_symbols[] = '{0, 1, 2, 3, 4, 5};

  initial begin
    repeat (5) @(posedge pclk);
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // Weights for RBs 0 and 1
    weight_beat(64'd0, 1'b1, 1'b0);
    for (int word = 0; word < 4 * RBS; word++) begin
      logic [191:0] data;
      data = weight_word(word % 4);
      weight_beat(data[63:0], 1'b0, 1'b0);
      weight_beat(data[127:64], 1'b0, 1'b0);
      weight_beat(data[191:128], 1'b0, word == 4 * RBS - 1);
    end

    // Configuration
    apb_access(1'b0, 12'h000, 32'd0, value);
    checks++;
    if (value != 32'h4556_4d31) fail($sformatf("ID reads 0x%08x", value));
    apb_write_register(12'h010, 32'h0000_0003);
    apb_write_register(12'h018, 32'd1);
    apb_write_register(12'h01C, 32'd400);
    apb_write_register(12'h020, 32'd17);
    apb_write_register(12'h024, 32'd0);
    apb_write_register(12'h028, 32'd5215);
    apb_write_register(12'h030, 32'd1);

    // Slot 3: symbols 0 to 5, then a tone of slot 4 cuts it
    foreach (slot_symbols[i]) begin
      for (int t = 0; t < TONES; t++) begin
        send_tone(3, slot_symbols[i], t);
      end
    end
    send_tone(4, 0, 0);

    fork
      begin
        wait (report_trailers != 0 && eq_count >= DATA_SYMBOLS * TONES);
        repeat (200) @(posedge clk);
      end
      begin
        repeat (WATCHDOG) @(posedge clk);
        fail("watchdog: outputs did not finish");
      end
    join_any
    disable fork;

    // Status
    apb_access(1'b0, 12'h040, 32'd0, value);
    $display("TONES_ACCEPTED %0d", value);
    checks++;
    if (value != 32'(6 * TONES + 1)) fail($sformatf("TONES_ACCEPTED %0d, expected %0d", value, 6 * TONES + 1));
    apb_access(1'b0, 12'h060, 32'd0, value);
    $display("LANE_LATENCY min %0d max %0d seen %0d", value[6:0], value[14:8], value[16]);
    checks++;
    if (!value[16] || value[6:0] != value[14:8]) fail("lane latency not seen or not constant");

    checks++;
    if (eq_count != DATA_SYMBOLS * TONES) fail($sformatf("%0d equalized tones, expected %0d", eq_count, DATA_SYMBOLS * TONES));
    checks++;
    if (report_beats != 6 * RBS + 1) fail($sformatf("%0d report beats, expected %0d", report_beats, 6 * RBS + 1));
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) $display("SMOKE FAIL");
    else $display("SMOKE PASS");
    $finish;
  end

endmodule
