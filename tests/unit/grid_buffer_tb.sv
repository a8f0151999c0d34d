// Unit bench of the grid buffer: ring words, valid bits, sweeps, progress and read timing
module grid_buffer_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic         rst_n = 1'b0;
  logic         event_start = 1'b0;
  logic [4:0]   event_slot = '0;
  logic [3:0]   event_symbol = '0;
  logic         event_bank = 1'b0;
  logic         event_dmrs = 1'b0;
  logic         event_empty = 1'b0;
  logic [9:0]   grid_base = '0;
  logic [1:0]   grid_discard = '0;
  logic         grid_sweep = 1'b0;
  logic [9:0]   grid_sweep_start = '0;
  logic [9:0]   grid_sweep_end = '0;
  logic         beam_valid = 1'b0;
  logic [127:0] beam_data = '0;
  logic [9:0]   beam_tone = '0;
  logic [3:0]   beam_symbol = '0;
  logic [4:0]   beam_slot = '0;
  logic         beam_dmrs = 1'b0;
  logic         beam_bank = 1'b0;
  logic [9:0]   beam_rank = '0;
  logic         grid_read_valid = 1'b0;
  logic [9:0]   grid_read_word = '0;
  logic         grid_read_half = 1'b0;
  logic         grid_read_empty = 1'b0;
  logic [127:0] grid_data;
  logic [1:0][9:0] grid_final;
  logic         busy;

  grid_buffer u_grid_buffer (.*, .scan_en(1'b0));

  // Reference ring as reads return it: a word reads as zero from reset, after
  // the read of its odd half and after a sweep
  logic [255:0] word_data [768];
  bit           word_valid [768];

  initial begin
    for (int w = 0; w < 768; w++) begin
      word_data[w] = '0;
      word_valid[w] = 1'b0;
    end
  end

  // Owner of each grid slot as the scheduler gave it out
  int          owner_slot [2] = '{-1, -1};
  int          owner_symbol [2] = '{-1, -1};
  int          owner_base [2] = '{0, 0};
  logic [63:0] owner_alloc [2] = '{64'd0, 64'd0};
  logic [1:0]  discarded = '0;
  int          next_base = 700;

  // Even neighbour as the buffer keeps it for the next odd tone
  int           even_bank = -1;
  int           even_tone = -1;
  logic [127:0] even_data;

  function automatic int rank_of(input logic [63:0] alloc, input int tone);
    int below;
    below = 0;
    for (int rb = 0; rb < tone / 12; rb++) begin
      below += int'(alloc[rb]);
    end
    return 12 * below + tone % 12;
  endfunction

  function automatic int word_of(input int base, input int rank);
    return (base + rank / 2) % 768;
  endfunction

  function automatic int words_of(input logic [63:0] alloc);
    return 6 * $countones(alloc);
  endfunction

  int errors = 0;
  int reads_checked = 0;
  int empty_reads = 0;
  int cycle = 0;
  logic [1:0][9:0] final_before = '0;
  logic [1:0]      taken_before = '0;

  typedef struct {
    int           due;
    int           word;
    logic         half;
    logic [127:0] data;
  } read_t;
  read_t reads [$];

  function automatic logic [127:0] random_beams();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // One read of a ring word, checked four cycles later
  function automatic void issue_read(input int word, input logic half, input logic empty);
    read_t item;
    grid_read_valid = 1'b1;
    grid_read_word = 10'(word);
    grid_read_half = half;
    grid_read_empty = empty;
    item.due = cycle + 4;
    item.word = word;
    item.half = half;
    if (empty || !word_valid[word]) begin
      item.data = '0;
    end else begin
      item.data = half ? word_data[word][255:128] : word_data[word][127:0];
    end
    reads.push_back(item);
    if (half && !empty) begin
      word_valid[word] = 1'b0;
    end
  endfunction

  function automatic void issue_tone_read(input int base, input logic [63:0] alloc, input int tone);
    int rank;
    rank = rank_of(alloc, tone);
    issue_read(word_of(base, rank), 1'(rank % 2), 1'b0);
  endfunction

  // Reads of final allocated tones at random, and now and then a read for a
  // symbol without tones, which returns zero and clears nothing
  logic random_reads = 1'b0;
  always @(negedge clk) begin
    if (random_reads) begin
      grid_read_valid = 1'b0;
    end
    if (random_reads && $urandom_range(2) == 0) begin
      int g;
      int tone;
      g = $urandom_range(1);
      if ($urandom_range(15) == 0) begin
        issue_read($urandom_range(767), 1'($urandom), 1'b1);
        empty_reads++;
      end else if (owner_slot[g] >= 0 && grid_final[g] != 0) begin
        tone = $urandom_range(int'(grid_final[g]) - 1);
        if (owner_alloc[g][tone / 12]) begin
          issue_tone_read(owner_base[g], owner_alloc[g], tone);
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
        $display("FAIL: word %0d half %0d read %h, expected %h", item.word, item.half, grid_data, item.data);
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
    taken_before[0] = event_start & ~event_dmrs & ~event_empty & ~event_bank;
    taken_before[1] = event_start & ~event_dmrs & ~event_empty & event_bank;
  end

  // A data symbol with tones takes its grid slot and the next words of the ring
  task automatic start(input logic [4:0] slot, input logic [3:0] symbol, input logic bank, input logic dmrs,
                       input logic empty, input logic [63:0] alloc);
    event_start = 1'b1;
    event_slot = slot;
    event_symbol = symbol;
    event_bank = bank;
    event_dmrs = dmrs;
    event_empty = empty;
    grid_base = empty ? 10'($urandom_range(767)) : 10'(next_base);
    if (!dmrs && !empty) begin
      owner_slot[bank] = int'(slot);
      owner_symbol[bank] = int'(symbol);
      owner_base[bank] = next_base;
      owner_alloc[bank] = alloc;
      discarded[bank] = 1'b0;
      if (even_bank == int'(bank)) begin
        even_bank = -1;
      end
      next_base = (next_base + words_of(alloc)) % 768;
    end
    @(negedge clk);
    event_start = 1'b0;
    event_empty = 1'b0;
  endtask

  // A kept beam is written as a whole word: an even tone with zeros above it,
  // an odd one with its even neighbour or with zeros below it
  task automatic beam(input logic [4:0] slot, input logic [3:0] symbol, input logic bank,
                      input logic dmrs, input int tone, input logic kept);
    int rank;
    int word;
    rank = kept ? rank_of(owner_alloc[bank], tone) : $urandom_range(767);
    beam_valid = 1'b1;
    beam_slot = slot;
    beam_symbol = symbol;
    beam_bank = bank;
    beam_dmrs = dmrs;
    beam_tone = 10'(tone);
    beam_rank = 10'(rank);
    beam_data = random_beams();
    if (kept && !discarded[bank]) begin
      word = word_of(owner_base[bank], rank);
      if (tone % 2 == 0) begin
        word_data[word] = {128'd0, beam_data};
        even_bank = int'(bank);
        even_tone = tone;
        even_data = beam_data;
      end else if (even_bank == int'(bank) && even_tone == tone - 1) begin
        word_data[word] = {beam_data, even_data};
      end else begin
        word_data[word] = {beam_data, 128'd0};
      end
      word_valid[word] = 1'b1;
    end
    @(negedge clk);
    beam_valid = 1'b0;
  endtask

  function automatic logic [63:0] random_alloc(input int density);
    logic [63:0] alloc;
    alloc = '0;
    for (int rb = 0; rb < 64; rb++) begin
      alloc[rb] = $urandom_range(99) < density;
    end
    return alloc == '0 ? 64'd1 << $urandom_range(63) : alloc;
  endfunction

  // One symbol: its allocated tones in increasing order at random spacing,
  // some missing
  task automatic symbol(input logic [4:0] slot, input logic [3:0] number, input logic bank,
                        input logic [63:0] alloc, input int density);
    start(slot, number, bank, 1'b0, 1'b0, alloc);
    for (int t = 0; t < 768; t++) begin
      if (alloc[t / 12] && $urandom_range(99) < density) begin
        beam(slot, number, bank, 1'b0, t, 1'b1);
        repeat ($urandom_range(15, 20)) @(negedge clk);

        // A DMRS beam, a beam of an older symbol and a symbol without tones
        // now and then, all of which leave the grid as it is
        if ($urandom_range(19) == 0) begin
          beam(slot, number, bank, 1'b1, t, 1'b0);
          repeat (15) @(negedge clk);
        end
        if ($urandom_range(19) == 0) begin
          beam(slot, 4'(number - 2), bank, 1'b0, t, 1'b0);
          repeat (15) @(negedge clk);
        end
        if ($urandom_range(49) == 0) begin
          start(slot, 4'(number + 1), bank, 1'b0, 1'b1, '0);
          repeat (15) @(negedge clk);
        end
      end
    end
    repeat (8) @(negedge clk);
  endtask

  task automatic read_one(input int base, input logic [63:0] alloc, input int tone);
    issue_tone_read(base, alloc, tone);
    @(negedge clk);
    grid_read_valid = 1'b0;
  endtask

  // The last tones of a symbol are read after the symbol that reuses its
  // words has taken the grid slot, while that symbol's first tones arrive
  task automatic handover(input logic [4:0] slot, input logic [3:0] number, input logic bank, input int tail,
                          input int density);
    int          old_base;
    logic [63:0] old_alloc;
    old_base = owner_base[bank];
    old_alloc = owner_alloc[bank];
    if (next_base != old_base || old_alloc != '1) begin
      $display("FAIL: handover needs a full symbol at the next base");
      errors++;
    end
    random_reads = 1'b0;
    @(negedge clk);
    grid_read_valid = 1'b0;
    for (int t = 0; t < 768 - tail; t++) begin
      read_one(old_base, old_alloc, t);
    end
    start(slot, number, bank, 1'b0, 1'b0, '1);
    fork
      for (int t = 0; t < 2 * tail; t++) begin
        if (t % 7 != 3) begin
          beam(slot, number, bank, 1'b0, t, 1'b1);
        end
        repeat (15) @(negedge clk);
      end
      for (int t = 768 - tail; t < 768; t++) begin
        repeat (3) @(negedge clk);
        read_one(old_base, old_alloc, t);
        repeat (12) @(negedge clk);
      end
    join
    for (int t = 2 * tail; t < 768; t++) begin
      if ($urandom_range(99) < density) begin
        beam(slot, number, bank, 1'b0, t, 1'b1);
        repeat ($urandom_range(15, 20)) @(negedge clk);
      end
    end
    repeat (8) @(negedge clk);
    random_reads = 1'b1;
  endtask

  // A discarded symbol writes nothing more, and the sweep clears its words
  // and no others. A beam of the symbol's tone meet, if given, reaches the
  // grid in the cycle of the discard and must be dropped as well.
  task automatic discard(input logic [4:0] slot, input logic [3:0] number, input logic bank, input int meet = -1);
    int first;
    int count;
    random_reads = 1'b0;
    @(negedge clk);
    grid_read_valid = 1'b0;
    first = owner_base[bank];
    count = words_of(owner_alloc[bank]);
    grid_discard[bank] = 1'b1;
    grid_sweep = 1'b1;
    grid_sweep_start = 10'(first);
    grid_sweep_end = 10'((first + count) % 768);
    discarded[bank] = 1'b1;
    for (int k = 0; k < count; k++) begin
      word_valid[(first + k) % 768] = 1'b0;
    end
    next_base = first;
    if (meet >= 0) begin
      beam_valid = 1'b1;
      beam_slot = slot;
      beam_symbol = number;
      beam_bank = bank;
      beam_dmrs = 1'b0;
      beam_tone = 10'(meet);
      beam_rank = 10'(rank_of(owner_alloc[bank], meet));
      beam_data = random_beams();
    end
    @(negedge clk);
    beam_valid = 1'b0;
    grid_discard = '0;
    grid_sweep = 1'b0;
    for (int t = 700; t < 710; t++) begin
      beam(slot, number, bank, 1'b0, t, 1'b1);
      repeat (15) @(negedge clk);
    end
    for (int k = 0; k < count; k++) begin
      issue_read((first + k) % 768, 1'b0, 1'b0);
      @(negedge clk);
    end
    grid_read_valid = 1'b0;
    repeat (6) @(negedge clk);
    random_reads = 1'b1;
  endtask

  // Every allocated tone of a grid slot's owner once the symbol is complete
  task automatic read_all(input logic bank);
    random_reads = 1'b0;
    @(negedge clk);
    for (int t = 0; t < 768; t++) begin
      if (owner_alloc[bank][t / 12]) begin
        issue_tone_read(owner_base[bank], owner_alloc[bank], t);
        @(negedge clk);
      end
    end
    grid_read_valid = 1'b0;
    repeat (6) @(negedge clk);
    random_reads = 1'b1;
  endtask

  // Each handover needs a full symbol 768 words back, so the ring wraps in
  // the middle of several symbols
  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    random_reads = 1'b1;

    symbol(5'd3, 4'd0, 1'b0, '1, 100);
    read_all(1'b0);
    symbol(5'd3, 4'd1, 1'b1, random_alloc(60), 60);
    read_all(1'b0);
    read_all(1'b1);
    symbol(5'd3, 4'd3, 1'b0, random_alloc(30), 30);
    read_all(1'b0);
    symbol(5'd3, 4'd4, 1'b1, '1, 95);
    symbol(5'd4, 4'd0, 1'b0, '1, 5);
    read_all(1'b0);
    handover(5'd4, 4'd1, 1'b1, 40, 80);
    symbol(5'd4, 4'd3, 1'b0, '1, 70);
    handover(5'd4, 4'd4, 1'b1, 100, 90);
    read_all(1'b0);

    // The words of symbol 4 stay unread up to the sweep of symbol 6, whose
    // range ends where they begin
    random_reads = 1'b0;
    symbol(5'd4, 4'd6, 1'b0, '1, 80);
    discard(5'd4, 4'd6, 1'b0);
    read_all(1'b1);
    symbol(5'd4, 4'd9, 1'b1, random_alloc(70), 50);
    read_all(1'b1);
    symbol(5'd5, 4'd0, 1'b0, 64'd1 << 63, 100);
    read_all(1'b0);

    // The last tone of a one-RB symbol reaches the grid in the cycle of its
    // discard, on a word of the sweep's first group
    next_base = (next_base + 15) / 16 * 16 % 768;
    start(5'd5, 4'd1, 1'b1, 1'b0, 1'b0, 64'd1 << 20);
    for (int t = 240; t < 251; t++) begin
      beam(5'd5, 4'd1, 1'b1, 1'b0, t, 1'b1);
      repeat (15) @(negedge clk);
    end
    discard(5'd5, 4'd1, 1'b1, 251);

    if (reads_checked < 4000 || empty_reads == 0) begin
      $display("FAIL: only %0d reads checked, %0d of them empty", reads_checked, empty_reads);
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
