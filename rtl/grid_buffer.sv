// Grid of two data symbols in three SRAMs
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

  // Beams
  input  logic                 beam_valid,
  input  logic [127:0]         beam_data,
  input  logic [9:0]           beam_tone,
  input  logic [3:0]           beam_symbol,
  input  logic [4:0]           beam_slot,
  input  logic                 beam_dmrs,
  input  logic                 beam_bank,

  // Read port
  input  logic                 grid_read_valid,
  input  logic                 grid_read_bank,
  input  logic [9:0]           grid_read_tone,
  output logic [127:0]         grid_data,

  // Progress per grid slot
  output logic [1:0][9:0]      grid_final
);

  assign grid_data = '0;
  assign grid_final = '0;

endmodule
