// Channel estimates of the DMRS symbols in three SRAMs
//
// The 384 points form a ring, and each DMRS symbol with tones fills one
// point per four allocated tones, in rank order, from the base that the lane
// scheduler gives it. The estimator hands over a point as both layer words
// at once, and we write them in the next two cycles in which the lanes do
// not read that SRAM. A valid bit per point, kept in flip-flops, is set with
// the second word, so reads of points that never formed return zero. A new
// DMRS symbol clears the bits of its points as it passes them rather than at
// its START, and the lane scheduler zeroes the reads of a lost DMRS symbol's
// estimates itself.
module estimate_buffer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Symbol events
  input  logic                 event_start,
  input  logic                 event_bank,
  input  logic                 event_dmrs,
  input  logic                 event_empty,
  input  logic [8:0]           estimate_base,

  // Estimator writes
  input  logic                 estimate_write_valid,
  input  logic                 estimate_write_bank,
  input  logic [7:0]           estimate_write_point,
  input  logic [255:0]         estimate_write_data,
  output logic                 estimate_write_busy,
  input  logic                 estimate_clear,
  input  logic                 estimate_clear_bank,
  input  logic [7:0]           estimate_clear_low,
  input  logic [7:0]           estimate_clear_high,

  // Read port
  input  logic                 estimate_read_valid,
  input  logic [9:0]           estimate_read_word,
  input  logic                 estimate_read_zero,
  output logic [127:0]         est_data,

  // Clock request
  output logic                 busy
);

  logic [1:0] take;

  assign take[0] = event_start & event_dmrs & ~event_empty & ~event_bank;
  assign take[1] = event_start & event_dmrs & ~event_empty & event_bank;

  // First ring point of the DMRS symbol in each estimate slot
  logic [1:0][8:0] base;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (take[e]) begin
        base[e] <= estimate_base;
      end
    end
  end

  // Read request register, next to the macros
  logic       request_valid;
  logic       request_zero;
  logic [9:0] request_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= estimate_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (estimate_read_valid) begin
      request_zero <= estimate_read_zero;
      request_word <= estimate_read_word;
    end
  end

  // Holding register, layer 0 word first, with the point's place in the
  // ring worked out on the way in
  logic         write_pending;
  logic         write_layer;
  logic         write_slot;
  logic [8:0]   write_line;
  logic [255:0] write_data;
  logic [9:0]   write_word;
  logic         write_go;
  logic         write_done;

  assign write_word = {write_line, write_layer};
  assign write_go = write_pending & ~(request_valid & (request_word[9:8] == write_word[9:8]));
  assign write_done = write_go & write_layer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_layer <= 1'b0;
    end else if (estimate_write_valid) begin
      write_pending <= 1'b1;
      write_layer <= 1'b0;
    end else if (take[write_slot]) begin
      write_pending <= 1'b0;
      write_layer <= 1'b0;
    end else if (write_go) begin
      write_pending <= ~write_layer;
      write_layer <= ~write_layer;
    end
  end

  always_ff @(posedge clk) begin
    if (estimate_write_valid) begin
      write_slot <= estimate_write_bank;
      write_line <= ring_point(base[estimate_write_bank], estimate_write_point);
      write_data <= estimate_write_data;
    end
  end

  assign estimate_write_busy = write_pending;

  // Clears in ring points. The register puts them a cycle behind the
  // estimator's, which is harmless because the first read that a step of the
  // progress allows samples the bits four cycles after it. A symbol's range
  // can run past point 383 into point 0, and then its clears wrap too.
  logic [9:0] clear_low_sum;
  logic [9:0] clear_high_sum;
  logic       clear_valid;
  logic       clear_wrap;
  logic [8:0] clear_start;
  logic [8:0] clear_end;

  assign clear_low_sum = 10'(base[estimate_clear_bank]) + 10'(estimate_clear_low);
  assign clear_high_sum = 10'(base[estimate_clear_bank]) + 10'(estimate_clear_high);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= estimate_clear & (estimate_clear_low < estimate_clear_high);
    end
  end

  always_ff @(posedge clk) begin
    if (estimate_clear) begin
      clear_start <= ring_point(base[estimate_clear_bank], estimate_clear_low);
      clear_end <= ring_point(base[estimate_clear_bank], estimate_clear_high);
      clear_wrap <= (clear_low_sum < 10'd384) & (clear_high_sum >= 10'd384);
    end
  end

  // Valid bits per point. They load in groups of 16 points, and within a
  // group the next value is logic rather than a priority chain. Synthesis
  // then gives each group one clock gate instead of a gate per bit.
  logic [383:0] point_valid;
  logic [383:0] point_set;
  logic [383:0] point_clear;
  logic [23:0]  point_load;

  always_comb begin
    for (int m = 0; m < 384; m++) begin
      point_set[m] = write_done & (write_line == 9'(m));
      point_clear[m] = clear_valid & (clear_wrap ? (9'(m) >= clear_start) | (9'(m) < clear_end)
                                                 : (9'(m) >= clear_start) & (9'(m) < clear_end));
    end
    for (int k = 0; k < 24; k++) begin
      point_load[k] = ~rst_n | (write_done & (write_line[8:4] == 5'(k)))
                    | (clear_valid & (clear_wrap ? (clear_start < 9'(16 * k + 16)) | (clear_end > 9'(16 * k))
                                                 : (clear_start < 9'(16 * k + 16)) & (clear_end > 9'(16 * k))));
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 24; k++) begin
      if (point_load[k]) begin
        for (int i = 0; i < 16; i++) begin
          point_valid[16*k+i] <= rst_n & (point_set[16*k+i] | (point_valid[16*k+i] & ~point_clear[16*k+i]));
        end
      end
    end
  end

  // SRAM banks
  logic [2:0][127:0] bank_rdata;

  for (genvar k = 0; k < 3; k++) begin : gen_bank
    logic read_here;
    logic write_here;

    assign read_here = request_valid & (request_word[9:8] == 2'(k));
    assign write_here = write_go & (write_word[9:8] == 2'(k));

    sram_256x128 u_sram (
      .clk    (clk),
      .scan_en(scan_en),
      .ce     (read_here | write_here),
      .we     (write_here),
      .addr   (read_here ? request_word[7:0] : write_word[7:0]),
      .wdata  (write_layer ? write_data[255:128] : write_data[127:0]),
      .rdata  (bank_rdata[k])
    );
  end

  // Valid bit and bank travel with the read to the capture
  logic       read_valid_bit;
  logic [1:0] read_bank;
  logic [1:0] transport_valid;
  logic       transport_bit;
  logic [1:0] transport_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transport_valid <= 2'b00;
    end else begin
      transport_valid <= {transport_valid[0], request_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      read_valid_bit <= point_valid[request_word[9:1]] & ~request_zero;
      read_bank <= request_word[9:8];
    end
  end

  always_ff @(posedge clk) begin
    if (transport_valid[0]) begin
      transport_bit <= read_valid_bit;
      transport_bank <= read_bank;
    end
  end

  // Transport register, zero for a point that did not form
  always_ff @(posedge clk) begin
    if (transport_valid[1]) begin
      est_data <= transport_bit ? bank_rdata[transport_bank] : 128'd0;
    end
  end

  assign busy = write_pending | request_valid | (|transport_valid) | estimate_write_valid | estimate_read_valid
              | estimate_clear;

  function automatic logic [8:0] ring_point(input logic [8:0] start, input logic [7:0] offset);
    logic [9:0] sum;
    sum = 10'(start) + 10'(offset);
    ring_point = (sum >= 10'd384) ? 9'(sum - 10'd384) : 9'(sum);
  endfunction

endmodule
