// Weight port loader and the weight SRAM
//
// We take weight beats only between slots, register each one at the port and
// assemble three data beats into a 192-bit word, which is written one cycle
// after its last beat. A header sets the word address, and every beat or
// word that breaks the framing is counted and dropped. The combiner reads the
// same SRAM, but only while the window is shut, so the two never meet. A
// register on weight_valid, on the always-on clock, starts the loader's clock,
// and weight_ready rises only after that.
module weight_store (
  input  logic                 clk,
  input  logic                 port_clk,
  input  logic                 rst_n,
  input  logic                 rst_n_raw,
  input  logic                 scan_en,

  // Weight port
  input  logic                 weight_valid,
  output logic                 weight_ready,
  input  logic [63:0]          weight_data,
  input  logic                 weight_first,
  input  logic                 weight_last,

  // Window between slots
  input  logic                 tone_valid,
  input  logic                 slot_active,
  input  logic                 slot_combined,

  // Combiner reads
  input  logic                 weight_read_valid,
  input  logic [7:0]           weight_read_address,
  output logic [191:0]         weight_read_data,

  // Status increment
  output logic                 status_weight_error,

  // Clock requests
  output logic                 busy,
  output logic                 status_next
);

  // Beat offered, seen on the always-on clock
  logic offered;

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      offered <= 1'b0;
    end else begin
      offered <= weight_valid;
    end
  end

  // Window, shut from the cycle after a tone reaches the port. The ready
  // register follows offered, which keeps this clock on while ready is 1.
  logic ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ~slot_active & slot_combined & ~tone_valid & offered;
    end
  end

  // Falls with the reset input, before the synchronized reset arrives
  assign weight_ready = ready & rst_n_raw;

  // Port register
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_first;
  logic        beat_last;

  // The loader looks at the ready register, not at the port, so that the raw
  // reset reaches no flip-flop. A beat seen in the first cycle of a reset is
  // cleared by the synchronized reset before it can leave the port register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= weight_valid & ready;
    end
  end

  always_ff @(posedge clk) begin
    if (weight_valid && ready) begin
      beat_data <= weight_data;
      beat_first <= weight_first;
      beat_last <= weight_last;
    end
  end

  // Framing
  logic        in_load;
  logic [1:0]  part;
  logic [7:0]  address;
  logic [63:0] part0;
  logic [63:0] part1;
  logic        data_beat;
  logic        word_done;

  assign data_beat = beat_valid & ~beat_first & in_load;
  assign busy = offered | ready | beat_valid;
  assign status_next = beat_valid;
  assign word_done = data_beat & (part == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_load <= 1'b0;
      part <= 2'd0;
      status_weight_error <= 1'b0;
    end else begin
      status_weight_error <= 1'b0;
      if (beat_valid && beat_first) begin
        in_load <= ~beat_last;
        part <= 2'd0;
        status_weight_error <= part != 2'd0;
      end else if (beat_valid && !in_load) begin
        status_weight_error <= 1'b1;
      end else if (data_beat) begin
        part <= word_done ? 2'd0 : part + 2'd1;
        if (beat_last) begin
          in_load <= 1'b0;
          part <= 2'd0;
          status_weight_error <= ~word_done;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address <= 8'd0;
    end else if (beat_valid && beat_first) begin
      address <= beat_data[7:0];
    end else if (word_done) begin
      address <= address + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (data_beat && part == 2'd0) begin
      part0 <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (data_beat && part == 2'd1) begin
      part1 <= beat_data;
    end
  end

  // SRAM, written in the cycle after the word's last beat
  logic [255:0] read_word;

  sram_256x256 u_sram (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (word_done | weight_read_valid),
    .we     (word_done),
    .addr   (word_done ? address : weight_read_address),
    .wdata  ({64'd0, beat_data, part1, part0}),
    .rdata  (read_word)
  );

  assign weight_read_data = read_word[191:0];

endmodule
