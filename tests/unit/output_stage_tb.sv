// Unit bench of the output stage with three lanes
module output_stage_tb;

  localparam int LANES = 3;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic                   rst_n;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][31:0] lane_layer0;
  logic [LANES-1:0][31:0] lane_layer1;
  logic [LANES-1:0][15:0] lane_sinr0;
  logic [LANES-1:0][15:0] lane_sinr1;
  logic                   tone_pop;
  logic [9:0]             tone_index;
  logic                   tone_last_rb;
  logic                   tone_last_symbol;
  logic [6:0]             tone_stamp;
  logic [6:0]             cycle_count;
  logic [4:0]             symbol_slot;
  logic [3:0]             symbol_number;
  logic                   eq_valid;
  logic [31:0]            eq_layer0;
  logic [31:0]            eq_layer1;
  logic [15:0]            eq_sinr0;
  logic [15:0]            eq_sinr1;
  logic [4:0]             eq_slot;
  logic [3:0]             eq_symbol;
  logic [9:0]             eq_tone;
  logic                   eq_last_rb;
  logic                   eq_last_symbol;
  logic [6:0]             latency_min;
  logic [6:0]             latency_max;
  logic                   latency_seen;
  logic                   busy;

  output_stage #(.LANES(LANES)) u_output_stage (.*);

  // Issued-tone FIFO as the scheduler keeps it
  logic [9:0] fifo_tone [$];
  logic [6:0] fifo_stamp [$];
  int cycle = 0;

  // Queues do not wake continuous assignments, so the head is copied by hand
  task automatic update_head();
    tone_index = fifo_tone.size() > 0 ? fifo_tone[0] : 10'h3ff;
    tone_stamp = fifo_stamp.size() > 0 ? fifo_stamp[0] : 7'h7f;
  endtask

  assign tone_last_rb = tone_index % 12 == 11;
  assign tone_last_symbol = tone_index == 10'd767;
  assign cycle_count = 7'(cycle);

  // The pop takes effect after the edge that sampled the head
  logic pop_request = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    pop_request <= tone_pop;
  end

  always @(negedge clk) begin
    if (pop_request) begin
      void'(fifo_tone.pop_front());
      void'(fifo_stamp.pop_front());
      update_head();
    end
  end

  int errors = 0;
  int tones = 0;
  int expected_min = 1000;
  int expected_max = 0;
  logic [31:0] sent_layer0 [$];
  int sent_cycle [$];
  int sent_tone [$];

  // Checker: eq_valid two cycles after the lane result, outputs held otherwise
  logic [31:0] last_layer0;

  always @(negedge clk) begin
    if (rst_n && eq_valid) begin
      if (sent_cycle.size() == 0 || cycle != sent_cycle[0] + 2 || eq_layer0 !== sent_layer0[0]
          || eq_tone !== 10'(sent_tone[0]) || eq_slot !== 5'd7 || eq_symbol !== 4'd9
          || eq_last_rb !== (sent_tone[0] % 12 == 11)) begin
        errors++;
        $display("FAIL eq at cycle %0d", cycle);
      end
      void'(sent_cycle.pop_front());
      void'(sent_layer0.pop_front());
      void'(sent_tone.pop_front());
      tones++;
      last_layer0 = eq_layer0;
    end else if (rst_n && tones > 0 && eq_layer0 !== last_layer0) begin
      errors++;
      $display("FAIL eq_layer0 not held at cycle %0d", cycle);
    end
  end

  initial begin
    rst_n = 1'b0;
    lane_valid = '0;
    symbol_slot = 5'd7;
    symbol_number = 4'd9;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int t = 0; t < 200; t++) begin
      int lane;
      int latency;
      lane = t % LANES;
      latency = 30 + $urandom_range(0, 20);
      if (latency < expected_min) expected_min = latency;
      if (latency > expected_max) expected_max = latency;
      repeat ($urandom_range(10, 14)) @(negedge clk);
      fifo_tone.push_back(10'(t));
      fifo_stamp.push_back(7'(cycle + 2 - latency));
      update_head();
      lane_valid[lane] = 1'b1;
      lane_layer0[lane] = $urandom;
      lane_layer1[lane] = $urandom;
      lane_sinr0[lane] = 16'($urandom);
      lane_sinr1[lane] = 16'($urandom);
      for (int other = 0; other < LANES; other++) begin
        if (other != lane) begin
          lane_layer0[other] = $urandom;
        end
      end
      sent_layer0.push_back(lane_layer0[lane]);
      sent_cycle.push_back(cycle);
      sent_tone.push_back(t);
      @(negedge clk);
      lane_valid = '0;
      lane_layer0[lane] = $urandom;
    end
    repeat (5) @(negedge clk);

    // Stamps were chosen so that each tone's latency is known
    if (!latency_seen || latency_min != 7'(expected_min) || latency_max != 7'(expected_max)) begin
      errors++;
      $display("FAIL latency %0d..%0d, expected %0d..%0d", latency_min, latency_max, expected_min, expected_max);
    end
    if (tones != 200 || fifo_tone.size() != 0) begin
      errors++;
      $display("FAIL %0d tones out, %0d left in the FIFO", tones, fifo_tone.size());
    end
    if (errors == 0) begin
      $display("PASS output_stage_tb: %0d tones, latency %0d..%0d", tones, latency_min, latency_max);
    end else begin
      $display("FAIL output_stage_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
