// Unit bench of the weight store: framing against the model, window and reset rules
module weight_store_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic         rst_n = 1'b0;
  logic         rst_n_raw = 1'b0;
  logic         weight_valid = 1'b0;
  logic         weight_ready;
  logic [63:0]  weight_data = '0;
  logic         weight_first = 1'b0;
  logic         weight_last = 1'b0;
  logic         tone_valid = 1'b0;
  logic         slot_active = 1'b0;
  logic         slot_combined = 1'b1;
  logic         weight_read_valid = 1'b0;
  logic [7:0]   weight_read_address = '0;
  logic [191:0] weight_read_data;
  logic         status_weight_error;
  logic         busy;
  logic         status_next;

  weight_store u_weight_store (.*, .port_clk(clk), .scan_en(1'b0));

  int errors = 0;
  int error_count = 0;
  logic window_before = 1'b0;
  logic offered = 1'b0;

  // Count errors since reset and check weight_ready against the window of the
  // cycle before and the beat offered two cycles before. The clock is ungated
  // here, so ready follows weight_valid by exactly two cycles.
  always @(posedge clk) begin
    if (!rst_n) begin
      error_count = 0;
    end else if (status_weight_error) begin
      error_count++;
    end
    window_before <= rst_n & ~slot_active & slot_combined & ~tone_valid & offered;
    offered <= rst_n & weight_valid;
  end

  always @(negedge clk) begin
    if (weight_ready !== (window_before & rst_n_raw)) begin
      $display("FAIL: weight_ready %b at %0t", weight_ready, $time);
      errors++;
    end
  end

  // The window moves at random while beats are offered
  always @(negedge clk) begin
    tone_valid = ($urandom_range(9) == 0);
    slot_active = ($urandom_range(7) == 0);
    slot_combined = ($urandom_range(7) != 0);
  end

  task automatic send(input logic [63:0] data, input logic first, input logic last);
    weight_valid = 1'b1;
    weight_data = data;
    weight_first = first;
    weight_last = last;
    do begin
      @(posedge clk);
    end while (!weight_ready);
    @(negedge clk);
    weight_valid = 1'b0;
    weight_data = ~data;
  endtask

  initial begin
    string path;
    string kind;
    int file;
    logic [63:0] data;
    int first;
    int last;
    int known;
    logic [191:0] word;
    int expected_errors;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL: no +vectors file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish;
    end

    repeat (3) @(negedge clk);
    rst_n_raw = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    while ($fscanf(file, "%s", kind) == 1) begin
      if (kind == "B") begin
        void'($fscanf(file, "%h %d %d", data, first, last));
        send(data, first[0], last[0]);
      end else if (kind == "R") begin
        // Beats are refused from the first cycle of the reset
        @(negedge clk);
        rst_n_raw = 1'b0;
        weight_valid = 1'b1;
        #1;
        if (weight_ready !== 1'b0) begin
          $display("FAIL: weight_ready high in reset");
          errors++;
        end
        @(negedge clk);
        weight_valid = 1'b0;
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n_raw = 1'b1;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
      end else if (kind == "W") begin
        break;
      end
    end

    // Read back every word the model knows
    repeat (4) @(negedge clk);
    for (int w = 0; w < 256; w++) begin
      if (w > 0) begin
        void'($fscanf(file, "%s", kind));
      end
      void'($fscanf(file, "%d %h", known, word));
      weight_read_valid = 1'b1;
      weight_read_address = 8'(w);
      @(negedge clk);
      weight_read_valid = 1'b0;
      @(negedge clk);
      if (known != 0 && weight_read_data !== word) begin
        $display("FAIL: word %0d is %h, expected %h", w, weight_read_data, word);
        errors++;
      end
    end
    void'($fscanf(file, "%s %d", kind, expected_errors));
    if (error_count != expected_errors) begin
      $display("FAIL: %0d weight errors, expected %0d", error_count, expected_errors);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS weight_store_tb: %0d framing errors", error_count);
    end else begin
      $display("FAIL weight_store_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
