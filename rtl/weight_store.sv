// Weight port loader and the weight SRAM
module weight_store (
  input  logic                 clk,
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
  output logic                 status_weight_error
);

  logic [255:0] read_word;

  sram_256x256 u_sram (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (weight_read_valid),
    .we     (1'b0),
    .addr   (weight_read_address),
    .wdata  ('0),
    .rdata  (read_word)
  );

  assign weight_ready = 1'b0;
  assign weight_read_data = read_word[191:0];
  assign status_weight_error = 1'b0;

endmodule
