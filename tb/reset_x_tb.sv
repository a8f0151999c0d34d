// Four-state reset run of evm_analyzer: no control output X or Z once reset has settled, and one slot as the model gives it
`timescale 1ns/100fs

module reset_x_tb;

  // Control outputs, checked on every core cycle from the settling bound on:
  //   weight_ready, eq_valid, report_valid, apb_ready, apb_slverr.
  // The data outputs come from datapath registers without reset and are defined only while their
  // qualifier is 1, so each is checked only then: eq_layer0 to eq_tone with eq_valid, report_data
  // and report_last with report_valid, and apb_rdata with apb_ready. report_last marks the trailer
  // beat and, like report_data, is defined only while report_valid is 1 (Interface, report stream).
  // scan_out is test data and is not checked.
  // After the reads the run drives the case's APB writes, its weight load and then its tones, and
  // compares every eq_valid and report beat with the case.

  localparam real CLK_HALF = 0.4705;
  localparam real PCLK_HALF = 5.0;
  localparam real PCLK_OFFSET = 1.3;

  // A reset must be held for four pclk cycles, which covers both synchronizers and the crossing
  // handshakes, so every control register has taken its reset 40 ns after both resets fall.
  localparam real SETTLE = 40.0;
  localparam int RESET_PCLK_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;
  localparam int APB_WAIT_LIMIT = 100;

  // Case files and their event kinds
  localparam string CASE_FOLDER = "tests/cases/reset_x";
  localparam int TONE = 1;
  localparam int WEIGHT = 2;
  localparam int APB = 3;
  localparam int CASE_LIMIT = 4096;
  localparam int WEIGHT_WAIT_LIMIT = 100;
  localparam int DRAIN_CYCLES = 3000;
  localparam int QUIET_CYCLES = 200;
  localparam int MISMATCH_LINES = 5;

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

  // The case
  int               tone_count = 0;
  int               tone_cycle [CASE_LIMIT];
  logic [4:0]       tone_slots [CASE_LIMIT];
  logic [3:0]       tone_symbols [CASE_LIMIT];
  logic [9:0]       tone_indices [CASE_LIMIT];
  logic [191:0]     tone_values [CASE_LIMIT];
  int               beat_count = 0;
  logic [65:0]      beats [CASE_LIMIT];
  int               write_count = 0;
  logic [43:0]      writes [CASE_LIMIT];
  int               eq_count = 0;
  logic [144:0]     eq_expected [CASE_LIMIT];
  int               report_count = 0;
  logic [64:0]      report_expected [CASE_LIMIT];
  int               case_errors = 0;

  // Outputs of the slot
  logic             comparing = 1'b0;
  int               eq_seen = 0;
  int               eq_wrong = 0;
  int               report_seen = 0;
  int               report_wrong = 0;
  int               weight_timeouts = 0;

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
    if (comparing) begin
      compare_outputs();
    end
  end

  // Outputs against the case, in order; a beat is taken at the rising edge after this sample
  task automatic compare_outputs();
    logic [144:0] got;
    if (eq_valid === 1'b1) begin
      got = {eq_slot, eq_symbol, eq_tone, eq_layer0, eq_layer1, eq_sinr0, eq_sinr1};
      if (eq_seen >= eq_count || got !== eq_expected[eq_seen]) begin
        eq_wrong++;
        if (eq_wrong <= MISMATCH_LINES) begin
          $display("XSIM eq %0d at %0.3f ns: %h, expected %h", eq_seen, $realtime, got,
                   eq_seen < eq_count ? eq_expected[eq_seen] : 'x);
        end
      end
      eq_seen++;
    end
    if (report_valid === 1'b1 && report_ready === 1'b1) begin
      if (report_seen >= report_count || {report_last, report_data} !== report_expected[report_seen]) begin
        report_wrong++;
        if (report_wrong <= MISMATCH_LINES) begin
          $display("XSIM report beat %0d at %0.3f ns: %b %h, expected %h", report_seen, $realtime,
                   report_last, report_data, report_seen < report_count ? report_expected[report_seen] : 'x);
        end
      end
      report_seen++;
    end
  endtask

  // APB access, inputs change on the falling edge
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] value);
    int wait_cycles;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_write = write;
    apb_addr = address;
    apb_wdata = value;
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
      $display("XSIM APB %s of 0x%03x did not complete within %0d pclk cycles", write ? "write" : "read",
               address, APB_WAIT_LIMIT);
    end
    @(posedge pclk);
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  // Icarus allows no output arguments in a function, so this is a task
  task automatic next_line(input int file, output string line, output bit found);
    found = 1'b0;
    while (!found && $fgets(line, file) > 0) begin
      found = line.len() > 1 && line.substr(0, 0) != "#";
    end
  endtask

  task automatic read_case();
    int           file;
    int           tones;
    string        line;
    logic [191:0] f [10];
    int           n;
    bit           found;

    // The schedule: APB writes, weight beats and tone cycles; the first line is the header
    tones = 0;
    file = $fopen({CASE_FOLDER, "/schedule.hex"}, "r");
    if (file == 0) begin
      case_errors++;
    end else begin
      next_line(file, line, found);
      next_line(file, line, found);
      while (found) begin
        for (int k = 0; k < 10; k++) begin
          f[k] = '0;
        end
        n = $sscanf(line, "%h %h %h %h %h %h", f[0], f[1], f[2], f[3], f[4], f[5]);
        if (f[1] == TONE && tone_count < CASE_LIMIT) begin
          tone_cycle[tone_count] = f[0];
          tone_count++;
        end else if (f[1] == WEIGHT && beat_count < CASE_LIMIT) begin
          beats[beat_count] = {f[2][0], f[3][0], f[4][63:0]};
          beat_count++;
        end else if (f[1] == APB && f[2][0] && write_count < CASE_LIMIT) begin
          writes[write_count] = {f[3][11:0], f[4][31:0]};
          write_count++;
        end
        next_line(file, line, found);
      end
      $fclose(file);
    end

    file = $fopen({CASE_FOLDER, "/tones.hex"}, "r");
    if (file == 0) begin
      case_errors++;
    end else begin
      next_line(file, line, found);
      while (found && tones < tone_count) begin
        n = $sscanf(line, "%h %h %h %h", f[0], f[1], f[2], f[3]);
        tone_slots[tones] = f[0][4:0];
        tone_symbols[tones] = f[1][3:0];
        tone_indices[tones] = f[2][9:0];
        tone_values[tones] = f[3];
        tones++;
        next_line(file, line, found);
      end
      $fclose(file);
    end
    if (tones != tone_count) begin
      case_errors++;
    end

    file = $fopen({CASE_FOLDER, "/eq.hex"}, "r");
    if (file == 0) begin
      case_errors++;
    end else begin
      next_line(file, line, found);
      while (found && eq_count < CASE_LIMIT) begin
        n = $sscanf(line, "%h %h %h %h %h %h %h %h", f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7]);
        eq_expected[eq_count] = {f[0][4:0], f[1][3:0], f[2][9:0], f[3][31:0], f[4][31:0], f[5][15:0], f[6][15:0]};
        eq_count++;
        next_line(file, line, found);
      end
      $fclose(file);
    end

    file = $fopen({CASE_FOLDER, "/report.hex"}, "r");
    if (file == 0) begin
      case_errors++;
    end else begin
      next_line(file, line, found);
      while (found && report_count < CASE_LIMIT) begin
        n = $sscanf(line, "%h %h %h", f[0], f[1], f[2]);
        report_expected[report_count] = {f[0][0], f[1][63:0]};
        report_count++;
        next_line(file, line, found);
      end
      $fclose(file);
    end
    if (case_errors > 0 || tone_count == 0 || beat_count == 0 || write_count == 0 || eq_count == 0) begin
      case_errors++;
      $display("XSIM cannot read the case in %s", CASE_FOLDER);
    end
  endtask

  // Beats change at the falling edge and are taken at the rising edge after a sample with weight_ready
  task automatic send_weights();
    int wait_cycles;
    for (int k = 0; k < beat_count; k++) begin
      @(negedge clk);
      {weight_first, weight_last, weight_data} = beats[k];
      weight_valid = 1'b1;
      wait_cycles = 0;
      while (weight_ready !== 1'b1 && wait_cycles < WEIGHT_WAIT_LIMIT) begin
        @(negedge clk);
        wait_cycles++;
      end
      if (weight_ready !== 1'b1) begin
        weight_timeouts++;
        $display("XSIM weight beat %0d not taken within %0d cycles", k, WEIGHT_WAIT_LIMIT);
        k = beat_count;
      end
      @(posedge clk);
    end
    @(negedge clk);
    weight_valid = 1'b0;
    weight_first = 1'b0;
    weight_last = 1'b0;
  endtask

  // Tones keep the case's cycle spacing from the first one
  task automatic send_tones();
    @(negedge clk);
    for (int k = 0; k < tone_count; k++) begin
      if (k > 0) begin
        if (tone_cycle[k] - tone_cycle[k - 1] < 2) begin
          $display("XSIM tones of the case closer than two cycles");
          case_errors++;
        end
        repeat (tone_cycle[k] - tone_cycle[k - 1] - 1) @(negedge clk);
      end
      tone_valid = 1'b1;
      tone_slot = tone_slots[k];
      tone_symbol = tone_symbols[k];
      tone_index = tone_indices[k];
      tone_data = tone_values[k];
      @(negedge clk);
      tone_valid = 1'b0;
    end
  endtask

  // Reset, idle, then reads of ID, TONES_ACCEPTED and an unlisted address, then the case's slot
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
    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b0, 12'h040, '0);
    apb_access(1'b0, 12'h100, '0);
    repeat (32) @(posedge clk);

    // Configuration and COMMIT, the weight load, then the slot
    read_case();
    comparing = 1'b1;
    for (int k = 0; k < write_count; k++) begin
      apb_access(1'b1, writes[k][43:32], writes[k][31:0]);
    end
    send_weights();
    repeat (200) @(posedge clk);
    send_tones();
    for (int k = 0; k < DRAIN_CYCLES && (eq_seen < eq_count || report_seen < report_count); k++) begin
      @(posedge clk);
    end
    repeat (QUIET_CYCLES) @(posedge clk);
    comparing = 1'b0;
    checking = 1'b0;

    $display("XSIM settling bound %0.1f ns", SETTLE);
    $display("XSIM core cycles checked %0d", cycles);
    $display("XSIM samples %0d", samples);
    $display("XSIM unknown samples %0d", unknowns);
    $display("XSIM APB accesses %0d", apb_accesses);
    $display("XSIM APB accesses timed out %0d", apb_timeouts);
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
    $display("XSIM eq outputs %0d of %0d, %0d wrong", eq_seen, eq_count, eq_wrong);
    $display("XSIM report beats %0d of %0d, %0d wrong", report_seen, report_count, report_wrong);
    if (case_errors > 0) begin
      failed_names = {failed_names, " case"};
    end
    if (weight_timeouts > 0) begin
      failed_names = {failed_names, " weight load"};
    end
    if (eq_seen == 0) begin
      failed_names = {failed_names, " eq_valid never rose"};
    end else if (eq_wrong > 0 || eq_seen != eq_count) begin
      failed_names = {failed_names, " eq outputs"};
    end
    if (report_wrong > 0 || report_seen != report_count) begin
      failed_names = {failed_names, " report beats"};
    end
    if (failed_names == "") begin
      $display("XSIM PASS");
    end else begin
      $display("XSIM FAIL%s", failed_names);
    end
    $finish(0);
  end

endmodule
