// Unit bench of the accumulator store against the reference model's saturating sums
module accumulator_store_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic         rst_n;
  logic         update_valid;
  logic [5:0]   update_rb;
  logic         update_first;
  logic [239:0] update_word;
  logic         read_valid;
  logic [5:0]   read_rb;
  logic         read_grant;
  logic         read_data_valid;
  logic [255:0] read_data;
  logic         unit_busy;

  accumulator_store u_accumulator_store (
    .scan_en(1'b0),
    .*
  );

  string path;
  int    file;
  int    rb;
  int    first;
  logic [239:0] sums;
  logic [239:0] expected;
  int    errors = 0;
  int    count = 0;
  int    waited;

  // Each update is read back, with the read offered right after the update
  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL accumulator_store_tb: no +vectors file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL accumulator_store_tb: cannot open %s", path);
    end
    rst_n = 1'b0;
    update_valid = 1'b0;
    read_valid = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while ($fscanf(file, "%h %h %h %h", rb, first, sums, expected) == 4) begin
      @(negedge clk);
      update_valid = 1'b1;
      update_rb = 6'(rb);
      update_first = first[0];
      update_word = sums;
      @(negedge clk);
      update_valid = 1'b0;
      update_word = 'x;
      read_valid = 1'b1;
      read_rb = 6'(rb);
      waited = 0;
      while (!read_grant) begin
        @(negedge clk);
        waited++;
      end
      @(negedge clk);
      read_valid = 1'b0;
      @(negedge clk);
      if (!read_data_valid || read_data !== {16'd0, expected} || (first == 0 && waited < 3) || (first != 0 && waited != 1)) begin
        if (errors < 10) begin
          $display("FAIL update %0d of RB %0d: %h, expected %h", count, rb, read_data[239:0], expected);
        end
        errors++;
      end
      count++;
    end
    if (count == 0) begin
      $fatal(1, "FAIL accumulator_store_tb: no vectors read");
    end
    if (errors == 0) begin
      $display("PASS accumulator_store_tb: %0d updates", count);
    end else begin
      $display("FAIL accumulator_store_tb: %0d of %0d mismatches", errors, count);
    end
    $finish;
  end

endmodule
