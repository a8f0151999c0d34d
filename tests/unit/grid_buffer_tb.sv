// Unit bench of the grid buffer: words, valid bits, progress and read timing
module grid_buffer_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic         rst_n = 1'b0;
  logic         event_start = 1'b0;
  logic [4:0]   event_slot = '0;
  logic [3:0]   event_symbol = '0;
  logic         event_bank = 1'b0;
  logic         event_dmrs = 1'b0;
  logic [1:0]   grid_discard = '0;
  logic         beam_valid = 1'b0;
  logic [127:0] beam_data = '0;
  logic [9:0]   beam_tone = '0;
  logic [3:0]   beam_symbol = '0;
  logic [4:0]   beam_slot = '0;
  logic         beam_dmrs = 1'b0;
  logic         beam_bank = 1'b0;
  logic         grid_read_valid = 1'b0;
  logic         grid_read_bank = 1'b0;
  logic [9:0]   grid_read_tone = '0;
  logic [127:0] grid_data;
  logic [1:0][9:0] grid_final;

  grid_buffer u_grid_buffer (.*, .scan_en(1'b0));

  // Reference content of both grid slots, as reads return it: a word is zero
  // from reset, after the read of its odd tone and after a discard
  logic [127:0] content [2][768];
  int           even_written [2] = '{-1, -1};
  logic [1:0]   discarded = '0;

  initial begin
    for (int g = 0; g < 2; g++) begin
      for (int t = 0; t < 768; t++) begin
        content[g][t] = '0;
      end
    end
  end

  function automatic void clear_word(input logic bank, input logic [9:0] tone);
    content[bank][{tone[9:1], 1'b0}] = '0;
    content[bank][{tone[9:1], 1'b1}] = '0;
  endfunction
  int errors = 0;
  int reads_checked = 0;
  int cycle = 0;
  logic [1:0][9:0] final_before = '0;
  logic [1:0]      taken_before = '0;

  typedef struct {
    int           due;
    logic         bank;
    logic [9:0]   tone;
    logic [127:0] data;
  } read_t;
  read_t reads [$];

  function automatic logic [127:0] random_beams();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Reads of final tones at random, checked four cycles later
  logic random_reads = 1'b0;
  always @(negedge clk) begin
    if (random_reads) begin
      grid_read_valid = 1'b0;
    end
    if (random_reads && $urandom_range(2) == 0) begin
      read_t item;
      grid_read_bank = 1'($urandom);
      if (grid_final[grid_read_bank] != 0) begin
        grid_read_tone = 10'($urandom_range(int'(grid_final[grid_read_bank]) - 1));
        grid_read_valid = 1'b1;
        item.due = cycle + 4;
        item.bank = grid_read_bank;
        item.tone = grid_read_tone;
        item.data = content[grid_read_bank][grid_read_tone];
        reads.push_back(item);
        if (grid_read_tone[0]) begin
          clear_word(grid_read_bank, grid_read_tone);
        end
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    while (reads.size() != 0 && reads[0].due == cycle) begin
      read_t item;
      item = reads.pop_front();
      if (grid_data !== item.data) begin
        $display("FAIL: slot %0d tone %0d read %h, expected %h", item.bank, item.tone, grid_data, item.data);
        errors++;
      end
      reads_checked++;
    end
    for (int g = 0; g < 2; g++) begin
      if (grid_final[g] < final_before[g] && !taken_before[g]) begin
        $display("FAIL: grid_final[%0d] went back", g);
        errors++;
      end
    end
    final_before = grid_final;
    taken_before[0] = event_start & ~event_dmrs & ~event_bank;
    taken_before[1] = event_start & ~event_dmrs & event_bank;
  end

  task automatic start(input logic [4:0] slot, input logic [3:0] symbol, input logic bank, input logic dmrs);
    event_start = 1'b1;
    event_slot = slot;
    event_symbol = symbol;
    event_bank = bank;
    event_dmrs = dmrs;
    if (!dmrs) begin
      even_written[bank] = -1;
      discarded[bank] = 1'b0;
    end
    @(negedge clk);
    event_start = 1'b0;
  endtask

  task automatic beam(input logic [4:0] slot, input logic [3:0] symbol, input logic bank,
                      input logic dmrs, input int tone, input logic kept);
    beam_valid = 1'b1;
    beam_slot = slot;
    beam_symbol = symbol;
    beam_bank = bank;
    beam_dmrs = dmrs;
    beam_tone = 10'(tone);
    beam_data = random_beams();
    if (kept && !discarded[bank]) begin
      content[bank][tone] = beam_data;
      if (tone % 2 == 0) begin
        content[bank][tone + 1] = '0;
        even_written[bank] = tone;
      end else if (even_written[bank] != tone - 1) begin
        content[bank][tone - 1] = '0;
      end
    end
    @(negedge clk);
    beam_valid = 1'b0;
  endtask

  // One symbol: tones in increasing order at random spacing, some missing
  task automatic symbol(input logic [4:0] slot, input logic [3:0] number, input logic bank, input int density);
    start(slot, number, bank, 1'b0);
    for (int t = 0; t < 768; t++) begin
      if ($urandom_range(99) < density) begin
        beam(slot, number, bank, 1'b0, t, 1'b1);
        repeat ($urandom_range(15, 20)) @(negedge clk);
        // A DMRS beam and a beam of an older symbol now and then, both ignored
        if ($urandom_range(19) == 0) begin
          beam(slot, number, bank, 1'b1, t, 1'b0);
          repeat (15) @(negedge clk);
        end
        if ($urandom_range(19) == 0) begin
          beam(slot, 4'(number - 2), bank, 1'b0, t, 1'b0);
          repeat (15) @(negedge clk);
        end
      end
    end
    repeat (8) @(negedge clk);
  endtask

  // The last tones of a symbol are read after the next symbol has taken its
  // grid slot, while that symbol's first tones arrive
  task automatic read_one(input logic bank, input int tone);
    read_t item;
    grid_read_valid = 1'b1;
    grid_read_bank = bank;
    grid_read_tone = 10'(tone);
    item.due = cycle + 4;
    item.bank = bank;
    item.tone = 10'(tone);
    item.data = content[bank][tone];
    reads.push_back(item);
    if (tone % 2 == 1) begin
      clear_word(bank, 10'(tone));
    end
    @(negedge clk);
    grid_read_valid = 1'b0;
  endtask

  task automatic handover(input logic [4:0] slot, input logic [3:0] number, input logic bank, input int tail);
    random_reads = 1'b0;
    @(negedge clk);
    for (int t = 0; t < 768 - tail; t++) begin
      read_one(bank, t);
    end
    start(slot, number, bank, 1'b0);
    fork
      for (int t = 0; t < 2 * tail; t++) begin
        if (t % 7 != 3) begin
          beam(slot, number, bank, 1'b0, t, 1'b1);
        end
        repeat (15) @(negedge clk);
      end
      for (int t = 768 - tail; t < 768; t++) begin
        repeat (3) @(negedge clk);
        read_one(bank, t);
        repeat (12) @(negedge clk);
      end
    join
    repeat (8) @(negedge clk);
    for (int t = 0; t < int'(grid_final[bank]); t++) begin
      read_one(bank, t);
    end
    repeat (6) @(negedge clk);
    random_reads = 1'b1;
  endtask

  // A discarded symbol reads as zero and writes nothing more
  task automatic discard(input logic [4:0] slot, input logic [3:0] number, input logic bank);
    random_reads = 1'b0;
    @(negedge clk);
    grid_read_valid = 1'b0;
    grid_discard[bank] = 1'b1;
    discarded[bank] = 1'b1;
    for (int t = 0; t < 768; t++) begin
      content[bank][t] = '0;
    end
    @(negedge clk);
    grid_discard = '0;
    for (int t = 700; t < 710; t++) begin
      beam(slot, number, bank, 1'b0, t, 1'b1);
      repeat (15) @(negedge clk);
    end
    for (int t = 0; t < 768; t++) begin
      read_one(bank, t);
    end
    repeat (6) @(negedge clk);
    random_reads = 1'b1;
  endtask

  // Every final tone of a grid slot once the symbol is complete
  task automatic read_all(input logic bank);
    random_reads = 1'b0;
    @(negedge clk);
    for (int t = 0; t < int'(grid_final[bank]); t++) begin
      read_t item;
      grid_read_valid = 1'b1;
      grid_read_bank = bank;
      grid_read_tone = 10'(t);
      item.due = cycle + 4;
      item.bank = bank;
      item.tone = 10'(t);
      item.data = content[bank][t];
      reads.push_back(item);
      if (t % 2 == 1) begin
        clear_word(bank, 10'(t));
      end
      @(negedge clk);
    end
    grid_read_valid = 1'b0;
    repeat (6) @(negedge clk);
    random_reads = 1'b1;
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    random_reads = 1'b1;

    symbol(5'd3, 4'd0, 1'b0, 100);
    read_all(1'b0);
    symbol(5'd3, 4'd1, 1'b1, 60);
    read_all(1'b0);
    read_all(1'b1);
    symbol(5'd3, 4'd3, 1'b0, 30);
    read_all(1'b0);
    symbol(5'd3, 4'd4, 1'b1, 95);
    symbol(5'd4, 4'd0, 1'b0, 5);
    read_all(1'b0);
    read_all(1'b1);
    handover(5'd4, 4'd1, 1'b1, 40);
    symbol(5'd4, 4'd3, 1'b0, 70);
    handover(5'd4, 4'd4, 1'b0, 100);
    symbol(5'd4, 4'd6, 1'b1, 80);
    discard(5'd4, 4'd6, 1'b1);
    symbol(5'd4, 4'd9, 1'b1, 10);
    read_all(1'b1);

    if (reads_checked < 4000) begin
      $display("FAIL: only %0d reads checked", reads_checked);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS grid_buffer_tb: %0d reads", reads_checked);
    end else begin
      $display("FAIL grid_buffer_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
