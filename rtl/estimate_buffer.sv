// Channel estimates of two DMRS symbols in three SRAMs
module estimate_buffer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Symbol events
  input  logic                 event_start,
  input  logic                 event_bank,
  input  logic                 event_dmrs,

  // Estimator writes
  input  logic                 estimate_write_valid,
  input  logic                 estimate_write_bank,
  input  logic [7:0]           estimate_write_point,
  input  logic [255:0]         estimate_write_data,
  output logic                 estimate_write_busy,

  // Read port
  input  logic                 estimate_read_valid,
  input  logic [9:0]           estimate_read_word,
  output logic [127:0]         est_data
);

  assign estimate_write_busy = 1'b0;
  assign est_data = '0;

endmodule
