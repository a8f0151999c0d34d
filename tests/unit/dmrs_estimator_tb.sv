// Unit bench of the DMRS estimator against the model's despread points
module dmrs_estimator_tb;

  import evm_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic         rst_n = 1'b0;
  logic         accept_valid = 1'b0;
  logic [9:0]   accept_tone = '0;
  logic         accept_dmrs = 1'b0;
  logic         event_start = 1'b0;
  logic         event_close = 1'b0;
  logic [4:0]   event_slot = '0;
  logic [3:0]   event_symbol = '0;
  logic         event_copy = 1'b0;
  logic         event_bank = 1'b0;
  logic         event_dmrs = 1'b0;
  logic         event_empty = 1'b0;
  logic [1:0][15:0] copy_n_id = '0;
  logic [1:0]       copy_n_scid = '0;
  logic [1:0][8:0]  copy_first_rb = '0;
  logic [1:0][7:0]  copy_points = '0;
  logic         beam_valid = 1'b0;
  logic [127:0] beam_data = '0;
  logic [9:0]   beam_tone = '0;
  logic [3:0]   beam_symbol = '0;
  logic [4:0]   beam_slot = '0;
  logic         beam_dmrs = 1'b0;
  logic         beam_bank = 1'b0;
  logic [9:0]   beam_rank = '0;
  logic         estimate_write_valid;
  logic         estimate_write_bank;
  logic [7:0]   estimate_write_point;
  logic [255:0] estimate_write_data;
  logic         estimate_write_busy = 1'b0;
  logic         estimate_clear;
  logic         estimate_clear_bank;
  logic [7:0]   estimate_clear_low;
  logic [7:0]   estimate_clear_high;
  logic [1:0][7:0] estimate_final;
  logic         busy;
  logic         write_next;

  dmrs_estimator u_dmrs_estimator (.*);

  typedef struct {
    int           cycle;
    string        kind;
    int           tone;
    int           rank;
    int           bank;
    int           slot;
    int           symbol;
    int           copy;
    int           n_id;
    int           n_scid;
    int           first_rb;
    int           points;
    int           empty;
    logic [127:0] beams;
  } stimulus_t;

  typedef struct {
    int           bank;
    int           point;
    int           slot;
    int           symbol;
    logic [255:0] data;
  } write_t;

  stimulus_t stimuli [$];
  stimulus_t beam_queue [$];
  write_t    writes [$];
  int        errors = 0;
  int        cycle = 0;
  int        written = 0;
  int        end_cycle;

  // Points written to the buffer or cleared by the slot's current owner
  bit        landed [2][192];
  bit        cleared [2][192];
  int        owner_slot [2] = '{-1, -1};
  int        owner_symbol [2] = '{-1, -1};
  int        owner_points [2] = '{0, 0};
  int        busy_left = 0;
  int        busy_bank;
  int        busy_point;

  // Causes of a clear in the cycle before: an owned DMRS beam or a CLOSE with tones
  logic      beam_owned = 1'b0;
  logic      close_seen = 1'b0;
  int        close_bank;
  int        close_points;

  task automatic fail(input string message);
    $display("FAIL: cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Every point of an owner is written or cleared by the time the next symbol takes its slot
  task automatic check_owner(input int e);
    if (owner_slot[e] < 0) begin
      return;
    end
    for (int p = 0; p < owner_points[e]; p++) begin
      if (!landed[e][p] && !cleared[e][p]) begin
        fail($sformatf("point %0d/%0d of slot %0d symbol %0d neither written nor cleared", e, p,
                       owner_slot[e], owner_symbol[e]));
        break;
      end
    end
  endtask

  // Inputs change on the falling edge, so the causes and the owners are taken
  // on the rising one, as the estimator takes them
  always @(posedge clk) begin
    beam_owned = beam_valid & beam_dmrs & (int'(beam_slot) == owner_slot[beam_bank])
                 & (int'(beam_symbol) == owner_symbol[beam_bank]);
    close_seen = event_close & ~event_empty;
    close_bank = int'(event_bank);
    close_points = int'(copy_points[event_copy]);
    if (event_start && !event_empty) begin
      check_owner(int'(event_bank));
      owner_slot[event_bank] = int'(event_slot);
      owner_symbol[event_bank] = int'(event_symbol);
      owner_points[event_bank] = int'(copy_points[event_copy]);
      for (int p = 0; p < 192; p++) begin
        landed[event_bank][p] = 1'b0;
        cleared[event_bank][p] = 1'b0;
      end
    end
  end

  // Clears: bank and end at a CLOSE, never a point already written or past the allocation
  always @(negedge clk) begin
    if (estimate_clear) begin
      if (!beam_owned && !close_seen) begin
        fail("clear without an owned beam or a CLOSE before it");
      end
      if (close_seen && (int'(estimate_clear_bank) != close_bank || int'(estimate_clear_high) != close_points)) begin
        fail($sformatf("CLOSE cleared %0d/%0d..%0d, expected slot %0d up to %0d", estimate_clear_bank,
                       estimate_clear_low, estimate_clear_high, close_bank, close_points));
      end
      if (int'(estimate_clear_high) > owner_points[estimate_clear_bank]) begin
        fail($sformatf("clear of %0d/%0d..%0d past the allocation", estimate_clear_bank, estimate_clear_low,
                       estimate_clear_high));
      end
      for (int p = int'(estimate_clear_low); p < int'(estimate_clear_high); p++) begin
        if (landed[estimate_clear_bank][p] || (busy_left > 0 && busy_bank == int'(estimate_clear_bank)
                                               && busy_point == p)) begin
          fail($sformatf("clear of written point %0d/%0d", estimate_clear_bank, p));
        end
        cleared[estimate_clear_bank][p] = 1'b1;
      end
    end
  end

  // Estimate buffer: busy for a few cycles after each write
  always @(negedge clk) begin
    if (busy_left > 0) begin
      busy_left--;
      if (busy_left == 0) begin
        estimate_write_busy = 1'b0;
        landed[busy_bank][busy_point] = 1'b1;
      end
    end
    if (estimate_write_valid) begin
      write_t head;
      if (estimate_write_busy) begin
        fail("write while the buffer is busy");
      end
      if (writes.size() == 0) begin
        fail("write without a model point");
      end else begin
        head = writes.pop_front();
        if (int'(estimate_write_bank) != head.bank || int'(estimate_write_point) != head.point
            || head.slot != owner_slot[head.bank] || head.symbol != owner_symbol[head.bank]
            || estimate_write_data !== head.data) begin
          fail($sformatf("point %0d/%0d written %h, expected point %0d/%0d %h", estimate_write_bank,
                         estimate_write_point, estimate_write_data, head.bank, head.point, head.data));
        end
      end
      written++;
      estimate_write_busy = 1'b1;
      busy_left = $urandom_range(2, 9);
      busy_bank = int'(estimate_write_bank);
      busy_point = int'(estimate_write_point);
    end
    // Sequence bits must be ready when a point is formed or released
    if (u_dmrs_estimator.release_held && u_dmrs_estimator.result_count == 3'd0) begin
      fail("held point released before its sequence bits were ready");
    end
    if (u_dmrs_estimator.queue_count > 3'd4) begin
      fail("sequence request queue overflow");
    end

    // A final point that is formed must have landed
    for (int e = 0; e < 2; e++) begin
      foreach (writes[k]) begin
        if (writes[k].bank == e && writes[k].slot == owner_slot[e] && writes[k].symbol == owner_symbol[e]
            && writes[k].point < int'(estimate_final[e]) && !landed[e][writes[k].point]) begin
          fail($sformatf("point %0d/%0d final before it was written", e, writes[k].point));
          break;
        end
      end
    end
  end

  initial begin
    string path;
    string kind;
    int file;
    stimulus_t item;
    write_t expected;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL: no +vectors file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%s", kind) == 1) begin
      item.kind = kind;
      if (kind == "K") begin
        void'($fscanf(file, "%d %d %d %d %d %d", item.cycle, item.copy, item.n_id, item.n_scid, item.first_rb,
                      item.points));
        stimuli.push_back(item);
      end else if (kind == "S" || kind == "C") begin
        void'($fscanf(file, "%d %d %d %d %d %d", item.cycle, item.slot, item.symbol, item.copy, item.bank,
                      item.empty));
        stimuli.push_back(item);
      end else if (kind == "A") begin
        void'($fscanf(file, "%d %d %d %d %d %d %h", item.cycle, item.tone, item.rank, item.bank, item.slot,
                      item.symbol, item.beams));
        stimuli.push_back(item);
      end else if (kind == "D") begin
        void'($fscanf(file, "%d %d", item.cycle, item.tone));
        stimuli.push_back(item);
      end else if (kind == "E") begin
        void'($fscanf(file, "%d", end_cycle));
      end else if (kind == "W") begin
        void'($fscanf(file, "%d %d %d %d %h", expected.bank, expected.point, expected.slot, expected.symbol,
                      expected.data));
        writes.push_back(expected);
      end
    end

    while (cycle < 20) @(negedge clk);
    rst_n = 1'b1;

    // Accepts and events at their cycles, beams COMBINER_LATENCY later
    while (cycle < end_cycle) begin
      @(negedge clk);
      accept_valid = 1'b0;
      event_start = 1'b0;
      event_close = 1'b0;
      beam_valid = 1'b0;
      while (stimuli.size() != 0 && stimuli[0].cycle == cycle) begin
        item = stimuli.pop_front();
        if (item.kind == "K") begin
          copy_n_id[item.copy] = 16'(item.n_id);
          copy_n_scid[item.copy] = 1'(item.n_scid);
          copy_first_rb[item.copy] = 9'(item.first_rb);
          copy_points[item.copy] = 8'(item.points);
        end else if (item.kind == "S" || item.kind == "C") begin
          event_start = item.kind == "S";
          event_close = item.kind == "C";
          event_slot = 5'(item.slot);
          event_symbol = 4'(item.symbol);
          event_copy = 1'(item.copy);
          event_bank = 1'(item.bank);
          event_dmrs = 1'b1;
          event_empty = 1'(item.empty);
        end else begin
          accept_valid = 1'b1;
          accept_tone = 10'(item.tone);
          accept_dmrs = item.kind == "A";
          item.cycle = cycle + COMBINER_LATENCY;
          beam_queue.push_back(item);
        end
      end
      if (beam_queue.size() != 0 && beam_queue[0].cycle == cycle) begin
        item = beam_queue.pop_front();
        beam_valid = 1'b1;
        beam_tone = 10'(item.tone);
        beam_rank = item.kind == "A" ? 10'(item.rank) : 10'($urandom_range(767));
        beam_dmrs = item.kind == "A";
        beam_bank = 1'(item.bank);
        beam_slot = 5'(item.slot);
        beam_symbol = 4'(item.symbol);
        beam_data = item.kind == "A" ? item.beams : ~item.beams;
      end
    end
    repeat (20) @(negedge clk);
    check_owner(0);
    check_owner(1);

    if (writes.size() != 0) begin
      fail($sformatf("%0d model points never written, next %0d/%0d", writes.size(), writes[0].bank, writes[0].point));
    end
    if (errors == 0) begin
      $display("PASS dmrs_estimator_tb: %0d points", written);
    end else begin
      $display("FAIL dmrs_estimator_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
