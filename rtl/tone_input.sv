// Tone port, acceptance checks, slot and symbol tracking
module tone_input (
  input  logic                 clk,
  input  logic                 rst_n,

  // Tone port
  input  logic                 tone_valid,
  input  logic [191:0]         tone_data,
  input  logic [4:0]           tone_slot,
  input  logic [3:0]           tone_symbol,
  input  logic [9:0]           tone_index,

  // Committed configuration
  input  logic [63:0]          config_alloc,
  input  logic [1:0]           config_modulation,
  input  logic [31:0]          config_sigma2,
  input  logic [15:0]          config_n_id,
  input  logic                 config_n_scid,
  input  logic [8:0]           config_first_rb,
  input  logic [15:0]          config_phase_gain,

  // Accepted tones
  output logic                 accept_valid,
  output logic [191:0]         accept_data,
  output logic [9:0]           accept_tone,
  output logic [3:0]           accept_symbol,
  output logic [4:0]           accept_slot,
  output logic                 accept_copy,
  output logic                 accept_dmrs,
  output logic                 accept_bank,

  // Symbol events
  output logic                 event_start,
  output logic                 event_confirm,
  output logic                 event_close,
  output logic                 event_slot_end,
  output logic [4:0]           event_slot,
  output logic [3:0]           event_symbol,
  output logic                 event_copy,
  output logic                 event_bank,
  output logic                 event_dmrs,
  output logic [9:0]           event_count,
  output logic                 event_lost,
  output logic                 event_cut,

  // Configuration copies
  output logic [1:0][63:0]     copy_alloc,
  output logic [1:0][1:0]      copy_modulation,
  output logic [1:0][31:0]     copy_sigma2,
  output logic [1:0][15:0]     copy_n_id,
  output logic [1:0]           copy_n_scid,
  output logic [1:0][8:0]      copy_first_rb,
  output logic [1:0][15:0]     copy_phase_gain,
  output logic [1:0]           copy_busy,
  input  logic [1:0]           copy_release,
  output logic                 readout_cut,

  // Weight window
  output logic                 slot_active,
  output logic                 slot_combined,

  // Status increments
  output logic                 status_accepted,
  output logic                 status_drop_unallocated,
  output logic                 status_drop_order,
  output logic                 status_tones_missing,
  output logic [9:0]           status_missing_amount,
  output logic                 status_slots_cut
);

  assign accept_valid = 1'b0;
  assign accept_data = '0;
  assign accept_tone = '0;
  assign accept_symbol = '0;
  assign accept_slot = '0;
  assign accept_copy = 1'b0;
  assign accept_dmrs = 1'b0;
  assign accept_bank = 1'b0;
  assign event_start = 1'b0;
  assign event_confirm = 1'b0;
  assign event_close = 1'b0;
  assign event_slot_end = 1'b0;
  assign event_slot = '0;
  assign event_symbol = '0;
  assign event_copy = 1'b0;
  assign event_bank = 1'b0;
  assign event_dmrs = 1'b0;
  assign event_count = '0;
  assign event_lost = 1'b0;
  assign event_cut = 1'b0;
  assign copy_alloc = '0;
  assign copy_modulation = '0;
  assign copy_sigma2 = '0;
  assign copy_n_id = '0;
  assign copy_n_scid = '0;
  assign copy_first_rb = '0;
  assign copy_phase_gain = '0;
  assign copy_busy = '0;
  assign readout_cut = 1'b0;
  assign slot_active = 1'b0;
  assign slot_combined = 1'b1;
  assign status_accepted = 1'b0;
  assign status_drop_unallocated = 1'b0;
  assign status_drop_order = 1'b0;
  assign status_tones_missing = 1'b0;
  assign status_missing_amount = '0;
  assign status_slots_cut = 1'b0;

endmodule
