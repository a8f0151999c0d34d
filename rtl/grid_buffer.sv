// Grid of buffered data symbols in three SRAMs
//
// The 768 words form a ring, and each data symbol with tones fills one word
// per two allocated tones, in tone order, from the base that the lane
// scheduler gives it. Each data tone is written at once as a full word, with
// its even neighbour kept in a register, and waits in a holding register
// while a read uses its SRAM. A valid bit per word is set by the write and
// cleared by the read of the odd tone, so words that a symbol never wrote
// read as zero.
module grid_buffer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Symbol events
  input  logic                 event_start,
  input  logic [4:0]           event_slot,
  input  logic [3:0]           event_symbol,
  input  logic                 event_bank,
  input  logic                 event_dmrs,
  input  logic                 event_empty,
  input  logic [9:0]           grid_base,

  // Discarded symbols, per grid slot, and the ring words that they took
  input  logic [1:0]           grid_discard,
  input  logic                 grid_sweep,
  input  logic [9:0]           grid_sweep_start,
  input  logic [9:0]           grid_sweep_end,

  // Beams
  input  logic                 beam_valid,
  input  logic [127:0]         beam_data,
  input  logic [9:0]           beam_tone,
  input  logic [3:0]           beam_symbol,
  input  logic [4:0]           beam_slot,
  input  logic                 beam_dmrs,
  input  logic                 beam_bank,
  input  logic [9:0]           beam_rank,

  // Read port
  input  logic                 grid_read_valid,
  input  logic [9:0]           grid_read_word,
  input  logic                 grid_read_half,
  input  logic                 grid_read_empty,
  output logic [127:0]         grid_data,

  // Progress per grid slot
  output logic [1:0][9:0]      grid_final,

  // Clock request
  output logic                 busy
);

  // Grid slot owners, taken at the START of a data symbol with tones
  logic [1:0]      take;
  logic [1:0][8:0] owner;
  logic [1:0][9:0] base;
  logic            beam_owned;
  logic            beam_write;

  assign take[0] = event_start & ~event_dmrs & ~event_empty & ~event_bank;
  assign take[1] = event_start & ~event_dmrs & ~event_empty & event_bank;

  // No tone has slot 31 or symbol 15, so the reset value owns nothing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= '1;
    end else begin
      for (int g = 0; g < 2; g++) begin
        if (take[g]) begin
          owner[g] <= {event_slot, event_symbol};
          base[g] <= grid_base;
        end
      end
    end
  end

  // A discarded owner writes nothing more until the next symbol takes its slot
  logic [1:0] discarded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discarded <= '0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        if (take[g]) begin
          discarded[g] <= 1'b0;
        end else if (grid_discard[g]) begin
          discarded[g] <= 1'b1;
        end
      end
    end
  end

  // Beams of an older symbol in the same grid slot are dropped. So is a beam
  // that meets its owner's discard, because its write would come after the
  // holding register was cleared and could set a bit that the sweep has passed.
  assign beam_owned = owner[beam_bank] == {beam_slot, beam_symbol};
  assign beam_write = beam_valid & ~beam_dmrs & beam_owned & ~take[beam_bank] & ~discarded[beam_bank]
                    & ~grid_discard[beam_bank];

  // Even neighbour of the next odd tone
  logic         even_present;
  logic [8:0]   even_tone;
  logic         even_bank;
  logic [127:0] even_data;
  logic         pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_present <= 1'b0;
    end else if (beam_write && !beam_tone[0]) begin
      even_present <= 1'b1;
    end else if (take[even_bank]) begin
      even_present <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beam_write && !beam_tone[0]) begin
      even_tone <= beam_tone[9:1];
      even_bank <= beam_bank;
      even_data <= beam_data;
    end
  end

  assign pair = even_present & (even_bank == beam_bank) & (even_tone == beam_tone[9:1]);

  // Read request register, next to the macros
  logic       request_valid;
  logic       request_empty;
  logic [9:0] request_word;
  logic       request_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= grid_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (grid_read_valid) begin
      request_empty <= grid_read_empty;
      request_word <= grid_read_word;
      request_half <= grid_read_half;
    end
  end

  // Holding register of the write
  logic         write_pending;
  logic [9:0]   write_word;
  logic         write_slot;
  logic [9:0]   write_tone;
  logic [255:0] write_data;
  logic         write_go;

  assign write_go = write_pending & ~(request_valid & (request_word[9:8] == write_word[9:8]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (beam_write) begin
      write_pending <= 1'b1;
    end else if (write_go || take[write_slot] || grid_discard[write_slot]) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beam_write) begin
      write_word <= ring_word(base[beam_bank], beam_rank[9:1]);
      write_slot <= beam_bank;
      write_tone <= beam_tone;
      if (beam_tone[0]) begin
        write_data <= {beam_data, pair ? even_data : 128'd0};
      end else begin
        write_data <= {128'd0, beam_data};
      end
    end
  end

  // Valid bits, one per ring word. A read and a write never meet on one word,
  // because a read holds back every write to its SRAM.
  logic [767:0]      word_valid;
  logic              clear_read;
  logic [767:0]      valid_set;
  logic [767:0]      valid_clear;
  logic [47:0]       valid_load;

  assign clear_read = request_valid & ~request_empty & request_half;

  // Sweep of the words of discarded symbols, one group of 16 words a cycle.
  // When they filled more than half the ring, the next symbol takes some of
  // their words, but its first write comes at least 26 cycles after the
  // discard and then moves on by at most a word in 16 cycles, while the sweep
  // clears 384 words in 25 cycles.
  logic        sweep_active;
  logic [9:0]  sweep_word;
  logic [9:0]  sweep_left;
  logic [4:0]  sweep_span;
  logic [4:0]  sweep_step;
  logic [15:0] sweep_mask;

  assign sweep_span = 5'd16 - 5'(sweep_word[3:0]);
  assign sweep_step = (sweep_left < 10'(sweep_span)) ? 5'(sweep_left) : sweep_span;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      sweep_mask[i] = (5'(i) >= 5'(sweep_word[3:0])) & (5'(i) < 5'(sweep_word[3:0]) + sweep_step);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
    end else if (grid_sweep) begin
      sweep_active <= 1'b1;
    end else if (sweep_active && sweep_left == 10'(sweep_step)) begin
      sweep_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (grid_sweep) begin
      sweep_word <= grid_sweep_start;
      sweep_left <= (grid_sweep_end == grid_sweep_start) ? 10'd768 : ring_distance(grid_sweep_start, grid_sweep_end);
    end else if (sweep_active) begin
      sweep_word <= ring_word(sweep_word, 9'(sweep_step));
      sweep_left <= sweep_left - 10'(sweep_step);
    end
  end

  always_comb begin
    for (int j = 0; j < 768; j++) begin
      valid_set[j] = write_go & (write_word == 10'(j));
      valid_clear[j] = (clear_read & (request_word == 10'(j)))
                     | (sweep_active & (sweep_word[9:4] == 6'(j / 16)) & sweep_mask[j % 16]);
    end
    for (int k = 0; k < 48; k++) begin
      valid_load[k] = ~rst_n
                    | (write_go & (write_word[9:4] == 6'(k)))
                    | (clear_read & (request_word[9:4] == 6'(k)))
                    | (sweep_active & (sweep_word[9:4] == 6'(k)));
    end
  end

  // The bits load in groups of 16 words, and within a group the next value
  // is logic rather than a priority chain. Synthesis then gives each group
  // one clock gate instead of a gate per bit.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 48; k++) begin
      if (valid_load[k]) begin
        for (int i = 0; i < 16; i++) begin
          word_valid[16*k+i] <= rst_n & (valid_set[16*k+i] | (word_valid[16*k+i] & ~valid_clear[16*k+i]));
        end
      end
    end
  end

  // Progress: tones below a new tone are final, the tone itself once written.
  // The reset sits inside the enable so that synthesis can gate the clock.
  logic [1:0] final_load;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      final_load[g] = ~rst_n | take[g] | (beam_write & (beam_bank == 1'(g))) | (write_go & (write_slot == 1'(g)));
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      if (final_load[g]) begin
        if (!rst_n || take[g]) begin
          grid_final[g] <= 10'd0;
        end else if (beam_write && beam_bank == 1'(g)) begin
          grid_final[g] <= beam_tone;
        end else begin
          grid_final[g] <= write_tone + 10'd1;
        end
      end
    end
  end

  // SRAM banks
  logic [2:0][255:0] bank_rdata;

  for (genvar k = 0; k < 3; k++) begin : gen_bank
    logic read_here;
    logic write_here;

    assign read_here = request_valid & (request_word[9:8] == 2'(k));
    assign write_here = write_go & (write_word[9:8] == 2'(k));

    sram_256x256 u_sram (
      .clk    (clk),
      .scan_en(scan_en),
      .ce     (read_here | write_here),
      .we     (write_here),
      .addr   (read_here ? request_word[7:0] : write_word[7:0]),
      .wdata  (write_data),
      .rdata  (bank_rdata[k])
    );
  end

  // Valid bit and half travel with the read to the capture
  logic       read_valid_bit;
  logic [1:0] read_bank;
  logic       read_half;
  logic [1:0] transport_valid;
  logic       transport_bit;
  logic [1:0] transport_bank;
  logic       transport_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transport_valid <= 2'b00;
    end else begin
      transport_valid <= {transport_valid[0], request_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      read_valid_bit <= word_valid[request_word] & ~request_empty;
      read_bank <= request_word[9:8];
      read_half <= request_half;
    end
  end

  always_ff @(posedge clk) begin
    if (transport_valid[0]) begin
      transport_bit <= read_valid_bit;
      transport_bank <= read_bank;
      transport_half <= read_half;
    end
  end

  // Transport register: select the bank and the tone's half, zero if never written
  logic [255:0] selected;

  assign selected = bank_rdata[transport_bank];

  always_ff @(posedge clk) begin
    if (transport_valid[1]) begin
      grid_data <= transport_bit ? (transport_half ? selected[255:128] : selected[127:0]) : 128'd0;
    end
  end

  assign busy = write_pending | request_valid | (|transport_valid) | (beam_valid & ~beam_dmrs) | grid_read_valid
              | sweep_active;

  function automatic logic [9:0] ring_word(input logic [9:0] start, input logic [8:0] offset);
    logic [10:0] sum;
    sum = 11'(start) + 11'(offset);
    ring_word = (sum >= 11'd768) ? 10'(sum - 11'd768) : 10'(sum);
  endfunction

  function automatic logic [9:0] ring_distance(input logic [9:0] start, input logic [9:0] finish);
    ring_distance = (finish >= start) ? finish - start : finish + 10'd768 - start;
  endfunction

endmodule
