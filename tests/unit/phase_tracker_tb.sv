// Unit bench of the phase tracker against vectors from the reference model
module phase_tracker_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic               rst_n;
  logic               phase_reset;
  logic               phase_sums_valid;
  logic signed [39:0] sum_pi0;
  logic signed [39:0] sum_dd0;
  logic signed [39:0] sum_pi1;
  logic signed [39:0] sum_dd1;
  logic        [15:0] phase_gain;
  logic signed [15:0] cos0;
  logic signed [15:0] sin0;
  logic signed [15:0] cos1;
  logic signed [15:0] sin1;
  logic               phase_updated;
  logic               unit_busy;

  phase_tracker u_phase_tracker (.*);

  string path;
  int    file;
  int    is_reset;
  logic [15:0] expected [4];
  int    errors = 0;
  int    updates = 0;
  int    cycles;
  int    latency_max = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL phase_tracker_tb: no +vectors file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL phase_tracker_tb: cannot open %s", path);
    end
    rst_n = 1'b0;
    phase_reset = 1'b0;
    phase_sums_valid = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while ($fscanf(file, "%d %h %h %h %h %h %h %h %h %h", is_reset, sum_pi0, sum_dd0, sum_pi1, sum_dd1,
                   phase_gain, expected[0], expected[1], expected[2], expected[3]) == 10) begin
      @(negedge clk);
      if (is_reset != 0) begin
        phase_reset = 1'b1;
        @(negedge clk);
        phase_reset = 1'b0;
      end else begin
        phase_sums_valid = 1'b1;
        @(negedge clk);
        phase_sums_valid = 1'b0;
        sum_pi0 = 'x;
        sum_dd0 = 'x;
        sum_pi1 = 'x;
        sum_dd1 = 'x;
        phase_gain = 'x;
        cycles = 1;
        while (!phase_updated) begin
          @(negedge clk);
          cycles++;
          if (cycles > 100) begin
            $fatal(1, "FAIL phase_tracker_tb: no phase_updated");
          end
        end
        if (cycles > latency_max) begin
          latency_max = cycles;
        end
        updates++;
      end
      if ({cos0, sin0, cos1, sin1} !== {expected[0], expected[1], expected[2], expected[3]}) begin
        if (errors < 10) begin
          $display("FAIL update %0d: got %0d %0d %0d %0d, expected %0d %0d %0d %0d", updates,
                   cos0, sin0, cos1, sin1, $signed(expected[0]), $signed(expected[1]),
                   $signed(expected[2]), $signed(expected[3]));
        end
        errors++;
      end
    end

    if (updates == 0) begin
      $fatal(1, "FAIL phase_tracker_tb: no vectors read");
    end
    if (errors == 0) begin
      $display("PASS phase_tracker_tb: %0d updates, latency %0d cycles from phase_sums_valid", updates, latency_max);
    end else begin
      $display("FAIL phase_tracker_tb: %0d of %0d mismatches", errors, updates);
    end
    $finish;
  end

endmodule
