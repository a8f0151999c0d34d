// Unit bench of the lane scheduler against a list of expected symbols
`timescale 1ns/1ps
module lane_scheduler_tb #(
  parameter int LANES = 2
);
  import evm_pkg::*;

  localparam int START = 0;
  localparam int CONFIRM = 1;
  localparam int CLOSE = 2;
  localparam int SLOT_END = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic             event_start = 1'b0;
  logic             event_confirm = 1'b0;
  logic             event_close = 1'b0;
  logic             event_slot_end = 1'b0;
  logic [4:0]       event_slot = '0;
  logic [3:0]       event_symbol = '0;
  logic             event_copy = 1'b0;
  logic             event_bank = 1'b0;
  logic             event_dmrs = 1'b0;
  logic             event_empty = 1'b0;
  logic             event_lost = 1'b0;
  logic             event_shed = 1'b0;
  logic [1:0]       copy_queued;
  logic [1:0][63:0] copy_alloc = '0;
  logic [1:0][31:0] copy_sigma2 = '0;
  logic [1:0][1:0]  copy_modulation = '0;
  logic [1:0][15:0] copy_phase_gain = '0;
  logic [1:0][9:0]  grid_final = '0;
  logic [1:0][7:0]  estimate_final = '0;
  logic             grid_read_valid;
  logic [1:0][7:0]  copy_points;
  logic [9:0]       grid_base;
  logic [8:0]       estimate_base;
  logic [9:0]       grid_read_word;
  logic             grid_read_half;
  logic             grid_sweep;
  logic [9:0]       grid_sweep_start;
  logic [9:0]       grid_sweep_end;
  logic             grid_read_empty;
  logic             estimate_read_valid;
  logic [9:0]       estimate_read_word;
  logic             estimate_read_zero;
  logic [LANES-1:0] lane_start;
  logic [1:0]       symbol_mode;
  logic [31:0]      symbol_sigma2;
  logic [1:0]       symbol_modulation;
  logic [15:0]      symbol_phase_gain;
  logic [4:0]       symbol_slot;
  logic [3:0]       symbol_number;
  logic             tone_pop;
  logic [9:0]       tone_index;
  logic             tone_last_rb;
  logic             tone_last_symbol;
  logic [6:0]       tone_stamp;
  logic [6:0]       cycle_count;
  logic             phase_reset;
  logic             phase_updated;
  logic             slot_done;
  logic [4:0]       slot_done_slot;
  logic [63:0]      slot_done_alloc;
  logic             symbol_discarded;
  logic [1:0]       grid_discard;
  logic             frame_clk;
  logic             busy;
  logic [LANES-1:0] start_next;
  logic             phase_reset_next;
  logic             slot_done_next;
  logic             grid_read_next;
  logic             estimate_read_next;
  logic             discard_next;
  logic             status_next;

  assign frame_clk = clk;

  lane_scheduler #(.LANES(LANES)) dut (.*);

  int errors = 0;
  int checks = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) $display("MISMATCH cycle %0d: %s", cycle, text);
  endtask

  // Close times per grid slot and estimate slot
  int grid_closed_at[2] = '{1 << 30, 1 << 30};
  int estimate_closed_at[2] = '{1 << 30, 1 << 30};

  assign copy_points[0] = 8'(3 * $countones(copy_alloc[0]));
  assign copy_points[1] = 8'(3 * $countones(copy_alloc[1]));

  // Ring base and grid slot of each data symbol, and the first ring point of
  // each DMRS symbol with tones, as the scheduler should hand them out
  int ring = 0;
  int base_of[int];
  int bank_of[int];
  int points_ring = 0;
  int point_of[int];

  // Symbols that wait for their later DMRS symbol, those that its START linked,
  // and the sweeps that their discards should give
  int waiting[$];
  int linked[$];
  int sweep_start[$];
  int sweep_end[$];

  function automatic void expect_sweep(input int first);
    sweep_start.push_back(base_of[first]);
    sweep_end.push_back(ring);
  endfunction

  // Symbol events, one per cycle
  task automatic send(input int kind, input int slot, input int symbol, input int copy, input int bank, input int lost,
                      input bit empty = 1'b0);
    @(negedge clk);
    event_start = kind == START;
    event_confirm = kind == CONFIRM;
    event_close = kind == CLOSE;
    event_slot_end = kind == SLOT_END;
    event_slot = 5'(slot);
    event_symbol = 4'(symbol);
    event_copy = 1'(copy);
    event_bank = 1'(bank);
    event_lost = 1'(lost);
    event_empty = empty;
    event_dmrs = symbol == 2 || symbol == 5 || symbol == 8 || symbol == 11;
    if (kind == START && !event_dmrs) begin
      base_of[16 * slot + symbol] = ring;
      bank_of[16 * slot + symbol] = bank;
      ring = (ring + 6 * $countones(copy_alloc[copy])) % 768;
      if (symbol < 12) waiting.push_back(16 * slot + symbol);
    end

    if (kind == START && event_dmrs && !empty) begin
      point_of[16 * slot + symbol] = points_ring;
      points_ring = (points_ring + 3 * $countones(copy_alloc[copy])) % 384;
    end

    // Every discard here takes symbols with tones, so each gives a sweep
    if (kind == START && event_dmrs && !empty) begin
      linked = waiting;
      waiting.delete();
    end
    if (kind == CLOSE && event_dmrs) begin
      if (!empty && lost && linked.size() != 0) expect_sweep(linked[0]);
      if (empty && waiting.size() != 0) begin
        expect_sweep(waiting[0]);
        waiting.delete();
      end
      linked.delete();
    end
    if (kind == SLOT_END && waiting.size() != 0) begin
      expect_sweep(waiting[0]);
      waiting.delete();
    end
    if ((kind == START || kind == CLOSE) && !empty) begin
      if (symbol == 2 || symbol == 5 || symbol == 8 || symbol == 11) estimate_closed_at[bank] = kind == CLOSE ? cycle : 1 << 30;
      else grid_closed_at[bank] = kind == CLOSE ? cycle : 1 << 30;
    end
    @(negedge clk);
    event_start = 1'b0;
    event_confirm = 1'b0;
    event_close = 1'b0;
    event_slot_end = 1'b0;
    event_empty = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Expected processed symbols, in order
  int expect_slot[$];
  int expect_symbol[$];
  int expect_copy[$];
  int expect_dmrs_a[$];
  int expect_dmrs_b[$];
  int expect_bank_b[$];
  int expect_slot_done[$];
  int discards_expected = 0;
  int discards_seen = 0;
  int grid_discards_seen = 0;
  logic ended_before = 1'b0;
  int resets_seen = 0;

  // Lane model: pop each tone LANE_OUT cycles after its start
  int pop_due[$];
  logic [63:0] alloc_now;
  int copy_now;
  int tone_expected = -1;
  int tone_count = 0;
  int current_slot = -1;
  int current_symbol = -1;
  int last_start_cycle = -100;
  int read_cycle = -100;
  int read_point_a;
  int read_point_b;
  int point_a_now;
  int point_b_now;
  int bank_b_now;
  int read_point;
  int rank_now;
  int base_now;
  int grid_bank_now;

  function automatic int next_tone(input logic [63:0] alloc, input int tone);
    int t;
    t = tone + 1;
    while (t < 768 && !alloc[t / 12]) t++;
    return t;
  endfunction

  assign tone_pop = pop_due.size() > 0 && pop_due[0] == cycle;

  always @(posedge clk) begin
    if (tone_pop) void'(pop_due.pop_front());
  end

  // Phase update 40 cycles after the last tone of a symbol leaves
  int phase_due = -1;

  assign phase_updated = cycle == phase_due;

  always @(posedge clk) begin
    if (tone_pop && tone_last_symbol) phase_due <= cycle + 40;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (phase_reset) resets_seen++;
      if (symbol_discarded) discards_seen++;

      // A discarded symbol's grid slot is freed in the cycle after the CLOSE or SLOT_END
      grid_discards_seen += $countones(grid_discard);
      if (grid_discard != '0 && !ended_before) fail("grid slot freed without a CLOSE or SLOT_END");
      ended_before = event_close | event_slot_end;

      if (slot_done) begin
        checks++;
        if (expect_slot_done.size() == 0) fail($sformatf("unexpected slot_done for slot %0d", slot_done_slot));
        else begin
          int s;
          s = expect_slot_done.pop_front();
          if (s != int'(slot_done_slot)) fail($sformatf("slot_done for slot %0d, expected %0d", slot_done_slot, s));
          if (slot_done_alloc != alloc_now) fail("slot_done allocation");
        end
      end

      // Sweep of the discarded symbols' words, in the cycle after their discard
      if (grid_sweep) begin
        checks++;
        if (sweep_start.size() == 0) begin
          fail("sweep without a discard");
        end else begin
          int first;
          int last;
          first = sweep_start.pop_front();
          last = sweep_end.pop_front();
          if (int'(grid_sweep_start) != first || int'(grid_sweep_end) != last) begin
            fail($sformatf("sweep of words %0d up to %0d, expected %0d up to %0d", grid_sweep_start, grid_sweep_end,
                           first, last));
          end
        end
      end

      // Grid read one cycle before a start
      if (grid_read_valid) begin
        checks++;
        if (tone_expected < 0 || tone_expected >= 768) begin
          if (expect_slot.size() == 0) begin
            fail("tone issued with no symbol expected");
          end else begin
            current_slot = expect_slot.pop_front();
            current_symbol = expect_symbol.pop_front();
            copy_now = expect_copy.pop_front();
            alloc_now = copy_alloc[copy_now];
            point_a_now = point_of[16 * current_slot + expect_dmrs_a.pop_front()];
            point_b_now = point_of[16 * current_slot + expect_dmrs_b.pop_front()];
            bank_b_now = expect_bank_b.pop_front();
            tone_expected = next_tone(alloc_now, -1);
            rank_now = 0;
            base_now = base_of[16 * current_slot + current_symbol];
            grid_bank_now = bank_of[16 * current_slot + current_symbol];
          end
        end
        if (int'(symbol_slot) != current_slot || int'(symbol_number) != current_symbol) begin
          fail($sformatf("symbol %0d/%0d issued, expected %0d/%0d", symbol_slot, symbol_number, current_slot, current_symbol));
        end
        if (int'(symbol_mode) != (current_symbol % 3 == 0 && current_symbol % 12 != 0 ? 1 : current_symbol % 3 == 1 && current_symbol % 12 != 1 ? 2 : 0)) begin
          fail($sformatf("mode %0d for symbol %0d", symbol_mode, current_symbol));
        end
        if (symbol_sigma2 != copy_sigma2[copy_now] || symbol_modulation != copy_modulation[copy_now] || symbol_phase_gain != copy_phase_gain[copy_now]) begin
          fail("symbol registers differ from the copy");
        end
        if (int'(grid_read_word) != (base_now + rank_now / 2) % 768 || int'(grid_read_half) != rank_now % 2) begin
          fail($sformatf("word %0d half %0d read for tone %0d, expected %0d half %0d", grid_read_word, grid_read_half,
                         tone_expected, (base_now + rank_now / 2) % 768, rank_now % 2));
        end
        if (grid_final[grid_bank_now] <= tone_expected && cycle - grid_closed_at[grid_bank_now] < 32) begin
          fail($sformatf("tone %0d issued before its grid word", tone_expected));
        end
        if (estimate_final[bank_b_now] <= rank_now / 4 && cycle - estimate_closed_at[bank_b_now] < 32) begin
          fail($sformatf("tone %0d issued before its estimates", tone_expected));
        end
        read_point = rank_now / 4;
        rank_now++;
        tone_expected = next_tone(alloc_now, tone_expected);
        tone_count++;
      end

      // Start at the lane's offset, tones at least 16 cycles apart
      if (lane_start != '0) begin
        checks++;
        if ($countones(lane_start) != 1) fail("more than one lane started");
        for (int i = 0; i < LANES; i++) begin
          if (lane_start[i] && int'(cycle_count[4:0]) != (32 * i + LANES - 1) / LANES) fail($sformatf("lane %0d off its offset", i));
        end
        if (cycle - last_start_cycle < 32 / LANES) fail("starts too close");
        last_start_cycle = cycle;
        pop_due.push_back(cycle + LANE_OUT);
        read_cycle = cycle;
        read_point_a = point_a_now;
        read_point_b = point_b_now;
      end

      // Estimate words in s0 to s0+3
      if (cycle >= read_cycle && cycle < read_cycle + 4) begin
        int k;
        int word;
        k = cycle - read_cycle;
        word = 2 * (((k < 2 ? read_point_a : read_point_b) + read_point) % 384) + (k % 2);
        checks++;
        if (!estimate_read_valid || int'(estimate_read_word) != word) begin
          fail($sformatf("estimate read %0d word %0d, expected %0d", k, estimate_read_word, word));
        end
      end else if (estimate_read_valid) begin
        fail("estimate read outside s0 to s0+3");
      end
    end
  end

  // DMRS k of a slot (symbol 3k+2) takes the estimate slot after the one before,
  // and its points lie in the ring from where those of the one before ended
  task automatic expect_symbol_push(input int slot, input int symbol, input int copy, input int estimate_before);
    int a;
    int b;
    a = symbol < 3 ? 0 : (symbol - 2) / 3;
    b = symbol >= 12 ? 3 : (symbol + 1) / 3;
    expect_slot.push_back(slot);
    expect_symbol.push_back(symbol);
    expect_copy.push_back(copy);
    expect_dmrs_a.push_back(3 * a + 2);
    expect_dmrs_b.push_back(3 * b + 2);
    expect_bank_b.push_back(estimate_before ^ ((b + 1) % 2));
  endtask

  // A slot of symbols 0 to last with every tone final at once
  task automatic full_slot(input int slot, input int copy, input int last, input int lost_dmrs, inout int bank_grid, inout int bank_estimate);
    for (int s = 0; s <= last; s++) begin
      logic dmrs;
      dmrs = s == 2 || s == 5 || s == 8 || s == 11;
      if (dmrs) begin
        bank_estimate ^= 1;
        send(START, slot, s, copy, bank_estimate, 0);
        if (s != lost_dmrs) send(CONFIRM, slot, s, copy, bank_estimate, 0);
        send(CLOSE, slot, s, copy, bank_estimate, s == lost_dmrs);
      end else begin
        bank_grid ^= 1;
        send(START, slot, s, copy, bank_grid, 0);
        send(CLOSE, slot, s, copy, bank_grid, 0);
      end
      idle(600);
    end
  endtask

  int bank_grid = 1;
  int bank_estimate = 1;
  int timeout;

  initial begin
    copy_alloc[0] = 64'h0000_0000_0000_000a;
    copy_alloc[1] = 64'h8000_0000_0000_0001;
    copy_sigma2[0] = 32'd1000;
    copy_sigma2[1] = 32'd77;
    copy_modulation[0] = 2'd3;
    copy_modulation[1] = 2'd1;
    copy_phase_gain[0] = 16'd5215;
    copy_phase_gain[1] = 16'd300;
    grid_final = {10'd768, 10'd768};
    estimate_final = {8'd192, 8'd192};
    idle(5);
    rst_n = 1'b1;
    idle(5);

    // Whole slot, every symbol processed
    for (int s = 0; s < 14; s++) begin
      if (!(s == 2 || s == 5 || s == 8 || s == 11)) begin
        expect_symbol_push(3, s, 0, bank_estimate);
      end
    end
    expect_slot_done.push_back(3);
    full_slot(3, 0, 13, -1, bank_grid, bank_estimate);
    send(SLOT_END, 3, 13, 0, 0, 0);

    // DMRS 5 lost: symbols 3 and 4 discarded, slot cut after symbol 9 so that 9 waits in vain
    expect_symbol_push(4, 0, 1, bank_estimate);
    expect_symbol_push(4, 1, 1, bank_estimate);
    expect_symbol_push(4, 6, 1, bank_estimate);
    expect_symbol_push(4, 7, 1, bank_estimate);
    expect_slot_done.push_back(4);
    discards_expected += 3;
    full_slot(4, 1, 9, 5, bank_grid, bank_estimate);
    send(SLOT_END, 4, 9, 1, 0, 0);

    // Slot cut after symbol 1: both data symbols wait for DMRS 2 and are discarded
    expect_slot_done.push_back(5);
    discards_expected += 2;
    full_slot(5, 0, 1, -1, bank_grid, bank_estimate);
    send(SLOT_END, 5, 1, 0, 0, 0);

    // Empty slot, only its end
    expect_slot_done.push_back(6);
    send(SLOT_END, 6, 0, 1, 0, 0);

    // Estimates become final slowly, for single and interpolated symbols
    for (int k = 0; k < 2; k++) begin
      expect_symbol_push(7, 3 * k, 0, bank_estimate);
      expect_symbol_push(7, 3 * k + 1, 0, bank_estimate);
    end
    expect_slot_done.push_back(7);
    for (int k = 0; k < 2; k++) begin
      for (int s = 3 * k; s < 3 * k + 2; s++) begin
        bank_grid ^= 1;
        send(START, 7, s, 0, bank_grid, 0);
        send(CLOSE, 7, s, 0, bank_grid, 0);
      end
      bank_estimate ^= 1;
      estimate_final[bank_estimate] = '0;
      send(START, 7, 3 * k + 2, 0, bank_estimate, 0);
      send(CONFIRM, 7, 3 * k + 2, 0, bank_estimate, 0);
      for (int m = 0; m < 12 - 6 * k; m++) begin
        idle(40);
        estimate_final[bank_estimate] = 8'(m + 1);
      end
      idle(300);

      // The second DMRS symbol closes with its last points missing
      send(CLOSE, 7, 3 * k + 2, 0, bank_estimate, 0);
      idle(1000);
    end
    send(SLOT_END, 7, 5, 0, 0, 0);
    idle(3000);

    // A slot that starts at symbol 12: every DMRS before it is lost, and the grid
    // fills slowly up to RB 1, so that RB 3 waits for the close
    expect_symbol_push(8, 12, 0, bank_estimate);
    expect_slot_done.push_back(8);
    discards_expected += 8;
    for (int s = 0; s < 12; s++) begin
      logic dmrs;
      dmrs = s == 2 || s == 5 || s == 8 || s == 11;
      if (dmrs) begin
        bank_estimate ^= 1;
        send(START, 8, s, 0, bank_estimate, 0);
        send(CLOSE, 8, s, 0, bank_estimate, 1);
      end else begin
        bank_grid ^= 1;
        send(START, 8, s, 0, bank_grid, 0);
        send(CLOSE, 8, s, 0, bank_grid, 0);
      end
    end
    bank_grid ^= 1;
    grid_final[bank_grid] = '0;
    send(START, 8, 12, 0, bank_grid, 0);
    for (int t = 0; t < 24; t += 2) begin
      idle(16);
      grid_final[bank_grid] = 10'(t + 2);
    end
    idle(200);
    send(CLOSE, 8, 12, 0, bank_grid, 0);
    send(SLOT_END, 8, 12, 0, 0, 0);
    idle(3000);

    // DMRS 5 without tones discards symbols 3 and 4, and the slot end symbols 6 and 7
    expect_symbol_push(9, 0, 1, bank_estimate);
    expect_symbol_push(9, 1, 1, bank_estimate);
    expect_slot_done.push_back(9);
    discards_expected += 4;
    full_slot(9, 1, 2, -1, bank_grid, bank_estimate);
    for (int s = 3; s < 5; s++) begin
      bank_grid ^= 1;
      send(START, 9, s, 1, bank_grid, 0);
      send(CLOSE, 9, s, 1, bank_grid, 0);
      idle(600);
    end
    send(START, 9, 5, 1, bank_estimate ^ 1, 1, 1'b1);
    send(CLOSE, 9, 5, 1, bank_estimate ^ 1, 1, 1'b1);
    idle(600);
    for (int s = 6; s < 8; s++) begin
      bank_grid ^= 1;
      send(START, 9, s, 1, bank_grid, 0);
      send(CLOSE, 9, s, 1, bank_grid, 0);
      idle(600);
    end
    send(SLOT_END, 9, 7, 1, 0, 0);

    timeout = 0;
    while ((expect_slot_done.size() != 0 || expect_slot.size() != 0) && timeout < 20000) begin
      idle(1);
      timeout++;
    end
    idle(200);

    checks++;
    if (expect_slot.size() != 0) fail($sformatf("%0d symbols not processed", expect_slot.size()));
    checks++;
    if (expect_slot_done.size() != 0) fail($sformatf("%0d slot_done pulses missing", expect_slot_done.size()));
    checks++;
    if (discards_seen != discards_expected) fail($sformatf("%0d discards, expected %0d", discards_seen, discards_expected));
    checks++;
    if (grid_discards_seen != discards_expected) fail($sformatf("%0d grid slots freed, expected %0d", grid_discards_seen, discards_expected));
    checks++;
    if (sweep_start.size() != 0) fail($sformatf("%0d sweeps missing", sweep_start.size()));
    checks++;
    if (resets_seen != 5) fail($sformatf("%0d phase resets, expected 5", resets_seen));
    $display("%0d tones issued", tone_count);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  end

endmodule
