// Exhaustive unit bench of the slicer against the reference model
module slicer_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [1:0]         modulation;
  logic signed [15:0] value;
  logic signed [13:0] decision;
  logic signed [15:0] error;

  slicer u_slicer (
    .clk          (clk),
    .load_level   (1'b1),
    .load_decision(1'b1),
    .modulation   (modulation),
    .value        (value),
    .decision     (decision),
    .error        (error)
  );

  string path;
  int    file;
  int    mod;
  logic [15:0] next_value;
  logic [15:0] expected_decision;
  logic [15:0] expected_error;
  int    errors = 0;
  int    count = 0;

  // Each value is held for the two stages
  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL slicer_tb: no +vectors file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL slicer_tb: cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h %h", mod, next_value, expected_decision, expected_error) == 4) begin
      @(negedge clk);
      modulation = 2'(mod);
      value = next_value;
      repeat (2) @(negedge clk);
      if (16'(decision) !== expected_decision || error !== expected_error) begin
        if (errors < 10) begin
          $display("FAIL modulation %0d value %0d: %0d %0d", mod, value, decision, error);
        end
        errors++;
      end
      count++;
    end
    if (count != 4 * 65536) begin
      $fatal(1, "FAIL slicer_tb: %0d vectors read", count);
    end
    if (errors == 0) begin
      $display("PASS slicer_tb: %0d values", count);
    end else begin
      $display("FAIL slicer_tb: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
