// Unit bench of the estimate buffer: ring points, writes, clears, valid bits and read timing
module estimate_buffer_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic         rst_n = 1'b0;
  logic         event_start = 1'b0;
  logic         event_bank = 1'b0;
  logic         event_dmrs = 1'b0;
  logic         event_empty = 1'b0;
  logic [8:0]   estimate_base = '0;
  logic         estimate_write_valid = 1'b0;
  logic         estimate_write_bank = 1'b0;
  logic [7:0]   estimate_write_point = '0;
  logic [255:0] estimate_write_data = '0;
  logic         estimate_write_busy;
  logic         estimate_clear = 1'b0;
  logic         estimate_clear_bank = 1'b0;
  logic [7:0]   estimate_clear_low = '0;
  logic [7:0]   estimate_clear_high = '0;
  logic         estimate_read_valid = 1'b0;
  logic [9:0]   estimate_read_word = '0;
  logic         estimate_read_zero = 1'b0;
  logic [127:0] est_data;
  logic         busy;

  estimate_buffer u_estimate_buffer (.*, .scan_en(1'b0));

  // Reference words and valid bits of the ring, and the range of the DMRS
  // symbol in each estimate slot. A START leaves the words and bits as they are.
  logic [127:0] content [768];
  bit           point_valid [384];
  int ring = 0;
  int base [2] = '{0, 0};
  int range [2] = '{0, 0};
  int final_points [2] = '{0, 0};
  int errors = 0;
  int reads_checked = 0;
  int zero_reads = 0;
  int cycle = 0;

  initial begin
    for (int w = 0; w < 768; w++) begin
      content[w] = '0;
    end
    for (int p = 0; p < 384; p++) begin
      point_valid[p] = 1'b0;
    end
  end

  function automatic int point_of(input logic bank, input int rank);
    return (base[bank] + rank) % 384;
  endfunction

  function automatic int word_of(input logic bank, input int rank, input int layer);
    return 2 * point_of(bank, rank) + layer;
  endfunction

  function automatic bit in_range(input logic bank, input int word);
    return (word / 2 - base[bank] + 384) % 384 < range[bank];
  endfunction

  typedef struct {
    int           due;
    int           word;
    logic [127:0] data;
  } read_t;
  read_t reads [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void issue_read(input int word, input logic zero);
    read_t item;
    item.word = word;
    item.due = cycle + 4;
    item.data = (zero || !point_valid[word / 2]) ? '0 : content[word];
    estimate_read_valid = 1'b1;
    estimate_read_word = 10'(word);
    estimate_read_zero = zero;
    reads.push_back(item);
  endfunction

  // Reads of final points at random, as the lanes issue them, some of them
  // zeroed as for the symbols after a lost DMRS symbol
  logic random_reads = 1'b0;
  always @(negedge clk) begin
    if (random_reads) begin
      int e;
      estimate_read_valid = 1'b0;
      e = $urandom_range(1);
      if ($urandom_range(1) == 0 && final_points[e] != 0) begin
        issue_read(word_of(1'(e), $urandom_range(final_points[e] - 1), $urandom_range(1)), $urandom_range(15) == 0);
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
      if (item.data == '0) begin
        zero_reads++;
      end
      reads_checked++;
    end
  end

  // A DMRS symbol with tones takes its points from the ring's next free one,
  // as the lane scheduler hands them out
  task automatic start(input logic bank, input logic empty, input int points);
    event_start = 1'b1;
    event_bank = bank;
    event_dmrs = 1'b1;
    event_empty = empty;
    estimate_base = 9'(ring);
    if (!empty) begin
      base[bank] = ring;
      range[bank] = points;
      ring = (ring + points) % 384;
    end
    @(negedge clk);
    event_start = 1'b0;
    event_empty = 1'b0;
  endtask

  task automatic clear(input logic bank, input int low, input int high);
    estimate_clear = 1'b1;
    estimate_clear_bank = bank;
    estimate_clear_low = 8'(low);
    estimate_clear_high = 8'(high);
    for (int p = low; p < high; p++) begin
      point_valid[point_of(bank, p)] = 1'b0;
    end
    @(negedge clk);
    estimate_clear = 1'b0;
  endtask

  task automatic read_all(input logic zero_bank, input logic zero);
    random_reads = 1'b0;
    @(negedge clk);
    for (int w = 0; w < 768; w++) begin
      issue_read(w, zero && in_range(zero_bank, w));
      @(negedge clk);
    end
    estimate_read_valid = 1'b0;
    estimate_read_zero = 1'b0;
    repeat (6) @(negedge clk);
    random_reads = 1'b1;
  endtask

  // One DMRS symbol of the given points: points in increasing order, some that
  // never form and are cleared as the symbol passes them or at its CLOSE
  task automatic symbol(input logic bank, input int points, input int density);
    int skipped;
    start(bank, 1'b0, points);
    final_points[bank] = 0;
    skipped = 0;

    // The points of the symbol before still read as they were
    read_all(bank, 1'b0);
    for (int m = 0; m < points; m++) begin
      if ($urandom_range(99) < density) begin
        if (skipped < m) begin
          clear(bank, skipped, m);
          final_points[bank] = m;
        end
        estimate_write_valid = 1'b1;
        estimate_write_bank = bank;
        estimate_write_point = 8'(m);
        for (int k = 0; k < 8; k++) begin
          estimate_write_data[32 * k +: 32] = $urandom;
        end
        content[word_of(bank, m, 0)] = estimate_write_data[127:0];
        content[word_of(bank, m, 1)] = estimate_write_data[255:128];
        @(negedge clk);
        estimate_write_valid = 1'b0;

        // A symbol without tones takes no slot, so the write goes on
        if ($urandom_range(9) == 0) begin
          start(bank, 1'b1, 0);
        end
        while (estimate_write_busy) begin
          @(negedge clk);
        end
        point_valid[point_of(bank, m)] = 1'b1;
        final_points[bank] = m + 1;
        skipped = m + 1;
        repeat ($urandom_range(14, 30)) @(negedge clk);
      end
    end
    if (skipped < points) begin
      clear(bank, skipped, points);
    end
    final_points[bank] = points;

    // A late write for the other slot, to a point that its last symbol
    // cleared, is dropped when the next symbol takes that slot. The read
    // holds back the second word until the take. That take gets no points,
    // and the next symbol in the slot takes the same base again.
    random_reads = 1'b0;
    @(negedge clk);
    estimate_read_valid = 1'b0;
    clear(~bank, 7, 8);
    estimate_write_valid = 1'b1;
    estimate_write_bank = ~bank;
    estimate_write_point = 8'd7;
    @(negedge clk);
    estimate_write_valid = 1'b0;
    estimate_read_valid = 1'b1;
    estimate_read_word = 10'(word_of(~bank, 7, 0));
    @(negedge clk);
    estimate_read_valid = 1'b0;
    start(~bank, 1'b0, 0);
    repeat (8) @(negedge clk);
    random_reads = 1'b1;
  endtask

  // The estimates of a lost DMRS symbol read as zero for the symbols that
  // use it, also for a point written after its close
  task automatic lose(input logic bank);
    random_reads = 1'b0;
    @(negedge clk);
    estimate_read_valid = 1'b0;
    estimate_write_valid = 1'b1;
    estimate_write_bank = bank;
    estimate_write_point = 8'd3;
    estimate_write_data = {8{$urandom}};
    content[word_of(bank, 3, 0)] = estimate_write_data[127:0];
    content[word_of(bank, 3, 1)] = estimate_write_data[255:128];
    @(negedge clk);
    estimate_write_valid = 1'b0;
    while (estimate_write_busy) begin
      @(negedge clk);
    end
    point_valid[point_of(bank, 3)] = 1'b1;
    read_all(bank, 1'b1);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Slot 1 takes base 0 before its first symbol, so the first late write has a place
    start(1'b1, 1'b0, 0);
    random_reads = 1'b1;

    // The fourth symbol runs past point 383 into point 0
    symbol(1'b0, 192, 100);
    read_all(1'b0, 1'b0);
    symbol(1'b1, 150, 70);
    read_all(1'b0, 1'b0);
    symbol(1'b0, 15, 20);
    symbol(1'b1, 192, 90);
    read_all(1'b0, 1'b0);
    lose(1'b1);
    read_all(1'b0, 1'b0);
    symbol(1'b1, 3, 60);
    read_all(1'b0, 1'b0);

    // Clears across point 383: the CLOSE of a symbol that formed no point, and
    // then points passed without forming them
    symbol(1'b0, 192, 100);
    symbol(1'b1, 40, 0);
    read_all(1'b0, 1'b0);
    symbol(1'b0, 60, 25);
    symbol(1'b1, 192, 100);
    symbol(1'b0, 150, 30);
    read_all(1'b0, 1'b0);

    if (reads_checked < 3000) begin
      $display("FAIL: only %0d reads checked", reads_checked);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS estimate_buffer_tb: %0d reads, %0d of them zero", reads_checked, zero_reads);
    end else begin
      $display("FAIL estimate_buffer_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
