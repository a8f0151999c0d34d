// Unit bench of the APB registers, the commit and status crossings and both resets
module apb_registers_tb;

  // Clocks with no common edge
  logic pclk = 1'b0;
  logic clk = 1'b0;
  always #5000 pclk = ~pclk;
  always #471 clk = ~clk;

  logic        presetn;
  logic        rst_n_port;
  logic        presetn_sync;
  logic        rst_n;
  logic [11:0] apb_addr;
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic [63:0] config_alloc;
  logic [1:0]  config_modulation;
  logic [31:0] config_sigma2;
  logic [15:0] config_n_id;
  logic        config_n_scid;
  logic [8:0]  config_first_rb;
  logic [15:0] config_phase_gain;
  logic        config_allocated;
  logic        status_accepted = 1'b0;
  logic        status_drop_unallocated = 1'b0;
  logic        status_drop_order = 1'b0;
  logic        status_tones_missing = 1'b0;
  logic [9:0]  status_missing_amount = '0;
  logic        status_symbols_discarded = 1'b0;
  logic        status_slots_cut = 1'b0;
  logic        status_weight_error = 1'b0;
  logic        status_report_dropped = 1'b0;
  logic [6:0]  latency_min = 7'd41;
  logic [6:0]  latency_max = 7'd43;
  logic        latency_seen = 1'b1;

  reset_sync u_reset_apb (
    .clk      (pclk),
    .arst_n   (presetn),
    .scan_mode(1'b0),
    .rst_n    (presetn_sync)
  );

  reset_sync u_reset_core (
    .clk      (clk),
    .arst_n   (rst_n_port),
    .scan_mode(1'b0),
    .rst_n    (rst_n)
  );

  // The core never holds a commit back here
  logic config_taken;
  logic commit_hold = 1'b0;

  apb_registers u_apb_registers (
    .presetn_raw(presetn),
    .status_clk (clk),
    .*
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // One APB transfer; returns the cycles from setup to completion
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error, output int cycles);
    @(posedge pclk);
    #1;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    cycles = 2;
    @(posedge pclk);
    while (!apb_ready) begin
      cycles++;
      if (cycles > 2000) begin
        $fatal(1, "FAIL apb_registers_tb: transfer to %h never completes", address);
      end
      @(posedge pclk);
    end
    read_data = apb_rdata;
    error = apb_slverr;
    #1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  logic [31:0] value;
  logic        error;
  int          cycles;

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    transfer(1'b1, address, data, value, error, cycles);
    check(!error, $sformatf("write of %h without error", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    transfer(1'b0, address, 32'd0, value, error, cycles);
    check(!error && value == expected, $sformatf("read of %h: %h, expected %h", address, value, expected));
  endtask

  task automatic pulse(ref logic signal, input int count);
    repeat (count) begin
      @(negedge clk);
      signal = 1'b1;
      @(negedge clk);
      signal = 1'b0;
    end
  endtask

  task automatic core_reset(input int length_ns);
    #1000;
    rst_n_port = 1'b0;
    #(length_ns * 1000);
    rst_n_port = 1'b1;
  endtask

  logic [63:0] set_alloc;

  // apb_ready must stay low until the synchronized APB reset has ended, and a
  // COMMIT may complete while the core reset input is low only if the core
  // took the set before the reset began
  int          early_ready = 0;
  int          commit_early = 0;
  logic [63:0] commit_expected;
  logic        taken_before_reset;

  always @(negedge rst_n_port) begin
    taken_before_reset = config_alloc == commit_expected;
  end

  always @(posedge pclk) begin
    if (apb_ready && !presetn_sync) begin
      early_ready++;
    end
    if (apb_ready && apb_sel && apb_enable && apb_write && apb_addr == 12'h030 && !rst_n_port && !taken_before_reset) begin
      commit_early++;
    end
  end

  initial begin
    presetn = 1'b0;
    rst_n_port = 1'b0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    #50000;
    presetn = 1'b1;
    rst_n_port = 1'b1;
    repeat (5) @(posedge pclk);

    // Identity, reset values and errors
    read_expect(12'h000, 32'h45564d31);
    check(cycles == 2, "an ID read takes two cycles");
    read_expect(12'h010, 32'd0);
    transfer(1'b1, 12'h000, 32'h1234, value, error, cycles);
    check(error, "a write to ID is an error");
    transfer(1'b0, 12'h004, 32'h0, value, error, cycles);
    check(error, "an unlisted read is an error");
    transfer(1'b1, 12'h044, 32'h5, value, error, cycles);
    check(error, "a write to a status register is an error");
    transfer(1'b1, 12'h011, 32'h5, value, error, cycles);
    check(error, "an unaligned write is an error");
    read_expect(12'h010, 32'd0);

    // Configuration stays on the APB side until COMMIT
    write_register(12'h010, 32'hdeadbeef);
    write_register(12'h014, 32'h01234567);
    write_register(12'h018, 32'h7);
    write_register(12'h01c, 32'h89abcdef);
    write_register(12'h020, 32'h0001_5678);
    write_register(12'h024, 32'h3ff);
    write_register(12'h028, 32'h0001_1457);
    read_expect(12'h010, 32'hdeadbeef);
    read_expect(12'h014, 32'h01234567);
    read_expect(12'h018, 32'h3);
    read_expect(12'h01c, 32'h89abcdef);
    read_expect(12'h020, 32'h0001_5678);
    read_expect(12'h024, 32'h1ff);
    read_expect(12'h028, 32'h1457);
    check(config_alloc == 64'd0 && config_sigma2 == 32'd0, "no change in the core before COMMIT");
    transfer(1'b1, 12'h030, 32'd1, value, error, cycles);
    check(!error && cycles > 3, "COMMIT waits for the core");
    $display("COMMIT took %0d pclk cycles", cycles);
    check(config_alloc == 64'h01234567_deadbeef && config_modulation == 2'd3 && config_sigma2 == 32'h89abcdef
          && config_n_id == 16'h5678 && config_n_scid == 1'b1 && config_first_rb == 9'h1ff
          && config_phase_gain == 16'h1457, "core holds the committed set when COMMIT completes");
    read_expect(12'h030, 32'd0);
    set_alloc = config_alloc;

    // Status counters
    pulse(status_accepted, 5);
    pulse(status_drop_unallocated, 2);
    pulse(status_drop_order, 3);
    status_missing_amount = 10'd700;
    pulse(status_tones_missing, 2);
    pulse(status_symbols_discarded, 4);
    pulse(status_slots_cut, 1);
    pulse(status_weight_error, 6);
    read_expect(12'h040, 32'd5);
    check(cycles > 2, "a status read waits for the crossing");
    read_expect(12'h044, 32'd2);
    read_expect(12'h048, 32'd3);
    read_expect(12'h04c, 32'd1400);
    read_expect(12'h050, 32'd4);
    read_expect(12'h054, 32'd1);
    read_expect(12'h058, 32'd6);
    read_expect(12'h05c, 32'd0);
    pulse(status_report_dropped, 1);
    read_expect(12'h05c, 32'd1);
    read_expect(12'h05c, 32'd1);
    read_expect(12'h060, 32'h0001_2b29);

    // Saturation at 65535
    pulse(status_accepted, 65600);
    read_expect(12'h040, 32'd65535);
    status_missing_amount = 10'd1023;
    pulse(status_tones_missing, 70);
    read_expect(12'h04c, 32'd65535);

    // A core reset clears status and the set is sent again
    core_reset(45);
    #200;
    check(config_alloc == 64'd0, "core reset clears the core's set");
    repeat (12) @(posedge pclk);
    check(config_alloc == set_alloc && config_phase_gain == 16'h1457, "the set is sent again after a core reset");
    read_expect(12'h040, 32'd0);
    read_expect(12'h05c, 32'd0);
    read_expect(12'h010, 32'hdeadbeef);

    // A COMMIT during a core reset completes after it
    write_register(12'h010, 32'h0000_00ff);
    fork
      core_reset(200);
      begin
        #4000;
        transfer(1'b1, 12'h030, 32'd1, value, error, cycles);
      end
    join
    check(!error && rst_n && config_alloc == 64'h01234567_000000ff, "COMMIT during a core reset completes after it");
    check(cycles > 15, "COMMIT during a core reset waits for its end");
    $display("COMMIT during a core reset took %0d pclk cycles", cycles);
    set_alloc = config_alloc;

    // A status read during a core reset completes after it with the cleared value
    pulse(status_slots_cut, 3);
    fork
      core_reset(200);
      begin
        #4000;
        transfer(1'b0, 12'h054, 32'd0, value, error, cycles);
      end
    join
    check(!error && value == 32'd0 && rst_n, "status read during a core reset returns the cleared counter");

    // A core reset in the middle of a COMMIT
    write_register(12'h018, 32'h1);
    fork
      begin
        transfer(1'b1, 12'h030, 32'd1, value, error, cycles);
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        #2000;
        rst_n_port = 1'b0;
        #45000;
        rst_n_port = 1'b1;
      end
    join
    repeat (12) @(posedge pclk);
    check(!error && config_modulation == 2'd1 && config_alloc == set_alloc, "core reset during a COMMIT");
    $display("COMMIT with a core reset inside took %0d pclk cycles", cycles);

    // A core reset starting anywhere in a COMMIT: the core ends up with the set
    for (int delay = 0; delay < 90; delay += 3) begin
      write_register(12'h010, 32'(delay));
      commit_expected = {set_alloc[63:32], 32'(delay)};
      fork
        transfer(1'b1, 12'h030, 32'd1, value, error, cycles);
        begin
          @(posedge pclk);
          #(delay * 1000);
          rst_n_port = 1'b0;
          #45000;
          rst_n_port = 1'b1;
        end
      join
      repeat (12) @(posedge pclk);
      check(!error && config_alloc == commit_expected, $sformatf("core reset %0d ns into a COMMIT", delay));
    end
    check(commit_early == 0, "a COMMIT outlasts a core reset that came before the core took the set");
    set_alloc = config_alloc;

    // An APB reset alone leaves the core and status untouched
    pulse(status_drop_order, 2);
    @(negedge pclk);
    presetn = 1'b0;
    #1;
    check(!apb_ready, "apb_ready is low from the reset input");
    #45000;
    presetn = 1'b1;
    repeat (30) @(posedge pclk);
    check(config_alloc == set_alloc && config_modulation == 2'd1, "APB reset alone keeps the core's set");
    read_expect(12'h010, 32'd0);
    read_expect(12'h018, 32'd0);
    read_expect(12'h048, 32'd2);

    // An access set up in the first cycle after presetn rises, and a write set
    // up inside the reset, complete once the synchronized reset has ended
    @(negedge pclk);
    presetn = 1'b0;
    #45000;
    @(negedge pclk);
    presetn = 1'b1;
    transfer(1'b0, 12'h000, 32'd0, value, error, cycles);
    check(!error && value == 32'h45564d31, "read set up in the first cycle after the APB reset");
    @(negedge pclk);
    presetn = 1'b0;
    #45000;
    fork
      transfer(1'b1, 12'h028, 32'h0000_2345, value, error, cycles);
      begin
        repeat (3) @(posedge pclk);
        #2000;
        presetn = 1'b1;
      end
    join
    check(!error && cycles > 4, "write set up inside the APB reset completes after it");
    read_expect(12'h028, 32'h0000_2345);
    check(early_ready == 0, "apb_ready stays low while the synchronized APB reset is on");

    // A core reset now sends the cleared set
    core_reset(45);
    repeat (12) @(posedge pclk);
    check(config_alloc == 64'd0 && config_modulation == 2'd0, "after an APB reset the core reset sends the reset values");

    if (errors == 0) begin
      $display("PASS apb_registers_tb: %0d checks", checks);
    end else begin
      $display("FAIL apb_registers_tb: %0d of %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
