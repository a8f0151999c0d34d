// Eight receive streams into four beams
module combiner (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Accepted tones
  input  logic                 accept_valid,
  input  logic [191:0]         accept_data,
  input  logic [9:0]           accept_tone,
  input  logic [3:0]           accept_symbol,
  input  logic [4:0]           accept_slot,
  input  logic                 accept_copy,
  input  logic                 accept_dmrs,
  input  logic                 accept_bank,

  // Weight reads
  output logic                 weight_read_valid,
  output logic [7:0]           weight_read_address,
  input  logic [191:0]         weight_read_data,

  // Beams
  output logic                 beam_valid,
  output logic [127:0]         beam_data,
  output logic [9:0]           beam_tone,
  output logic [3:0]           beam_symbol,
  output logic [4:0]           beam_slot,
  output logic                 beam_copy,
  output logic                 beam_dmrs,
  output logic                 beam_bank
);

  assign weight_read_valid = 1'b0;
  assign weight_read_address = '0;
  assign beam_valid = 1'b0;
  assign beam_data = '0;
  assign beam_tone = '0;
  assign beam_symbol = '0;
  assign beam_slot = '0;
  assign beam_copy = 1'b0;
  assign beam_dmrs = 1'b0;
  assign beam_bank = 1'b0;

endmodule
