// DMRS sequence, despreading and estimate writes
module dmrs_estimator (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Accepted tones, for the sequence position
  input  logic                 accept_valid,
  input  logic [9:0]           accept_tone,
  input  logic                 accept_dmrs,

  // Symbol events
  input  logic                 event_start,
  input  logic [4:0]           event_slot,
  input  logic [3:0]           event_symbol,
  input  logic                 event_copy,
  input  logic                 event_bank,
  input  logic                 event_dmrs,

  // Configuration copies
  input  logic [1:0][15:0]     copy_n_id,
  input  logic [1:0]           copy_n_scid,
  input  logic [1:0][8:0]      copy_first_rb,

  // Beams
  input  logic                 beam_valid,
  input  logic [127:0]         beam_data,
  input  logic [9:0]           beam_tone,
  input  logic [3:0]           beam_symbol,
  input  logic [4:0]           beam_slot,
  input  logic                 beam_dmrs,
  input  logic                 beam_bank,

  // Estimate writes
  output logic                 estimate_write_valid,
  output logic                 estimate_write_bank,
  output logic [7:0]           estimate_write_point,
  output logic [255:0]         estimate_write_data,
  input  logic                 estimate_write_busy,

  // Progress per estimate slot
  output logic [1:0][7:0]      estimate_final
);

  assign estimate_write_valid = 1'b0;
  assign estimate_write_bank = 1'b0;
  assign estimate_write_point = '0;
  assign estimate_write_data = '0;
  assign estimate_final = '0;

endmodule
