// Unit bench of the measurement unit and the accumulator store against the reference model
module measurement_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic               rst_n;
  logic [1:0]         modulation;
  logic               eq_valid;
  logic [31:0]        eq_layer0;
  logic [31:0]        eq_layer1;
  logic [9:0]         eq_tone;
  logic               eq_last_rb;
  logic               eq_last_symbol;
  logic               phase_sums_valid;
  logic signed [39:0] sum_pi0;
  logic signed [39:0] sum_dd0;
  logic signed [39:0] sum_pi1;
  logic signed [39:0] sum_dd1;
  logic               update_valid;
  logic [5:0]         update_rb;
  logic               update_first;
  logic [239:0]       update_word;
  logic               read_valid;
  logic [5:0]         read_rb;
  logic               read_grant;
  logic               read_data_valid;
  logic [255:0]       read_data;
  logic               slot_done;
  logic [4:0]         slot_done_slot;
  logic [63:0]        slot_done_alloc;
  logic               report_valid;
  logic               report_ready;
  logic [63:0]        report_data;
  logic               report_last;
  logic               report_dropped;
  logic               busy;
  logic               readout_busy;
  logic               phase_sums_next;
  logic               readout_status_next;

  measurement u_measurement (
    .readout_clk(clk),
    .rst_n_raw  (rst_n),
    .*
  );

  accumulator_store u_accumulator_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .update_valid   (update_valid),
    .update_rb      (update_rb),
    .update_first   (update_first),
    .update_word    (update_word),
    .read_valid     (read_valid),
    .read_rb        (read_rb),
    .read_grant     (read_grant),
    .read_data_valid(read_data_valid),
    .read_data      (read_data)
  );

  int errors = 0;

  // Expected reports, each a list of beats and a flag that it may be cut
  typedef logic [63:0] beats_t [$];
  beats_t expected_reports [$];
  logic   expected_cut [$];
  int     reports_seen = 0;
  int     beats_seen = 0;
  int     dropped_seen = 0;
  int     cuts_expected = 0;
  int     entry_beats = 0;
  logic   stall = 1'b0;

  // Report monitor
  logic        held_valid = 1'b0;
  logic [63:0] held_data;
  logic        held_last;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && (!report_valid || report_data !== held_data || report_last !== held_last)) begin
        errors++;
        $display("FAIL report beat changed while not ready");
      end
      held_valid = report_valid & ~report_ready;
      held_data = report_data;
      held_last = report_last;
      if (report_dropped) begin
        dropped_seen++;
      end
      if (report_valid && report_ready) begin
        if (expected_reports.size() == 0) begin
          errors++;
          $display("FAIL unexpected report beat %h", report_data);
        end else if (report_last && report_data[63:62] == 2'd3 && expected_cut[0]
                     && beats_seen < expected_reports[0].size() - 1) begin
          if (report_data[9] !== 1'b1 || report_data[8:0] != 9'(entry_beats / 3)
              || entry_beats % 3 != 0 || report_data[51:47] !== expected_reports[0][0][51:47]) begin
            errors++;
            $display("FAIL cut trailer %h after %0d beats", report_data, entry_beats);
          end
          void'(expected_reports.pop_front());
          void'(expected_cut.pop_front());
          beats_seen = 0;
          entry_beats = 0;
          reports_seen++;
        end else begin
          if (report_data !== expected_reports[0][beats_seen]
              || report_last !== (beats_seen == expected_reports[0].size() - 1)) begin
            errors++;
            if (errors < 10) begin
              $display("FAIL report %0d beat %0d: %h, expected %h", reports_seen, beats_seen,
                       report_data, expected_reports[0][beats_seen]);
            end
          end
          beats_seen++;
          entry_beats++;
          if (report_last) begin
            void'(expected_reports.pop_front());
            void'(expected_cut.pop_front());
            beats_seen = 0;
            entry_beats = 0;
            reports_seen++;
          end
        end
      end
    end
  end

  // Ready is random, or held low for a stalled readout
  always @(negedge clk) begin
    report_ready = ~stall & ($urandom_range(0, 3) != 0);
  end

  string path;
  int    file;
  string kind;
  int    tag;
  logic [63:0] alloc;
  int    mod;
  int    stalled;
  int    cut;
  logic [63:0] beat;
  int    stall_left = 0;
  int    tone;
  logic [31:0] layer0;
  logic [31:0] layer1;
  int    last_rb;
  int    last_symbol;
  logic [39:0] expected_sums [4];
  int    slots = 0;
  int    symbols = 0;
  int    timeout;
  string beat_text;
  beats_t beats;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL measurement_tb: no +vectors file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL measurement_tb: cannot open %s", path);
    end
    rst_n = 1'b0;
    eq_valid = 1'b0;
    slot_done = 1'b0;
    modulation = 2'd0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    while ($fscanf(file, "%s", kind) == 1) begin
      if (kind == "S") begin
        void'($fscanf(file, "%h %h %h %h", tag, alloc, mod, stalled));
        modulation = 2'(mod);
        slots++;
      end else if (kind == "T") begin
        void'($fscanf(file, "%h %h %h %h %h", tone, layer0, layer1, last_rb, last_symbol));
        repeat ($urandom_range(9, 15)) @(negedge clk);
        eq_valid = 1'b1;
        eq_tone = 10'(tone);
        eq_layer0 = layer0;
        eq_layer1 = layer1;
        eq_last_rb = last_rb[0];
        eq_last_symbol = last_symbol[0];
        @(negedge clk);
        eq_valid = 1'b0;
      end else if (kind == "P") begin
        void'($fscanf(file, "%h %h %h %h", expected_sums[0], expected_sums[1], expected_sums[2], expected_sums[3]));
        timeout = 0;
        while (!phase_sums_valid) begin
          @(negedge clk);
          timeout++;
          if (timeout > 40) begin
            $fatal(1, "FAIL measurement_tb: no phase_sums_valid");
          end
        end
        if ({sum_pi0, sum_dd0, sum_pi1, sum_dd1} !== {expected_sums[0], expected_sums[1], expected_sums[2], expected_sums[3]}) begin
          errors++;
          $display("FAIL phase sums of symbol %0d: %h %h %h %h", symbols, sum_pi0, sum_dd0, sum_pi1, sum_dd1);
        end
        symbols++;
        if (stall_left > 0) begin
          stall_left--;
          stall = stall_left > 0;
        end
        repeat (45) @(negedge clk);
      end else if (kind == "D") begin
        if (stalled != 0) begin
          stall = 1'b1;
          stall_left = stalled;
        end
        slot_done = 1'b1;
        slot_done_slot = 5'(tag);
        slot_done_alloc = alloc;
        @(negedge clk);
        slot_done = 1'b0;

        // The next slot's first update comes long after the readout starts
        if (stall_left == 0) begin
          repeat (2500) @(negedge clk);
        end
      end else if (kind == "R") begin
        void'($fscanf(file, "%h", cut));
        beats = {};
        while ($fscanf(file, "%h", beat) == 1) begin
          beats.push_back(beat);
          if (beat[63:62] == 2'd3) begin
            break;
          end
        end
        expected_reports.push_back(beats);
        expected_cut.push_back(cut != 0);
        cuts_expected += int'(cut != 0);
      end
    end

    timeout = 0;
    while (expected_reports.size() != 0 && timeout < 20000) begin
      @(negedge clk);
      timeout++;
    end
    if (expected_reports.size() != 0) begin
      errors++;
      $display("FAIL %0d reports not sent", expected_reports.size());
    end
    if (dropped_seen != cuts_expected) begin
      errors++;
      $display("FAIL %0d report_dropped pulses, expected %0d", dropped_seen, cuts_expected);
    end
    if (errors == 0) begin
      $display("PASS measurement_tb: %0d slots, %0d symbols, %0d reports (%0d cut)", slots, symbols, reports_seen,
               cuts_expected);
    end else begin
      $display("FAIL measurement_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
