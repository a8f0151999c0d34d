// Self-checking bench of evm_analyzer, driven by the cases in tests/cases
`timescale 1ns/1ps

module evm_analyzer_tb;

  // Schedule event kinds
  localparam int HEADER = 0;
  localparam int TONE = 1;
  localparam int WEIGHT = 2;
  localparam int APB = 3;
  localparam int RESET = 4;
  localparam int READY = 5;
  localparam int RANDOM = 6;
  localparam int MARK = 7;
  localparam int SYNC = 8;
  localparam int CHECK = 9;
  localparam int MODE = 10;
  localparam int FOLLOW = 11;
  localparam int RESET_BEFORE_EQ = 12;
  localparam int FINISH = 15;

  // APB read checks
  localparam int APB_RANGE = 0;
  localparam int APB_FLAGS = 1;
  localparam int APB_LATENCY = 2;
  localparam int APB_LATENCY_FIGURES = 3;
  localparam int APB_AFTER_CORE_RESET = 4;

  localparam int MISMATCH_LINES = 10;
  localparam int APB_WAIT_LIMIT = 2000;
  localparam int QUIET_CYCLES = 2000;
  localparam int LANES = 2;
  localparam int EQ_SPACING = 32 / LANES;
  localparam int SYMBOL_PERIOD = 37907;

  typedef struct packed {
    logic [4:0]  slot;
    logic [3:0]  symbol;
    logic [9:0]  tone;
    logic [31:0] layer0;
    logic [31:0] layer1;
    logic [15:0] sinr0;
    logic [15:0] sinr1;
    logic        care;
  } eq_item_t;

  typedef struct packed {
    logic        last;
    logic [63:0] data;
    logic        care;
    logic        cut;
  } report_item_t;

  typedef struct packed {
    int eq_end;
    int eq_min;
    int report_end;
    int report_min;
  } segment_t;

  typedef struct packed {
    int          cycle;
    logic        first;
    logic        last;
    logic [63:0] data;
  } beat_t;

  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] mask;
    logic        error;
    logic [3:0]  mode;
  } apb_op_t;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         tone_valid;
  logic [191:0] tone_data;
  logic [4:0]   tone_slot;
  logic [3:0]   tone_symbol;
  logic [9:0]   tone_index;
  logic         weight_valid;
  logic         weight_ready;
  logic [63:0]  weight_data;
  logic         weight_first;
  logic         weight_last;
  logic         eq_valid;
  logic [31:0]  eq_layer0;
  logic [31:0]  eq_layer1;
  logic [15:0]  eq_sinr0;
  logic [15:0]  eq_sinr1;
  logic [4:0]   eq_slot;
  logic [3:0]   eq_symbol;
  logic [9:0]   eq_tone;
  logic         report_valid;
  logic         report_ready;
  logic [63:0]  report_data;
  logic         report_last;
  logic [11:0]  apb_addr;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [31:0]  apb_wdata;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         scan_en;
  logic         scan_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  evm_analyzer dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .tone_valid  (tone_valid),
    .tone_data   (tone_data),
    .tone_slot   (tone_slot),
    .tone_symbol (tone_symbol),
    .tone_index  (tone_index),
    .weight_valid(weight_valid),
    .weight_ready(weight_ready),
    .weight_data (weight_data),
    .weight_first(weight_first),
    .weight_last (weight_last),
    .eq_valid    (eq_valid),
    .eq_layer0   (eq_layer0),
    .eq_layer1   (eq_layer1),
    .eq_sinr0    (eq_sinr0),
    .eq_sinr1    (eq_sinr1),
    .eq_slot     (eq_slot),
    .eq_symbol   (eq_symbol),
    .eq_tone     (eq_tone),
    .report_valid(report_valid),
    .report_ready(report_ready),
    .report_data (report_data),
    .report_last (report_last),
    .apb_addr    (apb_addr),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_wdata   (apb_wdata),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run state
  string        test_name;
  string        directory;
  real          period_ns;
  real          clk_high_ns;
  real          clk_low_ns;
  bit           clocks_on;
  int           cycle;
  int           cycle_limit;
  int           clear_figure;
  int           passed;
  int           failed;
  int           segment_failed;
  bit           finished;

  // Expected outputs
  eq_item_t     eq_expected[$];
  report_item_t report_expected[$];
  segment_t     segments[$];
  int           segment;
  int           eq_index;
  int           report_index;
  int           report_beats;
  bit           report_dropped_seen;
  bit           eq_seen;

  // Stimulus queues
  beat_t        weight_queue[$];
  beat_t        weight_current;
  bit           weight_active;
  bit           weight_taken;
  apb_op_t      apb_queue[$];
  apb_op_t      apb_current;
  int           apb_state;
  int           apb_wait;
  bit           apb_done;
  logic [31:0]  apb_captured_data;
  logic         apb_captured_error;
  logic         apb_captured_core;
  realtime      apb_setup_time;
  int           random_cycles;
  int           ready_mode;
  int           ready_threshold;
  logic [31:0]  random_state;

  // Reset bookkeeping
  bit           core_reset_asserted;
  bit           apb_reset_asserted;
  bit           core_reset_done;
  realtime      core_reset_time;
  bit           apb_reset_done;

  // Core reset due in the cycle before the next eq_valid
  bit           eq_reset_armed;
  int           eq_reset_hold_ps;
  int           eq_reset_cycle;

  // Windowed checks of weight_ready
  int           low_until;
  int           high_until;
  bit           high_pending;
  bit           high_seen;

  // Output history
  logic [31:0]  held_layer0;
  logic [31:0]  held_layer1;
  logic [15:0]  held_sinr0;
  logic [15:0]  held_sinr1;
  logic [4:0]   held_slot;
  logic [3:0]   held_symbol;
  logic [9:0]   held_tone;
  bit           held_known;
  bit           hold_failed;
  bit           order_known;
  bit           spacing_known;
  int           eq_previous;
  logic [4:0]   order_slot;
  logic [13:0]  order_position;
  bit           report_waiting;
  logic [64:0]  report_waiting_beat;
  bit           stall_failed;
  bit           unknown_failed;
  int           stall_checks;
  int           unknown_checks;

  // Clear time per slot tag and symbol
  int           dmrs_first[20][14];
  int           eq_last[20][14];
  logic [4:0]   last_sent_slot;
  bit           last_sent_known;

  string        figure_names[8];

  task automatic report_check(input bit ok, input string message);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      segment_failed++;
      if (segment_failed <= MISMATCH_LINES && !finished) begin
        $display("MISMATCH cycle %0d: %s", cycle, message);
      end
    end
  endtask

  function automatic logic [31:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Next line of a case file that holds values
  function automatic bit next_line(input int file, output string line);
    while ($fgets(line, file) > 0) begin
      if (line.len() > 0 && line[0] != "#" && line[0] != "\n" && line[0] != " ") begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void end_simulation();
    $finish(0);
  endfunction

  function automatic int open_case(input string name);
    int file;
    file = $fopen({directory, "/", name}, "r");
    if (file == 0) begin
      failed++;
      $display("MISMATCH: cannot read %s/%s", directory, name);
    end
    return file;
  endfunction

  task automatic load_expected();
    int           file;
    string        line;
    logic [191:0] f [8];
    int           n;

    file = open_case("eq.hex");
    while (next_line(file, line)) begin
      n = $sscanf(line, "%h %h %h %h %h %h %h %h", f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7]);
      eq_expected.push_back('{slot: f[0][4:0], symbol: f[1][3:0], tone: f[2][9:0], layer0: f[3][31:0],
                              layer1: f[4][31:0], sinr0: f[5][15:0], sinr1: f[6][15:0], care: f[7][0]});
    end
    $fclose(file);

    file = open_case("report.hex");
    while (next_line(file, line)) begin
      n = $sscanf(line, "%h %h %h", f[0], f[1], f[2]);
      report_expected.push_back('{last: f[0][0], data: f[1][63:0], care: f[2][0], cut: f[2][1]});
    end
    $fclose(file);

    file = open_case("segments.hex");
    while (next_line(file, line)) begin
      n = $sscanf(line, "%h %h %h %h", f[0], f[1], f[2], f[3]);
      segments.push_back('{eq_end: int'(f[0][31:0]), eq_min: int'(f[1][31:0]),
                           report_end: int'(f[2][31:0]), report_min: int'(f[3][31:0])});
    end
    $fclose(file);
    if (segments.size() == 0) begin
      segments.push_back('{eq_end: eq_expected.size(), eq_min: eq_expected.size(),
                           report_end: report_expected.size(), report_min: report_expected.size()});
    end
  endtask

  // Clocks
  initial begin
    clk = 1'b0;
    wait (clocks_on);
    #0.3183;
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  initial begin
    pclk = 1'b0;
    wait (clocks_on);
    #2.7183;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Resets, asserted and released asynchronously
  task automatic apply_reset(input int which, input bit level);
    if (which[0]) begin
      rst_n = level;
      report_dropped_seen = 1'b0;
      eq_seen = 1'b0;
      report_waiting = 1'b0;
      order_known = 1'b0;
      spacing_known = 1'b0;
      if (!level) begin
        core_reset_asserted = 1'b1;
        core_reset_time = $realtime;
      end else if (core_reset_asserted) begin
        core_reset_done = 1'b1;
      end
    end
    if (which[1]) begin
      presetn = level;
      if (!level) begin
        apb_reset_asserted = 1'b1;
      end else if (apb_reset_asserted) begin
        apb_reset_done = 1'b1;
      end
    end
    if (!level) begin
      #0.001;
      if (which[0]) begin
        report_check(weight_ready === 1'b0 && report_valid === 1'b0,
                     "weight_ready or report_valid not low in the first cycle of the core reset");
      end
      if (which[1]) begin
        report_check(apb_ready === 1'b0, "apb_ready not low in the first cycle of the APB reset");
      end
    end
  endtask

  task automatic schedule_reset(input int which, input bit level, input int offset_ps, input int hold_ps);
    fork
      begin
        #(real'(offset_ps) / 1000.0);
        apply_reset(which, level);
        if (!level && hold_ps > 0) begin
          #(real'(hold_ps) / 1000.0);
          apply_reset(which, 1'b1);
        end
      end
    join_none
  endtask

  task automatic idle_inputs();
    tone_valid = 1'b0;
    weight_valid = 1'b0;
    weight_first = 1'b0;
    weight_last = 1'b0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    report_ready = 1'b0;
  endtask

  task automatic random_inputs();
    logic [31:0] bits;
    for (int k = 0; k < 6; k++) begin
      tone_data[32*k +: 32] = random_next();
    end
    weight_data = {random_next(), random_next()};
    apb_wdata = random_next();
    bits = random_next();
    {tone_slot, tone_symbol, tone_index, apb_addr} = bits[30:0];
    bits = random_next();
    {tone_valid, weight_valid, weight_first, weight_last, report_ready, apb_sel, apb_enable, apb_write} = bits[7:0];
  endtask

  // Output monitors, sampled at the edge that takes them
  always @(posedge clk) begin
    if (core_reset_done && apb_reset_done) begin
      unknown_checks++;
      if ($isunknown({eq_valid, weight_ready, report_valid, report_last})) begin
        if (!unknown_failed) begin
          report_check(1'b0, "X or Z on eq_valid, weight_ready, report_valid or report_last");
        end
        unknown_failed = 1'b1;
      end
    end

    if (rst_n !== 1'b1) begin
      if (weight_ready !== 1'b0 || report_valid !== 1'b0) begin
        report_check(1'b0, "weight_ready or report_valid high during the core reset");
      end
    end

    weight_taken = weight_active && weight_valid && weight_ready;

    if (low_until > cycle && weight_ready !== 1'b0) begin
      report_check(1'b0, "weight_ready high while a slot is in progress");
      low_until = 0;
    end
    if (high_pending && weight_ready === 1'b1) begin
      high_seen = 1'b1;
    end

    if (core_reset_done) begin
      monitor_eq();
      monitor_report();
    end
  end

  always @(posedge pclk) begin
    if (core_reset_done && apb_reset_done && $isunknown({apb_ready, apb_slverr})) begin
      if (!unknown_failed) begin
        report_check(1'b0, "X or Z on apb_ready or apb_slverr");
      end
      unknown_failed = 1'b1;
    end
    if (presetn !== 1'b1 && apb_ready !== 1'b0) begin
      report_check(1'b0, "apb_ready high during the APB reset");
    end
    if (apb_state == 2 && apb_sel && apb_enable && apb_ready === 1'b1 && !apb_done) begin
      apb_done = 1'b1;
      apb_captured_data = apb_rdata;
      apb_captured_error = apb_slverr;
      apb_captured_core = rst_n;
    end
  end

  task automatic monitor_eq();
    eq_item_t expected;
    logic [13:0] position;
    string message;

    // The outputs hold through core resets too. Each change is reported, and the changed values
    // are held from then on.
    if (eq_valid !== 1'b1) begin
      if (held_known && {eq_layer0, eq_layer1, eq_sinr0, eq_sinr1, eq_slot, eq_symbol, eq_tone} !==
          {held_layer0, held_layer1, held_sinr0, held_sinr1, held_slot, held_symbol, held_tone}) begin
        report_check(1'b0, $sformatf("eq outputs changed while eq_valid was 0%s: slot %0d symbol %0d tone %0d layers %h %h sinr %h %h, held slot %0d symbol %0d tone %0d layers %h %h sinr %h %h",
                                     rst_n === 1'b1 ? "" : " in a core reset", eq_slot, eq_symbol, eq_tone,
                                     eq_layer0, eq_layer1, eq_sinr0, eq_sinr1, held_slot, held_symbol, held_tone,
                                     held_layer0, held_layer1, held_sinr0, held_sinr1));
        hold_failed = 1'b1;
        {held_layer0, held_layer1, held_sinr0, held_sinr1, held_slot, held_symbol, held_tone} =
            {eq_layer0, eq_layer1, eq_sinr0, eq_sinr1, eq_slot, eq_symbol, eq_tone};
      end
      return;
    end

    if (spacing_known && cycle - eq_previous < EQ_SPACING) begin
      report_check(1'b0, $sformatf("eq_valid %0d cycles after the previous one, expected at least %0d",
                                   cycle - eq_previous, EQ_SPACING));
    end

    // At the peak rate the next tone leaves EQ_SPACING cycles after this one, and the reset falls
    // at the falling edge in the cycle before it
    if (eq_reset_armed) begin
      report_check(spacing_known && cycle - eq_previous == EQ_SPACING,
                   "eq_valid not at the peak rate when a reset before it was due");
      eq_reset_armed = 1'b0;
      eq_reset_cycle = cycle + EQ_SPACING - 1;
    end
    spacing_known = 1'b1;
    eq_previous = cycle;

    held_known = 1'b1;
    {held_layer0, held_layer1, held_sinr0, held_sinr1, held_slot, held_symbol, held_tone} =
        {eq_layer0, eq_layer1, eq_sinr0, eq_sinr1, eq_slot, eq_symbol, eq_tone};
    eq_seen = rst_n === 1'b1;

    // Order within a slot
    position = {eq_symbol, eq_tone};
    if (order_known && eq_slot == order_slot && position <= order_position) begin
      report_check(1'b0, $sformatf("eq order: slot %0d symbol %0d tone %0d after symbol %0d tone %0d",
                                   eq_slot, eq_symbol, eq_tone, order_position[13:10], order_position[9:0]));
    end
    order_known = 1'b1;
    order_slot = eq_slot;
    order_position = position;

    if (eq_slot < 20 && eq_symbol < 14) begin
      eq_last[eq_slot][eq_symbol] = cycle;
    end

    if (eq_index >= segments[segment].eq_end) begin
      report_check(1'b0, $sformatf("unexpected eq output: slot %0d symbol %0d tone %0d",
                                   eq_slot, eq_symbol, eq_tone));
      return;
    end

    expected = eq_expected[eq_index];
    message = $sformatf("eq %0d: slot %0d symbol %0d tone %0d layers %h %h sinr %h %h, expected slot %0d symbol %0d tone %0d layers %h %h sinr %h %h",
                        eq_index, eq_slot, eq_symbol, eq_tone, eq_layer0, eq_layer1, eq_sinr0, eq_sinr1,
                        expected.slot, expected.symbol, expected.tone, expected.layer0, expected.layer1,
                        expected.sinr0, expected.sinr1);
    if (expected.care) begin
      report_check({eq_slot, eq_symbol, eq_tone, eq_layer0, eq_layer1, eq_sinr0, eq_sinr1} ===
                   {expected.slot, expected.symbol, expected.tone, expected.layer0, expected.layer1,
                    expected.sinr0, expected.sinr1}, message);
    end else begin
      report_check({eq_slot, eq_symbol, eq_tone} === {expected.slot, expected.symbol, expected.tone}, message);
    end
    eq_index++;
  endtask

  task automatic monitor_report();
    report_item_t expected;
    int           trailer;
    int           entries;
    logic [63:0]  truncated;
    logic [63:0]  mask;

    // Held beat
    if (report_waiting && rst_n === 1'b1) begin
      stall_checks++;
      if (report_valid !== 1'b1 || {report_last, report_data} !== report_waiting_beat) begin
        if (!stall_failed) begin
          report_check(1'b0, "report beat withdrawn or changed while report_ready was 0");
        end
        stall_failed = 1'b1;
      end
    end
    report_waiting = report_valid === 1'b1 && report_ready !== 1'b1;
    report_waiting_beat = {report_last, report_data};

    if (!(report_valid === 1'b1 && report_ready === 1'b1)) begin
      return;
    end

    if (report_index >= segments[segment].report_end) begin
      report_check(1'b0, $sformatf("unexpected report beat %h last %b", report_data, report_last));
      return;
    end

    expected = report_expected[report_index];
    mask = expected.care ? '1 : 64'hFFFF_FF00_0000_0000;

    if (report_last === 1'b1 && !expected.last) begin

      // Truncated report: a prefix of whole entries and a trailer with the dropped flag, accepted
      // only where report_ready toggled at random while the report was read
      trailer = report_index;
      while (trailer < report_expected.size() && !report_expected[trailer].last) begin
        trailer++;
      end
      entries = report_beats / 3;
      truncated = report_expected[trailer].data;
      truncated[9:0] = {1'b1, 9'(entries)};
      report_check(report_expected[trailer].cut,
                   $sformatf("report of slot %0d cut after %0d entries, expected whole", report_data[51:47],
                             entries));
      report_check(report_beats % 3 == 0 && report_data === truncated,
                   $sformatf("truncated report trailer %h after %0d beats, expected %h", report_data,
                             report_beats, truncated));
      report_dropped_seen = rst_n === 1'b1;
      report_index = trailer + 1;
      report_beats = 0;
      return;
    end

    report_check(report_last === expected.last && (report_data & mask) === (expected.data & mask),
                 $sformatf("report beat %0d: %h last %b, expected %h last %b", report_index, report_data,
                           report_last, expected.data, expected.last));
    if (expected.last && report_data[9] === 1'b1 && rst_n === 1'b1) begin
      report_dropped_seen = 1'b1;
    end
    report_index++;
    report_beats = expected.last ? 0 : report_beats + 1;
  endtask

  // Comparison restarts after a core reset. Each segment prints its own first mismatches, so that
  // a fault in one part of a run does not use up the lines of the parts after it.
  task automatic close_segment();
    report_check(eq_index >= segments[segment].eq_min,
                 $sformatf("%0d equalized tones before the reset, expected at least %0d", eq_index,
                           segments[segment].eq_min));
    report_check(report_index >= segments[segment].report_min,
                 $sformatf("%0d report beats before the reset, expected at least %0d", report_index,
                           segments[segment].report_min));
    if (segment_failed > 0) begin
      $display("MISMATCH segment %0d: %0d checks failed", segment, segment_failed);
    end
    segment_failed = 0;
    eq_index = segments[segment].eq_end;
    report_index = segments[segment].report_end;
    report_beats = 0;
    if (segment + 1 < segments.size()) begin
      segment++;
    end
  endtask

  // APB master: setup, access, then wait for apb_ready
  always @(negedge pclk) begin
    if (random_cycles == 0) begin
      case (apb_state)
        0: begin
          if (apb_queue.size() > 0 && presetn === 1'b1) begin
            apb_current = apb_queue.pop_front();
            apb_addr = apb_current.address;
            apb_write = apb_current.write;
            apb_wdata = apb_current.wdata;
            apb_sel = 1'b1;
            apb_enable = 1'b0;
            apb_done = 1'b0;
            apb_wait = 0;
            apb_setup_time = $realtime;
            apb_state = 1;
          end
        end
        1: begin
          apb_enable = 1'b1;
          apb_state = 2;
        end
        default: begin
          if (apb_done) begin
            apb_finish();
            apb_sel = 1'b0;
            apb_enable = 1'b0;
            apb_done = 1'b0;
            apb_state = 0;
          end else if (++apb_wait > APB_WAIT_LIMIT) begin
            report_check(1'b0, $sformatf("APB access to %h never completed", apb_current.address));
            finish_run();
          end
        end
      endcase
    end
  end

  task automatic apb_finish();
    logic [31:0] value;
    string       access;

    access = apb_current.write ? "write" : "read";
    access = $sformatf("APB %s %h", access, apb_current.address);
    report_check(apb_captured_error === apb_current.error,
                 $sformatf("%s: slverr %b, expected %b", access, apb_captured_error, apb_current.error));
    if (apb_current.write) begin
      // The core takes the set two core cycles after the setup edge at the earliest. A core reset
      // after that may find the acknowledge already on its way, and the commit may then end during
      // the reset, so only a reset before it must hold the commit until the reset ends.
      if (int'(apb_current.mode) == APB_AFTER_CORE_RESET &&
          core_reset_time < apb_setup_time + 5.0 + 2.0 * period_ns) begin
        report_check(apb_captured_core === 1'b1, $sformatf("%s completed while the core was in reset", access));
      end
      return;
    end
    if (apb_current.error) begin
      return;
    end

    value = apb_captured_data;
    case (int'(apb_current.mode))
      APB_FLAGS: begin
        report_check(value === apb_current.low && value[0] === report_dropped_seen,
                     $sformatf("%s: FLAGS %h, expected %h, truncated report seen %b", access, value,
                               apb_current.low, report_dropped_seen));
      end
      APB_LATENCY, APB_LATENCY_FIGURES: begin
        report_check(value[16] === eq_seen && (!eq_seen || value[6:0] <= value[14:8]),
                     $sformatf("%s: LANE_LATENCY %h with eq seen %b", access, value, eq_seen));
        if (int'(apb_current.mode) == APB_LATENCY_FIGURES) begin
          $display("FIGURE lane_latency_min %0d", value[6:0]);
          $display("FIGURE lane_latency_max %0d", value[14:8]);
        end
      end
      default: begin
        report_check((value & apb_current.mask) >= apb_current.low &&
                     (value & apb_current.mask) <= apb_current.high,
                     $sformatf("%s: %h, expected %h to %h under mask %h", access, value, apb_current.low,
                               apb_current.high, apb_current.mask));
      end
    endcase
  endtask

  task automatic print_clear_cycles();
    int    worst;
    int    latest;
    bit    found;
    string name;
    found = 1'b0;
    worst = 0;
    for (int s = 0; s < 20; s++) begin
      for (int d = 2; d < 14; d += 3) begin
        latest = eq_last[s][d-2] > eq_last[s][d-1] ? eq_last[s][d-2] : eq_last[s][d-1];
        if (dmrs_first[s][d] >= 0 && eq_last[s][d-2] >= 0 && eq_last[s][d-1] >= 0 &&
            (!found || latest - dmrs_first[s][d] > worst)) begin
          worst = latest - dmrs_first[s][d];
          found = 1'b1;
        end
      end
    end
    report_check(found, "no DMRS symbol closed two data symbols");
    report_check(worst <= SYMBOL_PERIOD,
                 $sformatf("two data symbols cleared %0d cycles after their DMRS symbol began, over a symbol period", worst));
    name = clear_figure == 1 ? "clear_cycles" : "clear_cycles_spread";
    $display("FIGURE %s %0d", name, worst);
  endtask

  function automatic bit outputs_complete();
    return segment == segments.size() - 1 && eq_index >= segments[segment].eq_end &&
           report_index >= segments[segment].report_end;
  endfunction

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    close_segment();
    report_check(eq_index == eq_expected.size() && report_index == report_expected.size(),
                 $sformatf("run ended with %0d of %0d equalized tones and %0d of %0d report beats", eq_index,
                           eq_expected.size(), report_index, report_expected.size()));
    if (!unknown_failed) begin
      report_check(unknown_checks > 0, "outputs never checked for X");
    end
    if (!hold_failed) begin
      passed++;
    end
    if (!stall_failed && stall_checks > 0) begin
      passed++;
    end
    if (clear_figure != 0) begin
      print_clear_cycles();
    end
    $display("FIGURE cycles %0d", cycle);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    end_simulation();
  endtask

  // Schedule
  int           schedule_file;
  int           tone_file;
  string        line;
  logic [191:0] field [9];
  int           event_cycle;
  int           event_kind;
  bit           event_ready;
  bit           finishing;
  int           quiet_until;

  // Schedule held back until the accesses in flight are done
  int           shift;
  bit           holding;
  bit           hold_meets_beat;
  int           hold_event;
  int           hold_limit;

  function automatic bit read_event();
    int n;
    if (!next_line(schedule_file, line)) begin
      return 0;
    end
    for (int k = 0; k < 9; k++) begin
      field[k] = '0;
    end
    event_kind = -1;
    n = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h", event_cycle, event_kind, field[0], field[1],
                field[2], field[3], field[4], field[5], field[6], field[7], field[8]);
    return 1;
  endfunction

  task automatic send_tone();
    logic [191:0] f [4];
    int           n;
    if (!next_line(tone_file, line)) begin
      report_check(1'b0, "tones.hex ended before the schedule");
      finish_run();
    end
    n = $sscanf(line, "%h %h %h %h", f[0], f[1], f[2], f[3]);
    tone_valid = 1'b1;
    tone_slot = f[0][4:0];
    tone_symbol = f[1][3:0];
    tone_index = f[2][9:0];
    tone_data = f[3];

    if (!last_sent_known || tone_slot != last_sent_slot) begin
      if (tone_slot < 20) begin
        for (int y = 0; y < 14; y++) begin
          dmrs_first[tone_slot][y] = -1;
          eq_last[tone_slot][y] = -1;
        end
      end
    end
    last_sent_known = 1'b1;
    last_sent_slot = tone_slot;
    if (tone_slot < 20 && tone_symbol < 14 && dmrs_first[tone_slot][tone_symbol] < 0) begin
      dmrs_first[tone_slot][tone_symbol] = cycle;
    end
  endtask

  // A held schedule goes on in the first cycle after the APB accesses complete and the weight load is
  // taken, or with its last beat if the hold meets it. Later events keep their spacing.
  task automatic release_hold();
    bit apb_idle;
    bit weights_idle;
    bit last_beat;
    apb_idle = apb_queue.size() == 0 && (apb_state == 0 || (apb_state == 2 && apb_done));
    weights_idle = weight_queue.size() == 0 && !weight_active;
    last_beat = weight_queue.size() == 0 && weight_active && weight_current.last && weight_ready === 1'b1;
    if (apb_idle && (hold_meets_beat ? last_beat : weights_idle)) begin
      holding = 1'b0;
      shift = cycle - hold_event;
    end else if (cycle >= hold_limit) begin
      report_check(1'b0, $sformatf("held schedule: APB %0d queued, state %0d, weight beats %0d queued, active %b",
                                   apb_queue.size(), apb_state, weight_queue.size(), weight_active));
      finish_run();
    end
  endtask

  task automatic run_events();
    while (event_ready && !holding && event_cycle + shift <= cycle) begin
      dispatch();
      event_ready = read_event();
    end
  endtask

  task automatic dispatch();
    case (event_kind)
      TONE: begin
        send_tone();
      end
      WEIGHT: begin
        weight_queue.push_back('{cycle: event_cycle, first: field[0][0], last: field[1][0], data: field[2][63:0]});
      end
      APB: begin
        apb_queue.push_back('{write: field[0][0], address: field[1][11:0], wdata: field[2][31:0],
                              low: field[3][31:0], high: field[4][31:0], mask: field[5][31:0],
                              error: field[6][0], mode: field[7][3:0]});
      end
      RESET: begin
        schedule_reset(int'(field[0][1:0]), field[1][0], int'(field[2][31:0]), int'(field[3][31:0]));
      end
      READY: begin
        ready_mode = int'(field[0][1:0]);
        ready_threshold = int'(field[1][8:0]);
        if (field[2][31:0] != 0) begin
          random_state = field[2][31:0];
        end
      end
      RANDOM: begin
        random_cycles = int'(field[0][31:0]);
      end
      MARK: begin
        $display("FIGURE %s %0d", figure_names[field[0][2:0]], $rtoi($realtime));
      end
      SYNC: begin
        close_segment();
      end
      CHECK: begin
        if (field[0][0]) begin
          high_pending = 1'b1;
          high_seen = 1'b0;
          high_until = cycle + int'(field[1][31:0]);
        end else begin
          low_until = cycle + int'(field[1][31:0]);
        end
      end
      MODE: begin
        scan_mode = field[0][0];
      end
      FOLLOW: begin
        holding = 1'b1;
        hold_meets_beat = field[0][0];
        hold_event = event_cycle;
        hold_limit = cycle + int'(field[1][31:0]);
      end
      RESET_BEFORE_EQ: begin
        eq_reset_armed = 1'b1;
        eq_reset_hold_ps = int'(field[0][31:0]);
      end
      FINISH: begin
        finishing = 1'b1;
      end
      default: begin
        report_check(1'b0, $sformatf("unknown schedule event %0d", event_kind));
      end
    endcase
  endtask

  initial begin
    figure_names = '{"full_start_ns", "full_end_ns", "quarter_start_ns", "quarter_end_ns",
                     "idle_start_ns", "idle_end_ns", "window_start_ns", "window_end_ns"};
    clocks_on = 1'b0;
    cycle = 0;
    passed = 0;
    failed = 0;
    segment_failed = 0;
    segment = 0;
    eq_index = 0;
    report_index = 0;
    report_beats = 0;
    report_dropped_seen = 1'b0;
    eq_seen = 1'b0;
    weight_active = 1'b0;
    weight_taken = 1'b0;
    apb_state = 0;
    apb_wait = 0;
    apb_done = 1'b0;
    random_cycles = 0;
    ready_mode = 1;
    ready_threshold = 0;
    random_state = 32'h2545_f491;
    core_reset_asserted = 1'b0;
    apb_reset_asserted = 1'b0;
    core_reset_done = 1'b0;
    core_reset_time = -1.0;
    apb_setup_time = 0.0;
    apb_reset_done = 1'b0;
    eq_reset_armed = 1'b0;
    eq_reset_hold_ps = 0;
    eq_reset_cycle = -1;
    low_until = 0;
    high_until = 0;
    high_pending = 1'b0;
    high_seen = 1'b0;
    held_known = 1'b0;
    hold_failed = 1'b0;
    order_known = 1'b0;
    spacing_known = 1'b0;
    eq_previous = 0;
    report_waiting = 1'b0;
    stall_failed = 1'b0;
    unknown_failed = 1'b0;
    stall_checks = 0;
    unknown_checks = 0;
    last_sent_known = 1'b0;
    last_sent_slot = '0;
    finishing = 1'b0;
    finished = 1'b0;
    quiet_until = -1;
    shift = 0;
    holding = 1'b0;
    hold_meets_beat = 1'b0;
    hold_event = 0;
    hold_limit = 0;
    for (int s = 0; s < 20; s++) begin
      for (int y = 0; y < 14; y++) begin
        dmrs_first[s][y] = -1;
        eq_last[s][y] = -1;
      end
    end

    tone_valid = 1'b0;
    tone_data = '0;
    tone_slot = '0;
    tone_symbol = '0;
    tone_index = '0;
    weight_valid = 1'b0;
    weight_data = '0;
    weight_first = 1'b0;
    weight_last = 1'b0;
    report_ready = 1'b0;
    apb_addr = '0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // Run and clock
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    directory = {"tests/cases/", test_name};

    load_expected();
    schedule_file = open_case("schedule.hex");
    tone_file = open_case("tones.hex");
    if (failed > 0) begin
      $display("0 passed, %0d failed", failed);
      $display("BENCH FAIL");
      end_simulation();
      wait (1'b0);
    end

    // Header: cycle limit, clear-time figure, reset levels at time 0
    if (!read_event() || event_kind != HEADER) begin
      report_check(1'b0, "schedule.hex has no header");
      finish_run();
    end
    cycle_limit = int'(field[0][31:0]);
    clear_figure = int'(field[1][1:0]);
    rst_n = field[2][0];
    presetn = field[2][1];
    core_reset_asserted = !field[2][0];
    apb_reset_asserted = !field[2][1];
    event_ready = read_event();
    clocks_on = 1'b1;

    // Inputs change at the falling edge, so that no gated clock in the design sees them move at
    // its rising edge; outputs are sampled at the rising edge that takes them
    forever begin
      @(negedge clk);

      // Drivers for this cycle
      if (random_cycles > 0) begin
        random_inputs();
        random_cycles--;
        if (random_cycles == 0) begin
          idle_inputs();
        end
      end else begin
        tone_valid = 1'b0;
        if (weight_active && weight_taken) begin
          weight_active = 1'b0;
          weight_taken = 1'b0;
        end
      end

      if (cycle == eq_reset_cycle) begin
        schedule_reset(1, 1'b0, 0, eq_reset_hold_ps);
      end

      run_events();

      if (random_cycles == 0) begin
        if (!weight_active && weight_queue.size() > 0 && weight_queue[0].cycle + shift <= cycle) begin
          weight_current = weight_queue.pop_front();
          weight_active = 1'b1;
          weight_first = weight_current.first;
          weight_last = weight_current.last;
          weight_data = weight_current.data;
        end
        weight_valid = weight_active;
        if (holding) begin
          release_hold();
          run_events();
        end

        case (ready_mode)
          0: report_ready = 1'b0;
          1: report_ready = 1'b1;
          default: report_ready = (random_next() & 32'hFF) < ready_threshold;
        endcase
      end

      if (high_pending && cycle >= high_until) begin
        report_check(high_seen, "weight_ready did not rise between slots");
        high_pending = 1'b0;
      end

      // The run ends when the schedule is done and every expected output has left, after a quiet
      // spell in which a stray output would still be caught
      if (finishing && apb_queue.size() == 0 && apb_state == 0 && weight_queue.size() == 0 && !weight_active &&
          outputs_complete()) begin
        if (quiet_until < 0) begin
          quiet_until = cycle + QUIET_CYCLES;
        end else if (cycle >= quiet_until) begin
          finish_run();
        end
      end
      if (!event_ready && !finishing) begin
        report_check(1'b0, "schedule ended without a finish event");
        finish_run();
      end
      if (cycle > cycle_limit + shift) begin
        report_check(1'b0, $sformatf("watchdog: run not finished by cycle %0d", cycle));
        finish_run();
      end
    end
  end

endmodule
