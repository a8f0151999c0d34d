// Unit bench of the tone input against the model's accepted tones, events and counts
module tone_input_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic         rst_n = 1'b0;
  logic         tone_valid = 1'b0;
  logic [191:0] tone_data = '0;
  logic [4:0]   tone_slot = '0;
  logic [3:0]   tone_symbol = '0;
  logic [9:0]   tone_index = '0;
  logic [63:0]  config_alloc = '0;
  logic [1:0]   config_modulation = '0;
  logic [31:0]  config_sigma2 = '0;
  logic [15:0]  config_n_id = '0;
  logic         config_n_scid = 1'b0;
  logic [8:0]   config_first_rb = '0;
  logic [15:0]  config_phase_gain = '0;
  logic         accept_valid;
  logic [191:0] accept_data;
  logic [9:0]   accept_tone;
  logic [9:0]   accept_rank;
  logic [3:0]   accept_symbol;
  logic [4:0]   accept_slot;
  logic         accept_copy;
  logic         accept_dmrs;
  logic         accept_bank;
  logic         event_start;
  logic         event_confirm;
  logic         event_close;
  logic         event_slot_end;
  logic [4:0]   event_slot;
  logic [3:0]   event_symbol;
  logic         event_copy;
  logic         event_bank;
  logic         event_dmrs;
  logic         event_empty;
  logic [9:0]   event_count;
  logic         event_lost;
  logic         event_shed;
  logic         event_cut;
  logic [1:0][63:0] copy_alloc;
  logic [1:0][1:0]  copy_modulation;
  logic [1:0][31:0] copy_sigma2;
  logic [1:0][15:0] copy_n_id;
  logic [1:0]       copy_n_scid;
  logic [1:0][8:0]  copy_first_rb;
  logic [1:0][15:0] copy_phase_gain;
  logic [1:0][7:0]  copy_points;
  logic             slot_active;
  logic             slot_combined;
  logic             status_accepted;
  logic             status_drop_unallocated;
  logic             status_drop_order;
  logic             status_tones_missing;
  logic [9:0]       status_missing_amount;
  logic             status_slots_cut;
  logic             datapath_busy;
  logic             accept_next;
  logic             point_next;
  logic             event_next;
  logic             status_next;
  logic             commit_hold;

  // Every slot takes a newly committed set, as with alternating copies, and no copy is queued
  logic             config_taken = 1'b1;
  logic [1:0]       copy_queued = 2'b00;

  tone_input u_tone_input (.*, .datapath_clk(clk));

  typedef struct {
    int           cycle;
    string        kind;
    int           slot;
    int           symbol;
    int           index;
    logic [191:0] data;
    logic [63:0]  alloc;
    int           counts [5];
  } stimulus_t;

  typedef struct {
    int           slot;
    int           symbol;
    int           index;
    int           copy;
    int           bank;
    int           rank;
    int           points;
    logic [191:0] data;
  } accept_t;

  typedef struct {
    string kind;
    int    slot;
    int    symbol;
    int    copy;
    int    bank;
    int    count;
    int    flag;
    int    empty;
  } event_t;

  stimulus_t stimuli [$];
  accept_t   accepts [$];
  event_t    events [$];
  int        final_counts [5];
  int        counts [5] = '{0, 0, 0, 0, 0};
  int        errors = 0;
  int        cycle = 0;
  int        last_accept = -100;
  int        accepted_seen = 0;
  int        events_seen = 0;
  int        started_slot = -1;
  int        started_symbol = -1;

  task automatic fail(input string message);
    $display("FAIL: cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Outputs against the model
  always @(negedge clk) begin
    if (rst_n) begin
      if (status_accepted) counts[0]++;
      if (status_drop_unallocated) counts[1]++;
      if (status_drop_order) counts[2]++;
      if (status_tones_missing) counts[3] += int'(status_missing_amount);
      if (status_slots_cut) counts[4]++;

      if (int'(event_start) + int'(event_confirm) + int'(event_close) + int'(event_slot_end) > 1) begin
        fail("two events in one cycle");
      end
      if (event_start || event_confirm || event_close || event_slot_end) begin
        event_t head;
        string kind;
        kind = event_start ? "S" : event_confirm ? "F" : event_close ? "C" : "E";
        if (events.size() == 0) begin
          fail($sformatf("event %s without a model event", kind));
        end else begin
          head = events.pop_front();

          // The bank of a symbol without tones means nothing
          if (kind != head.kind || int'(event_slot) != head.slot || int'(event_copy) != head.copy
              || (kind != "E" && (int'(event_symbol) != head.symbol || int'(event_empty) != head.empty
                                  || event_dmrs !== (head.symbol inside {2, 5, 8, 11})
                                  || (head.empty == 0 && int'(event_bank) != head.bank)))
              || (kind == "C" && (int'(event_count) != head.count || int'(event_lost) != head.flag))
              || (kind == "E" && int'(event_cut) != head.flag)) begin
            fail($sformatf({"event %s slot %0d symbol %0d copy %0d bank %0d empty %0d count %0d lost %0d cut %0d,",
                            " expected %s %0d %0d %0d %0d %0d %0d %0d"},
                           kind, event_slot, event_symbol, event_copy, event_bank, event_empty, event_count,
                           event_lost, event_cut, head.kind, head.slot, head.symbol, head.copy, head.bank,
                           head.empty, head.count, head.flag));
          end
          if (kind == "S") begin
            started_slot = int'(event_slot);
            started_symbol = int'(event_symbol);
          end
          events_seen++;
        end
      end

      if (accept_valid) begin
        accept_t head;
        if (cycle - last_accept < 16) begin
          fail("accepted tones closer than 16 cycles");
        end
        last_accept = cycle;
        if (accepts.size() == 0) begin
          fail("accepted tone without a model tone");
        end else begin
          head = accepts.pop_front();
          if (int'(accept_slot) != head.slot || int'(accept_symbol) != head.symbol || int'(accept_tone) != head.index
              || int'(accept_copy) != head.copy || int'(accept_bank) != head.bank || accept_data !== head.data) begin
            fail($sformatf("accepted %0d/%0d/%0d copy %0d bank %0d, expected %0d/%0d/%0d copy %0d bank %0d",
                           accept_slot, accept_symbol, accept_tone, accept_copy, accept_bank,
                           head.slot, head.symbol, head.index, head.copy, head.bank));
          end
          if (int'(accept_slot) != started_slot || int'(accept_symbol) != started_symbol) begin
            fail("accepted tone before its symbol's START");
          end
          if (accept_dmrs !== (head.symbol inside {2, 5, 8, 11})) begin
            fail("accept_dmrs wrong");
          end
          if (int'(accept_rank) != head.rank) begin
            fail($sformatf("tone %0d rank %0d, expected %0d", accept_tone, accept_rank, head.rank));
          end
          if (int'(copy_points[accept_copy]) != head.points) begin
            fail($sformatf("copy %0d has %0d points, expected %0d", accept_copy, copy_points[accept_copy],
                           head.points));
          end
          accepted_seen++;
        end
      end
    end
  end

  task automatic compare_counts(input int expected [5], input string when);
    string names [5] = '{"accepted", "drop_unallocated", "drop_order", "tones_missing", "slots_cut"};
    for (int k = 0; k < 5; k++) begin
      if ((counts[k] > 65535 ? 65535 : counts[k]) != expected[k]) begin
        fail($sformatf("%s: %s is %0d, expected %0d", when, names[k], counts[k], expected[k]));
      end
    end
  endtask

  initial begin
    string path;
    string kind;
    int file;
    stimulus_t item;
    accept_t accepted;
    event_t event_item;
    int end_cycle;
    int first_rb;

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
      if (kind == "T") begin
        void'($fscanf(file, "%d %d %d %d %h", item.cycle, item.slot, item.symbol, item.index, item.data));
        stimuli.push_back(item);
      end else if (kind == "C") begin
        void'($fscanf(file, "%d %h %d", item.cycle, item.alloc, first_rb));
        item.index = first_rb;
        stimuli.push_back(item);
      end else if (kind == "R") begin
        void'($fscanf(file, "%d %d %d %d %d %d", item.cycle, item.counts[0], item.counts[1],
                      item.counts[2], item.counts[3], item.counts[4]));
        stimuli.push_back(item);
      end else if (kind == "D") begin
        void'($fscanf(file, "%d", end_cycle));
      end else if (kind == "A") begin
        void'($fscanf(file, "%d %d %d %d %d %d %d %h", accepted.slot, accepted.symbol, accepted.index,
                      accepted.copy, accepted.bank, accepted.rank, accepted.points, accepted.data));
        accepts.push_back(accepted);
      end else if (kind == "V") begin
        void'($fscanf(file, "%s %d %d %d %d %d %d %d", event_item.kind, event_item.slot, event_item.symbol,
                      event_item.copy, event_item.bank, event_item.count, event_item.flag, event_item.empty));
        events.push_back(event_item);
      end else if (kind == "S") begin
        void'($fscanf(file, "%d %d %d %d %d", final_counts[0], final_counts[1], final_counts[2],
                      final_counts[3], final_counts[4]));
      end
    end

    @(negedge clk);
    while (cycle < 20) @(negedge clk);
    rst_n = 1'b1;

    // Inputs change on the falling edge of the cycle they belong to
    foreach (stimuli[k]) begin
      while (cycle < stimuli[k].cycle) begin
        @(negedge clk);
        tone_valid = 1'b0;
      end
      if (stimuli[k].kind == "T") begin
        tone_valid = 1'b1;
        tone_slot = 5'(stimuli[k].slot);
        tone_symbol = 4'(stimuli[k].symbol);
        tone_index = 10'(stimuli[k].index);
        tone_data = stimuli[k].data;
      end else if (stimuli[k].kind == "C") begin
        config_alloc = stimuli[k].alloc;
        config_first_rb = 9'(stimuli[k].index);
      end else begin
        compare_counts(stimuli[k].counts, "before reset");
        rst_n = 1'b0;
        repeat (6) @(negedge clk);
        counts = '{0, 0, 0, 0, 0};
        rst_n = 1'b1;
      end
    end
    @(negedge clk);
    tone_valid = 1'b0;
    while (cycle < end_cycle) @(negedge clk);
    repeat (40) @(negedge clk);

    compare_counts(final_counts, "at the end");
    if (accepts.size() != 0 || events.size() != 0) begin
      fail($sformatf("%0d tones and %0d events of the model never came", accepts.size(), events.size()));
    end
    if (errors == 0) begin
      $display("PASS tone_input_tb: %0d tones and %0d events", accepted_seen, events_seen);
    end else begin
      $display("FAIL tone_input_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
