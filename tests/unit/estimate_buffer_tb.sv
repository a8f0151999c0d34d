// Unit bench of the estimate buffer: point writes, valid bits and read timing
module estimate_buffer_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic         rst_n = 1'b0;
  logic         event_start = 1'b0;
  logic         event_close = 1'b0;
  logic         event_bank = 1'b0;
  logic         event_dmrs = 1'b0;
  logic         event_lost = 1'b0;
  logic         estimate_write_valid = 1'b0;
  logic         estimate_write_bank = 1'b0;
  logic [7:0]   estimate_write_point = '0;
  logic [255:0] estimate_write_data = '0;
  logic         estimate_write_busy;
  logic         estimate_read_valid = 1'b0;
  logic [9:0]   estimate_read_word = '0;
  logic [127:0] est_data;

  estimate_buffer u_estimate_buffer (.*, .scan_en(1'b0));

  // Reference words of both estimate slots, and the points known final
  logic [127:0] content [768];
  int final_points [2] = '{0, 0};
  int errors = 0;
  int reads_checked = 0;
  int cycle = 0;

  typedef struct {
    int           due;
    int           word;
    logic [127:0] data;
  } read_t;
  read_t reads [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Reads of final points at random, as the lanes issue them
  logic random_reads = 1'b0;
  always @(negedge clk) begin
    if (random_reads) begin
      int e;
      estimate_read_valid = 1'b0;
      e = $urandom_range(1);
      if ($urandom_range(1) == 0 && final_points[e] != 0) begin
        read_t item;
        item.word = 384 * e + 2 * $urandom_range(final_points[e] - 1) + $urandom_range(1);
        item.due = cycle + 4;
        item.data = content[item.word];
        estimate_read_valid = 1'b1;
        estimate_read_word = 10'(item.word);
        reads.push_back(item);
      end
    end
  end

  always @(negedge clk) begin
    while (reads.size() != 0 && reads[0].due == cycle) begin
      read_t item;
      item = reads.pop_front();
      if (est_data !== item.data) begin
        $display("FAIL: word %0d read %h, expected %h", item.word, est_data, item.data);
        errors++;
      end
      reads_checked++;
    end
  end

  task automatic start(input logic bank);
    event_start = 1'b1;
    event_bank = bank;
    event_dmrs = 1'b1;
    for (int w = 0; w < 384; w++) begin
      content[384 * bank + w] = '0;
    end
    final_points[bank] = 0;
    @(negedge clk);
    event_start = 1'b0;
  endtask

  // One DMRS symbol: points in increasing order, some that never form
  task automatic symbol(input logic bank, input int density);
    start(bank);
    for (int m = 0; m < 192; m++) begin
      if ($urandom_range(99) < density) begin
        estimate_write_valid = 1'b1;
        estimate_write_bank = bank;
        estimate_write_point = 8'(m);
        for (int k = 0; k < 8; k++) begin
          estimate_write_data[32 * k +: 32] = $urandom;
        end
        content[384 * bank + 2 * m] = estimate_write_data[127:0];
        content[384 * bank + 2 * m + 1] = estimate_write_data[255:128];
        @(negedge clk);
        estimate_write_valid = 1'b0;
        while (estimate_write_busy) begin
          @(negedge clk);
        end
        final_points[bank] = m + 1;
        repeat ($urandom_range(14, 30)) @(negedge clk);
      end else begin
        final_points[bank] = m + 1;
      end
    end
    // A late write for the slot is dropped when the next symbol takes it
    estimate_write_valid = 1'b1;
    estimate_write_bank = ~bank;
    estimate_write_point = 8'd7;
    @(negedge clk);
    estimate_write_valid = 1'b0;
    random_reads = 1'b0;
    estimate_read_valid = 1'b1;
    estimate_read_word = 10'(384 * (~bank));
    @(negedge clk);
    estimate_read_valid = 1'b0;
    start(~bank);
    repeat (8) @(negedge clk);
    random_reads = 1'b1;
    final_points[~bank] = 0;
  endtask

  // A lost DMRS symbol reads as zero, also for a point written after its close
  task automatic lose(input logic bank);
    random_reads = 1'b0;
    @(negedge clk);
    estimate_read_valid = 1'b0;
    event_close = 1'b1;
    event_bank = bank;
    event_dmrs = 1'b1;
    event_lost = 1'b1;
    for (int w = 0; w < 384; w++) begin
      content[384 * bank + w] = '0;
    end
    @(negedge clk);
    event_close = 1'b0;
    event_lost = 1'b0;
    estimate_write_valid = 1'b1;
    estimate_write_bank = bank;
    estimate_write_point = 8'd3;
    estimate_write_data = {8{$urandom}};
    @(negedge clk);
    estimate_write_valid = 1'b0;
    while (estimate_write_busy) begin
      @(negedge clk);
    end
    random_reads = 1'b1;
  endtask

  task automatic read_all();
    random_reads = 1'b0;
    @(negedge clk);
    for (int w = 0; w < 768; w++) begin
      read_t item;
      estimate_read_valid = 1'b1;
      estimate_read_word = 10'(w);
      item.due = cycle + 4;
      item.word = w;
      item.data = content[w];
      reads.push_back(item);
      @(negedge clk);
    end
    estimate_read_valid = 1'b0;
    repeat (6) @(negedge clk);
    random_reads = 1'b1;
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    random_reads = 1'b1;

    symbol(1'b0, 100);
    read_all();
    symbol(1'b1, 70);
    read_all();
    symbol(1'b0, 20);
    symbol(1'b1, 90);
    read_all();
    lose(1'b1);
    read_all();
    symbol(1'b1, 60);
    read_all();

    if (reads_checked < 3000) begin
      $display("FAIL: only %0d reads checked", reads_checked);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS estimate_buffer_tb: %0d reads", reads_checked);
    end else begin
      $display("FAIL estimate_buffer_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
