// Channel estimates of two DMRS symbols in three SRAMs
//
// The estimator hands over a point as both layer words at once, and we
// write them in the next two cycles in which the lanes do not read that
// SRAM. A valid bit per point, kept in flip-flops, is set with the second
// word and makes reads of points that never formed return zero. A new DMRS
// symbol clears the bits as it passes them, not as it takes the slot. The
// lane scheduler zeroes the reads of a lost DMRS symbol's estimates itself.
module estimate_buffer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Symbol events
  input  logic                 event_start,
  input  logic                 event_bank,
  input  logic                 event_dmrs,
  input  logic                 event_empty,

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

  // Read request register, next to the macros
  logic       request_valid;
  logic       request_zero;
  logic [9:0] request_word;
  logic       request_slot;
  logic [7:0] request_point;
  logic       read_slot;
  logic [9:0] read_offset;

  assign read_slot = estimate_read_word >= 10'd384;
  assign read_offset = estimate_read_word - (read_slot ? 10'd384 : 10'd0);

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
      request_slot <= read_slot;
      request_point <= read_offset[8:1];
    end
  end

  // Holding register, layer 0 word first, with the point's line of the
  // address space worked out on the way in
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
      write_line <= (estimate_write_bank ? 9'd192 : 9'd0) + 9'(estimate_write_point);
      write_data <= estimate_write_data;
    end
  end

  assign estimate_write_busy = write_pending;

  // Valid bits per point. They load in groups of 16 points, and within a
  // group the next value is logic rather than a priority chain. Synthesis
  // then gives each group one clock gate instead of a gate per bit.
  logic [1:0][191:0] point_valid;
  logic [1:0][191:0] point_set;
  logic [1:0][191:0] point_clear;
  logic [1:0][11:0]  point_load;
  logic              line_slot;
  logic [8:0]        line_point;

  assign line_slot = write_line >= 9'd192;
  assign line_point = write_line - (line_slot ? 9'd192 : 9'd0);

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      for (int m = 0; m < 192; m++) begin
        point_set[e][m] = write_done & (write_line == 9'(192 * e + m));
        point_clear[e][m] = estimate_clear & (estimate_clear_bank == 1'(e))
                          & (8'(m) >= estimate_clear_low) & (8'(m) < estimate_clear_high);
      end
      for (int k = 0; k < 12; k++) begin
        point_load[e][k] = ~rst_n | (write_done & (line_slot == 1'(e)) & (line_point[8:4] == 5'(k)))
                         | (estimate_clear & (estimate_clear_bank == 1'(e))
                            & (estimate_clear_low < 8'(16 * k + 16)) & (estimate_clear_high > 8'(16 * k)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      for (int k = 0; k < 12; k++) begin
        if (point_load[e][k]) begin
          for (int i = 0; i < 16; i++) begin
            point_valid[e][16*k+i] <= rst_n & (point_set[e][16*k+i] | (point_valid[e][16*k+i] & ~point_clear[e][16*k+i]));
          end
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
      read_valid_bit <= point_valid[request_slot][request_point] & ~request_zero;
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

  assign busy = write_pending | request_valid | (|transport_valid) | estimate_write_valid | estimate_read_valid;

endmodule
