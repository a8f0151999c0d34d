// Unit bench of the combiner against the reference model's beams
module combiner_tb;

  import evm_pkg::*;

  localparam int LATENCY = COMBINER_LATENCY;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic         rst_n = 1'b0;
  logic         accept_valid = 1'b0;
  logic [191:0] accept_data = '0;
  logic [9:0]   accept_tone = '0;
  logic [3:0]   accept_symbol = '0;
  logic [4:0]   accept_slot = '0;
  logic         accept_copy = 1'b0;
  logic         accept_dmrs = 1'b0;
  logic         accept_bank = 1'b0;
  logic [9:0]   accept_rank = '0;
  logic         weight_read_valid;
  logic [7:0]   weight_read_address;
  logic [191:0] weight_read_data;
  logic         beam_valid;
  logic [127:0] beam_data;
  logic [9:0]   beam_tone;
  logic [3:0]   beam_symbol;
  logic [4:0]   beam_slot;
  logic         beam_copy;
  logic         beam_dmrs;
  logic         beam_bank;
  logic [9:0]   beam_rank;
  logic         busy;
  logic         weight_reading;
  logic         beam_next;

  combiner u_combiner (.*);

  logic [191:0] words [256];
  logic [191:0] capture;
  logic [7:0]   pending_address [2];
  logic [1:0]   pending = 2'b00;
  int errors = 0;
  int cycle = 0;

  // Weight SRAM seen through its wrapper: data in cycle t+2 only
  always @(posedge clk) begin
    cycle <= cycle + 1;
    pending <= {pending[0], weight_read_valid};
    pending_address[0] <= weight_read_address;
    pending_address[1] <= pending_address[0];
    capture <= pending[0] ? words[pending_address[0]] : {6{$urandom}};
  end
  assign weight_read_data = capture;

  // Expected beams, in order
  typedef struct {
    int           due;
    logic [9:0]   tone;
    logic [9:0]   rank;
    logic [3:0]   symbol;
    logic [4:0]   slot;
    logic [2:0]   flags;
    logic [127:0] beams;
  } expect_t;
  expect_t expected [$];
  int checked = 0;

  always @(negedge clk) begin
    if (rst_n && beam_valid) begin
      expect_t head;
      if (expected.size() == 0) begin
        $display("FAIL: beams without a tone at cycle %0d", cycle);
        errors++;
      end else begin
        head = expected.pop_front();
        if (cycle != head.due) begin
          $display("FAIL: tone %0d beams at cycle %0d, expected %0d", head.tone, cycle, head.due);
          errors++;
        end
        if (beam_data !== head.beams) begin
          $display("FAIL: tone %0d beams %h, expected %h", head.tone, beam_data, head.beams);
          errors++;
        end
        if (beam_tone !== head.tone || beam_rank !== head.rank || beam_symbol !== head.symbol
            || beam_slot !== head.slot || {beam_copy, beam_dmrs, beam_bank} !== head.flags) begin
          $display("FAIL: tone %0d tags differ", head.tone);
          errors++;
        end
        checked++;
      end
    end
  end

  // Reads only in the four cycles after accept_valid, at the tone's RB
  int read_start = -100;
  logic [5:0] read_rb;
  always @(negedge clk) begin
    if (rst_n && accept_valid) begin
      read_start = cycle;
      read_rb = 6'(accept_tone / 12);
    end
    if (rst_n && weight_read_valid) begin
      if (cycle - read_start < 1 || cycle - read_start > 4
          || weight_read_address !== {read_rb, 2'(cycle - read_start - 1)}) begin
        $display("FAIL: weight read of word %0d at cycle %0d", weight_read_address, cycle);
        errors++;
      end
    end
  end

  initial begin
    string path;
    int file;
    int count;
    int gap;
    logic [9:0]   tone;
    logic [191:0] data;
    logic [127:0] beams;
    expect_t item;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL: no +vectors file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish;
    end
    for (int w = 0; w < 256; w++) begin
      void'($fscanf(file, "%h", words[w]));
    end
    void'($fscanf(file, "%d", count));

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int k = 0; k < count; k++) begin
      void'($fscanf(file, "%d %h %h %h", gap, tone, data, beams));
      accept_valid = 1'b1;
      accept_tone = tone;
      accept_data = data;
      accept_rank = 10'($urandom_range(767));
      accept_symbol = 4'($urandom_range(13));
      accept_slot = 5'($urandom_range(19));
      {accept_copy, accept_dmrs, accept_bank} = 3'($urandom);
      item.due = cycle + LATENCY;
      item.tone = tone;
      item.rank = accept_rank;
      item.symbol = accept_symbol;
      item.slot = accept_slot;
      item.flags = {accept_copy, accept_dmrs, accept_bank};
      item.beams = beams;
      expected.push_back(item);
      @(negedge clk);
      accept_valid = 1'b0;
      repeat (gap - 1) @(negedge clk);
    end
    repeat (LATENCY + 4) @(negedge clk);

    if (checked != count || expected.size() != 0) begin
      $display("FAIL: %0d of %0d tones came out", checked, count);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS combiner_tb: %0d tones", count);
    end else begin
      $display("FAIL combiner_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
