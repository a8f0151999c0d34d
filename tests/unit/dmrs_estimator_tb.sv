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
  logic [4:0]   event_slot = '0;
  logic [3:0]   event_symbol = '0;
  logic         event_copy = 1'b0;
  logic         event_bank = 1'b0;
  logic         event_dmrs = 1'b0;
  logic [1:0][15:0] copy_n_id = '0;
  logic [1:0]       copy_n_scid = '0;
  logic [1:0][8:0]  copy_first_rb = '0;
  logic         beam_valid = 1'b0;
  logic [127:0] beam_data = '0;
  logic [9:0]   beam_tone = '0;
  logic [3:0]   beam_symbol = '0;
  logic [4:0]   beam_slot = '0;
  logic         beam_dmrs = 1'b0;
  logic         beam_bank = 1'b0;
  logic         estimate_write_valid;
  logic         estimate_write_bank;
  logic [7:0]   estimate_write_point;
  logic [255:0] estimate_write_data;
  logic         estimate_write_busy = 1'b0;
  logic [1:0][7:0] estimate_final;

  dmrs_estimator u_dmrs_estimator (.*, .scan_en(1'b0));

  typedef struct {
    int           cycle;
    string        kind;
    int           tone;
    int           bank;
    int           slot;
    int           symbol;
    int           copy;
    int           n_id;
    int           n_scid;
    int           first_rb;
    logic [127:0] beams;
  } stimulus_t;

  typedef struct {
    int           bank;
    int           point;
    logic [255:0] data;
  } write_t;

  stimulus_t stimuli [$];
  stimulus_t beam_queue [$];
  write_t    writes [$];
  int        errors = 0;
  int        cycle = 0;
  int        written = 0;
  int        end_cycle;

  // Points written to the buffer so far, per estimate slot
  bit        landed [2][192];
  int        busy_left = 0;
  int        busy_bank;
  int        busy_point;

  task automatic fail(input string message);
    $display("FAIL: cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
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

    // A final point that was formed must have landed
    for (int e = 0; e < 2; e++) begin
      foreach (writes[k]) begin
        if (writes[k].bank == e && writes[k].point < int'(estimate_final[e]) && !landed[e][writes[k].point]) begin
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
        void'($fscanf(file, "%d %d %d %d %d", item.cycle, item.copy, item.n_id, item.n_scid, item.first_rb));
        stimuli.push_back(item);
      end else if (kind == "S") begin
        void'($fscanf(file, "%d %d %d %d %d", item.cycle, item.slot, item.symbol, item.copy, item.bank));
        stimuli.push_back(item);
      end else if (kind == "A") begin
        void'($fscanf(file, "%d %d %d %d %d %h", item.cycle, item.tone, item.bank, item.slot, item.symbol, item.beams));
        stimuli.push_back(item);
      end else if (kind == "D") begin
        void'($fscanf(file, "%d %d", item.cycle, item.tone));
        stimuli.push_back(item);
      end else if (kind == "E") begin
        void'($fscanf(file, "%d", end_cycle));
      end else if (kind == "W") begin
        void'($fscanf(file, "%d %d %h", expected.bank, expected.point, expected.data));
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
      beam_valid = 1'b0;
      while (stimuli.size() != 0 && stimuli[0].cycle == cycle) begin
        item = stimuli.pop_front();
        if (item.kind == "K") begin
          copy_n_id[item.copy] = 16'(item.n_id);
          copy_n_scid[item.copy] = 1'(item.n_scid);
          copy_first_rb[item.copy] = 9'(item.first_rb);
        end else if (item.kind == "S") begin
          event_start = 1'b1;
          event_slot = 5'(item.slot);
          event_symbol = 4'(item.symbol);
          event_copy = 1'(item.copy);
          event_bank = 1'(item.bank);
          event_dmrs = 1'b1;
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
        beam_dmrs = item.kind == "A";
        beam_bank = 1'(item.bank);
        beam_slot = 5'(item.slot);
        beam_symbol = 4'(item.symbol);
        beam_data = item.kind == "A" ? item.beams : ~item.beams;
      end
    end
    repeat (20) @(negedge clk);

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
