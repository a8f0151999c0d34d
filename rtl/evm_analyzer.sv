// Uplink beam-domain EVM and SINR analyzer
module evm_analyzer #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Tone stream
  input  logic         tone_valid,
  input  logic [191:0] tone_data,
  input  logic [4:0]   tone_slot,
  input  logic [3:0]   tone_symbol,
  input  logic [9:0]   tone_index,

  // Weight port
  input  logic         weight_valid,
  output logic         weight_ready,
  input  logic [63:0]  weight_data,
  input  logic         weight_first,
  input  logic         weight_last,

  // Equalized tones
  output logic         eq_valid,
  output logic [31:0]  eq_layer0,
  output logic [31:0]  eq_layer1,
  output logic [15:0]  eq_sinr0,
  output logic [15:0]  eq_sinr1,
  output logic [4:0]   eq_slot,
  output logic [3:0]   eq_symbol,
  output logic [9:0]   eq_tone,

  // Report stream
  output logic         report_valid,
  input  logic         report_ready,
  output logic [63:0]  report_data,
  output logic         report_last,

  // APB
  input  logic [11:0]  apb_addr,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // The chains are stitched after synthesis
  assign scan_out = '0;

  // Unit clocks
  logic core_reset_n;
  logic always_on_clk;
  logic tone_input_clk;
  logic combiner_clk;
  logic weight_store_clk;
  logic grid_buffer_clk;
  logic dmrs_estimator_clk;
  logic estimate_buffer_clk;
  logic point_next;
  logic event_next;
  logic beam_next;
  logic grid_busy;
  logic dmrs_busy;
  logic estimate_busy;
  logic estimate_write_next;
  logic grid_read_next;
  logic estimate_read_next;
  logic discard_next;
  logic lane_scheduler_clk;
  logic [LANES-1:0] lane_clk;
  logic phase_tracker_clk;
  logic scheduler_busy;
  logic [LANES-1:0] start_next;
  logic [LANES-1:0] lane_start;
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] result_next;
  logic phase_busy;
  logic phase_reset_next;
  logic phase_sums_next;
  logic slot_done_next;
  logic measurement_clk;
  logic output_stage_clk;
  logic measurement_busy;
  logic accumulator_busy;
  logic output_busy;
  logic readout_busy;
  logic eq_next;
  logic apb_registers_clk;
  logic config_allocated;
  logic tone_busy;
  logic accept_next;
  logic combiner_busy;
  logic weight_busy;
  logic weight_reading;
  logic tone_status_next;
  logic scheduler_status_next;
  logic weight_status_next;
  logic readout_status_next;


  // Resets
  logic apb_reset_n;

  reset_sync u_reset_core (
    .clk      (always_on_clk),
    .arst_n   (rst_n),
    .scan_mode(scan_mode),
    .rst_n    (core_reset_n)
  );

  reset_sync u_reset_apb (
    .clk      (pclk),
    .arst_n   (presetn),
    .scan_mode(scan_mode),
    .rst_n    (apb_reset_n)
  );

  // Committed configuration
  logic [63:0] config_alloc;
  logic [1:0]  config_modulation;
  logic [31:0] config_sigma2;
  logic [15:0] config_n_id;
  logic        config_n_scid;
  logic [8:0]  config_first_rb;
  logic [15:0] config_phase_gain;
  logic        config_taken;
  logic        commit_hold;

  // Status increments
  logic       status_accepted;
  logic       status_drop_unallocated;
  logic       status_drop_order;
  logic       status_tones_missing;
  logic [9:0] status_missing_amount;
  logic       status_symbols_discarded;
  logic       status_slots_cut;
  logic       status_weight_error;
  logic       status_report_dropped;
  logic [6:0] latency_min;
  logic [6:0] latency_max;
  logic       latency_seen;

  apb_registers u_apb_registers (
    .pclk                    (pclk),
    .presetn_sync            (apb_reset_n),
    .presetn_raw             (presetn),
    .apb_addr                (apb_addr),
    .apb_sel                 (apb_sel),
    .apb_enable              (apb_enable),
    .apb_write               (apb_write),
    .apb_wdata               (apb_wdata),
    .apb_rdata               (apb_rdata),
    .apb_ready               (apb_ready),
    .apb_slverr              (apb_slverr),
    .clk                     (always_on_clk),
    .status_clk              (apb_registers_clk),
    .rst_n                   (core_reset_n),
    .config_allocated        (config_allocated),
    .config_alloc            (config_alloc),
    .config_modulation       (config_modulation),
    .config_sigma2           (config_sigma2),
    .config_n_id             (config_n_id),
    .config_n_scid           (config_n_scid),
    .config_first_rb         (config_first_rb),
    .config_phase_gain       (config_phase_gain),
    .config_taken            (config_taken),
    .commit_hold             (commit_hold),
    .status_accepted         (status_accepted),
    .status_drop_unallocated (status_drop_unallocated),
    .status_drop_order       (status_drop_order),
    .status_tones_missing    (status_tones_missing),
    .status_missing_amount   (status_missing_amount),
    .status_symbols_discarded(status_symbols_discarded),
    .status_slots_cut        (status_slots_cut),
    .status_weight_error     (status_weight_error),
    .status_report_dropped   (status_report_dropped),
    .latency_min             (latency_min),
    .latency_max             (latency_max),
    .latency_seen            (latency_seen)
  );

  // Tone input
  logic             accept_valid;
  logic [191:0]     accept_data;
  logic [9:0]       accept_tone;
  logic [3:0]       accept_symbol;
  logic [4:0]       accept_slot;
  logic             accept_copy;
  logic             accept_dmrs;
  logic             accept_bank;
  logic [9:0]       accept_rank;
  logic             event_start;
  logic             event_confirm;
  logic             event_close;
  logic             event_slot_end;
  logic [4:0]       event_slot;
  logic [3:0]       event_symbol;
  logic             event_copy;
  logic             event_bank;
  logic             event_dmrs;
  logic             event_empty;
  logic             event_lost;
  logic             event_shed;
  logic [1:0][63:0] copy_alloc;
  logic [1:0][1:0]  copy_modulation;
  logic [1:0][31:0] copy_sigma2;
  logic [1:0][15:0] copy_n_id;
  logic [1:0]       copy_n_scid;
  logic [1:0][8:0]  copy_first_rb;
  logic [1:0][15:0] copy_phase_gain;
  logic [1:0][7:0]  copy_points;
  logic [1:0]       copy_queued;
  logic             slot_active;
  logic             slot_combined;

  tone_input u_tone_input (
    .clk                    (always_on_clk),
    .datapath_clk           (tone_input_clk),
    .rst_n                  (core_reset_n),
    .tone_valid             (tone_valid),
    .tone_data              (tone_data),
    .tone_slot              (tone_slot),
    .tone_symbol            (tone_symbol),
    .tone_index             (tone_index),
    .config_alloc           (config_alloc),
    .config_modulation      (config_modulation),
    .config_sigma2          (config_sigma2),
    .config_n_id            (config_n_id),
    .config_n_scid          (config_n_scid),
    .config_first_rb        (config_first_rb),
    .config_phase_gain      (config_phase_gain),
    .config_taken           (config_taken),
    .commit_hold            (commit_hold),
    .accept_valid           (accept_valid),
    .accept_data            (accept_data),
    .accept_tone            (accept_tone),
    .accept_symbol          (accept_symbol),
    .accept_slot            (accept_slot),
    .accept_copy            (accept_copy),
    .accept_dmrs            (accept_dmrs),
    .accept_bank            (accept_bank),
    .accept_rank            (accept_rank),
    .event_start            (event_start),
    .event_confirm          (event_confirm),
    .event_close            (event_close),
    .event_slot_end         (event_slot_end),
    .event_slot             (event_slot),
    .event_symbol           (event_symbol),
    .event_copy             (event_copy),
    .event_bank             (event_bank),
    .event_dmrs             (event_dmrs),
    .event_empty            (event_empty),
    .event_count            (),
    .event_lost             (event_lost),
    .event_shed             (event_shed),
    .event_cut              (),
    .copy_alloc             (copy_alloc),
    .copy_modulation        (copy_modulation),
    .copy_sigma2            (copy_sigma2),
    .copy_n_id              (copy_n_id),
    .copy_n_scid            (copy_n_scid),
    .copy_first_rb          (copy_first_rb),
    .copy_phase_gain        (copy_phase_gain),
    .copy_points            (copy_points),
    .copy_queued            (copy_queued),
    .slot_active            (slot_active),
    .slot_combined          (slot_combined),
    .status_accepted        (status_accepted),
    .status_drop_unallocated(status_drop_unallocated),
    .status_drop_order      (status_drop_order),
    .status_tones_missing   (status_tones_missing),
    .status_missing_amount  (status_missing_amount),
    .status_slots_cut       (status_slots_cut),
    .datapath_busy          (tone_busy),
    .accept_next            (accept_next),
    .point_next             (point_next),
    .event_next             (event_next),
    .status_next            (tone_status_next)
  );

  // Combiner and weights
  logic         weight_read_valid;
  logic [7:0]   weight_read_address;
  logic [191:0] weight_read_data;
  logic         beam_valid;
  logic [127:0] beam_data;
  logic [9:0]   beam_tone;
  logic [3:0]   beam_symbol;
  logic [4:0]   beam_slot;
  logic         beam_dmrs;
  logic         beam_bank;
  logic [9:0]   beam_rank;

  combiner u_combiner (
    .clk                (combiner_clk),
    .rst_n              (core_reset_n),
    .accept_valid       (accept_valid),
    .accept_data        (accept_data),
    .accept_tone        (accept_tone),
    .accept_symbol      (accept_symbol),
    .accept_slot        (accept_slot),
    .accept_copy        (accept_copy),
    .accept_dmrs        (accept_dmrs),
    .accept_bank        (accept_bank),
    .accept_rank        (accept_rank),
    .weight_read_valid  (weight_read_valid),
    .weight_read_address(weight_read_address),
    .weight_read_data   (weight_read_data),
    .beam_valid         (beam_valid),
    .beam_data          (beam_data),
    .beam_tone          (beam_tone),
    .beam_symbol        (beam_symbol),
    .beam_slot          (beam_slot),
    .beam_copy          (),
    .beam_dmrs          (beam_dmrs),
    .beam_bank          (beam_bank),
    .beam_rank          (beam_rank),
    .busy               (combiner_busy),
    .weight_reading     (weight_reading),
    .beam_next          (beam_next)
  );

  weight_store u_weight_store (
    .clk                (weight_store_clk),
    .port_clk           (always_on_clk),
    .rst_n              (core_reset_n),
    .rst_n_raw          (rst_n),
    .scan_en            (scan_en),
    .weight_valid       (weight_valid),
    .weight_ready       (weight_ready),
    .weight_data        (weight_data),
    .weight_first       (weight_first),
    .weight_last        (weight_last),
    .tone_valid         (tone_valid),
    .slot_active        (slot_active),
    .slot_combined      (slot_combined),
    .weight_read_valid  (weight_read_valid),
    .weight_read_address(weight_read_address),
    .weight_read_data   (weight_read_data),
    .status_weight_error(status_weight_error),
    .busy               (weight_busy),
    .status_next        (weight_status_next)
  );

  // Estimator and buffers
  logic             estimate_write_valid;
  logic             estimate_write_bank;
  logic [7:0]       estimate_write_point;
  logic [255:0]     estimate_write_data;
  logic             estimate_write_busy;
  logic [1:0][7:0]  estimate_final;
  logic [1:0][9:0]  grid_final;
  logic             grid_read_valid;
  logic [9:0]       grid_base;
  logic [8:0]       estimate_base;
  logic [9:0]       grid_read_word;
  logic             grid_read_half;
  logic             grid_read_empty;
  logic [127:0]     grid_data;
  logic             estimate_read_valid;
  logic [9:0]       estimate_read_word;
  logic             estimate_read_zero;
  logic             estimate_clear;
  logic             estimate_clear_bank;
  logic [7:0]       estimate_clear_low;
  logic [7:0]       estimate_clear_high;
  logic [127:0]     est_data;
  logic [1:0]       grid_discard;
  logic             grid_sweep;
  logic [9:0]       grid_sweep_start;
  logic [9:0]       grid_sweep_end;

  dmrs_estimator u_dmrs_estimator (
    .clk                 (dmrs_estimator_clk),
    .rst_n               (core_reset_n),
    .accept_valid        (accept_valid),
    .accept_tone         (accept_tone),
    .accept_dmrs         (accept_dmrs),
    .event_start         (event_start),
    .event_close         (event_close),
    .event_slot          (event_slot),
    .event_symbol        (event_symbol),
    .event_copy          (event_copy),
    .event_bank          (event_bank),
    .event_dmrs          (event_dmrs),
    .event_empty         (event_empty),
    .copy_n_id           (copy_n_id),
    .copy_n_scid         (copy_n_scid),
    .copy_first_rb       (copy_first_rb),
    .copy_points         (copy_points),
    .beam_valid          (beam_valid),
    .beam_data           (beam_data),
    .beam_tone           (beam_tone),
    .beam_symbol         (beam_symbol),
    .beam_slot           (beam_slot),
    .beam_dmrs           (beam_dmrs),
    .beam_bank           (beam_bank),
    .beam_rank           (beam_rank),
    .estimate_write_valid(estimate_write_valid),
    .estimate_write_bank (estimate_write_bank),
    .estimate_write_point(estimate_write_point),
    .estimate_write_data (estimate_write_data),
    .estimate_write_busy (estimate_write_busy),
    .estimate_clear      (estimate_clear),
    .estimate_clear_bank (estimate_clear_bank),
    .estimate_clear_low  (estimate_clear_low),
    .estimate_clear_high (estimate_clear_high),
    .estimate_final      (estimate_final),
    .busy                (dmrs_busy),
    .write_next          (estimate_write_next)
  );

  grid_buffer u_grid_buffer (
    .clk            (grid_buffer_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .event_start    (event_start),
    .event_slot     (event_slot),
    .event_symbol   (event_symbol),
    .event_bank     (event_bank),
    .event_dmrs     (event_dmrs),
    .event_empty    (event_empty),
    .grid_base      (grid_base),
    .grid_discard   (grid_discard),
    .grid_sweep     (grid_sweep),
    .grid_sweep_start(grid_sweep_start),
    .grid_sweep_end (grid_sweep_end),
    .beam_valid     (beam_valid),
    .beam_data      (beam_data),
    .beam_tone      (beam_tone),
    .beam_symbol    (beam_symbol),
    .beam_slot      (beam_slot),
    .beam_dmrs      (beam_dmrs),
    .beam_bank      (beam_bank),
    .beam_rank      (beam_rank),
    .grid_read_valid(grid_read_valid),
    .grid_read_word (grid_read_word),
    .grid_read_half (grid_read_half),
    .grid_read_empty(grid_read_empty),
    .grid_data      (grid_data),
    .grid_final     (grid_final),
    .busy           (grid_busy)
  );

  estimate_buffer u_estimate_buffer (
    .clk                 (estimate_buffer_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .event_start         (event_start),
    .event_bank          (event_bank),
    .event_dmrs          (event_dmrs),
    .event_empty         (event_empty),
    .estimate_base       (estimate_base),
    .estimate_write_valid(estimate_write_valid),
    .estimate_write_bank (estimate_write_bank),
    .estimate_write_point(estimate_write_point),
    .estimate_write_data (estimate_write_data),
    .estimate_write_busy (estimate_write_busy),
    .estimate_clear      (estimate_clear),
    .estimate_clear_bank (estimate_clear_bank),
    .estimate_clear_low  (estimate_clear_low),
    .estimate_clear_high (estimate_clear_high),
    .estimate_read_valid (estimate_read_valid),
    .estimate_read_word  (estimate_read_word),
    .estimate_read_zero  (estimate_read_zero),
    .est_data            (est_data),
    .busy                (estimate_busy)
  );

  // Scheduler
  logic [1:0]       symbol_mode;
  logic [31:0]      symbol_sigma2;
  logic [1:0]       symbol_modulation;
  logic [15:0]      symbol_phase_gain;
  logic [4:0]       symbol_slot;
  logic [3:0]       symbol_number;
  logic             tone_pop;
  logic [9:0]       tone_pending;
  logic             tone_last_rb;
  logic             tone_last_symbol;
  logic [6:0]       tone_stamp;
  logic [6:0]       cycle_count;
  logic             phase_reset;
  logic             phase_updated;
  logic             slot_done;
  logic [4:0]       slot_done_slot;
  logic [63:0]      slot_done_alloc;

  lane_scheduler #(
    .LANES(LANES)
  ) u_lane_scheduler (
    .clk                (lane_scheduler_clk),
    .frame_clk          (always_on_clk),
    .rst_n              (core_reset_n),
    .event_start        (event_start),
    .event_confirm      (event_confirm),
    .event_close        (event_close),
    .event_slot_end     (event_slot_end),
    .event_slot         (event_slot),
    .event_symbol       (event_symbol),
    .event_copy         (event_copy),
    .event_bank         (event_bank),
    .event_dmrs         (event_dmrs),
    .event_empty        (event_empty),
    .event_lost         (event_lost),
    .event_shed         (event_shed),
    .copy_alloc         (copy_alloc),
    .copy_sigma2        (copy_sigma2),
    .copy_modulation    (copy_modulation),
    .copy_phase_gain    (copy_phase_gain),
    .copy_points        (copy_points),
    .copy_queued        (copy_queued),
    .grid_final         (grid_final),
    .estimate_final     (estimate_final),
    .grid_read_valid    (grid_read_valid),
    .grid_base          (grid_base),
    .estimate_base      (estimate_base),
    .grid_read_word     (grid_read_word),
    .grid_read_half     (grid_read_half),
    .grid_read_empty    (grid_read_empty),
    .estimate_read_valid(estimate_read_valid),
    .estimate_read_word (estimate_read_word),
    .estimate_read_zero (estimate_read_zero),
    .lane_start         (lane_start),
    .symbol_mode        (symbol_mode),
    .symbol_sigma2      (symbol_sigma2),
    .symbol_modulation  (symbol_modulation),
    .symbol_phase_gain  (symbol_phase_gain),
    .symbol_slot        (symbol_slot),
    .symbol_number      (symbol_number),
    .tone_pop           (tone_pop),
    .tone_index         (tone_pending),
    .tone_last_rb       (tone_last_rb),
    .tone_last_symbol   (tone_last_symbol),
    .tone_stamp         (tone_stamp),
    .cycle_count        (cycle_count),
    .phase_reset        (phase_reset),
    .phase_updated      (phase_updated),
    .slot_done          (slot_done),
    .slot_done_slot     (slot_done_slot),
    .slot_done_alloc    (slot_done_alloc),
    .symbol_discarded   (status_symbols_discarded),
    .grid_discard       (grid_discard),
    .grid_sweep         (grid_sweep),
    .grid_sweep_start   (grid_sweep_start),
    .grid_sweep_end     (grid_sweep_end),
    .busy               (scheduler_busy),
    .start_next         (start_next),
    .phase_reset_next   (phase_reset_next),
    .slot_done_next     (slot_done_next),
    .grid_read_next     (grid_read_next),
    .estimate_read_next (estimate_read_next),
    .discard_next       (discard_next),
    .status_next        (scheduler_status_next)
  );

  // Lanes
  logic [15:0]             cos0;
  logic [15:0]             sin0;
  logic [15:0]             cos1;
  logic [15:0]             sin1;
  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0][31:0]  lane_layer0;
  logic [LANES-1:0][31:0]  lane_layer1;
  logic [LANES-1:0][15:0]  lane_sinr0;
  logic [LANES-1:0][15:0]  lane_sinr1;

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    tone_lane u_tone_lane (
      .clk       (lane_clk[i]),
      .rst_n     (core_reset_n),
      .start     (lane_start[i]),
      .grid_data (grid_data),
      .est_data  (est_data),
      .mode      (symbol_mode),
      .sigma2    (symbol_sigma2),
      .cos0      (cos0),
      .sin0      (sin0),
      .cos1      (cos1),
      .sin1      (sin1),
      .out_valid (lane_valid[i]),
      .out_layer0(lane_layer0[i]),
      .out_layer1(lane_layer1[i]),
      .out_sinr0 (lane_sinr0[i]),
      .out_sinr1 (lane_sinr1[i]),
      .busy      (lane_busy[i]),
      .result_next(result_next[i])
    );
  end

  // Common phase
  logic               phase_sums_valid;
  logic signed [39:0] sum_pi0;
  logic signed [39:0] sum_dd0;
  logic signed [39:0] sum_pi1;
  logic signed [39:0] sum_dd1;

  phase_tracker u_phase_tracker (
    .clk             (phase_tracker_clk),
    .rst_n           (core_reset_n),
    .phase_reset     (phase_reset),
    .phase_sums_valid(phase_sums_valid),
    .sum_pi0         (sum_pi0),
    .sum_dd0         (sum_dd0),
    .sum_pi1         (sum_pi1),
    .sum_dd1         (sum_dd1),
    .phase_gain      (symbol_phase_gain),
    .cos0            (cos0),
    .sin0            (sin0),
    .cos1            (cos1),
    .sin1            (sin1),
    .phase_updated   (phase_updated),
    .unit_busy       (phase_busy)
  );

  // Output stage
  logic eq_last_rb;
  logic eq_last_symbol;

  output_stage #(
    .LANES(LANES)
  ) u_output_stage (
    .clk             (output_stage_clk),
    .rst_n           (core_reset_n),
    .lane_valid      (lane_valid),
    .lane_layer0     (lane_layer0),
    .lane_layer1     (lane_layer1),
    .lane_sinr0      (lane_sinr0),
    .lane_sinr1      (lane_sinr1),
    .tone_pop        (tone_pop),
    .tone_index      (tone_pending),
    .tone_last_rb    (tone_last_rb),
    .tone_last_symbol(tone_last_symbol),
    .tone_stamp      (tone_stamp),
    .cycle_count     (cycle_count),
    .symbol_slot     (symbol_slot),
    .symbol_number   (symbol_number),
    .eq_valid        (eq_valid),
    .eq_layer0       (eq_layer0),
    .eq_layer1       (eq_layer1),
    .eq_sinr0        (eq_sinr0),
    .eq_sinr1        (eq_sinr1),
    .eq_slot         (eq_slot),
    .eq_symbol       (eq_symbol),
    .eq_tone         (eq_tone),
    .eq_last_rb      (eq_last_rb),
    .eq_last_symbol  (eq_last_symbol),
    .latency_min     (latency_min),
    .latency_max     (latency_max),
    .latency_seen    (latency_seen),
    .busy            (output_busy)
  );

  assign eq_next = tone_pop;

  // Measurement and accumulators
  logic         update_valid;
  logic [5:0]   update_rb;
  logic         update_first;
  logic [239:0] update_word;
  logic         read_valid;
  logic [5:0]   read_rb;
  logic         read_grant;
  logic         read_data_valid;
  logic [255:0] read_data;

  measurement u_measurement (
    .clk             (measurement_clk),
    .readout_clk     (output_stage_clk),
    .rst_n           (core_reset_n),
    .rst_n_raw       (rst_n),
    .modulation      (symbol_modulation),
    .eq_valid        (eq_valid),
    .eq_layer0       (eq_layer0),
    .eq_layer1       (eq_layer1),
    .eq_tone         (eq_tone),
    .eq_last_rb      (eq_last_rb),
    .eq_last_symbol  (eq_last_symbol),
    .phase_sums_valid(phase_sums_valid),
    .sum_pi0         (sum_pi0),
    .sum_dd0         (sum_dd0),
    .sum_pi1         (sum_pi1),
    .sum_dd1         (sum_dd1),
    .update_valid    (update_valid),
    .update_rb       (update_rb),
    .update_first    (update_first),
    .update_word     (update_word),
    .read_valid      (read_valid),
    .read_rb         (read_rb),
    .read_grant      (read_grant),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .slot_done       (slot_done),
    .slot_done_slot  (slot_done_slot),
    .slot_done_alloc (slot_done_alloc),
    .report_valid    (report_valid),
    .report_ready    (report_ready),
    .report_data     (report_data),
    .report_last     (report_last),
    .report_dropped  (status_report_dropped),
    .busy               (measurement_busy),
    .readout_busy       (readout_busy),
    .phase_sums_next    (phase_sums_next),
    .readout_status_next(readout_status_next)
  );

  accumulator_store u_accumulator_store (
    .clk            (measurement_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .update_valid   (update_valid),
    .update_rb      (update_rb),
    .update_first   (update_first),
    .update_word    (update_word),
    .read_valid     (read_valid),
    .read_rb        (read_rb),
    .read_grant     (read_grant),
    .read_data_valid(read_data_valid),
    .read_data      (read_data),
    .unit_busy      (accumulator_busy)
  );

  // Unit clock gates
  clock_units #(
    .LANES(LANES)
  ) u_clock_units (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .config_allocated     (config_allocated),
    .tone_busy            (tone_busy),
    .accept_next          (accept_next),
    .combiner_busy        (combiner_busy),
    .weight_busy          (weight_busy),
    .weight_reading       (weight_reading),
    .point_next           (point_next),
    .event_next           (event_next),
    .beam_next            (beam_next),
    .beam_dmrs            (beam_dmrs),
    .grid_busy            (grid_busy),
    .dmrs_busy            (dmrs_busy),
    .estimate_busy        (estimate_busy),
    .estimate_write_next  (estimate_write_next),
    .scheduler_busy       (scheduler_busy),
    .start_next           (start_next),
    .lane_start           (lane_start),
    .lane_busy            (lane_busy),
    .phase_busy           (phase_busy),
    .phase_reset_next     (phase_reset_next),
    .phase_sums_next      (phase_sums_next),
    .slot_done_next       (slot_done_next),
    .measurement_busy     (measurement_busy),
    .accumulator_busy     (accumulator_busy),
    .output_busy          (output_busy),
    .readout_busy         (readout_busy),
    .result_next          (result_next),
    .eq_next              (eq_next),
    .grid_read_next       (grid_read_next),
    .estimate_read_next   (estimate_read_next),
    .discard_next         (discard_next),
    .tone_status_next     (tone_status_next),
    .scheduler_status_next(scheduler_status_next),
    .weight_status_next   (weight_status_next),
    .readout_status_next  (readout_status_next),
    .always_on_clk        (always_on_clk),
    .tone_input_clk       (tone_input_clk),
    .combiner_clk         (combiner_clk),
    .weight_store_clk     (weight_store_clk),
    .grid_buffer_clk      (grid_buffer_clk),
    .dmrs_estimator_clk   (dmrs_estimator_clk),
    .estimate_buffer_clk  (estimate_buffer_clk),
    .lane_scheduler_clk   (lane_scheduler_clk),
    .lane_clk             (lane_clk),
    .phase_tracker_clk    (phase_tracker_clk),
    .measurement_clk      (measurement_clk),
    .output_stage_clk     (output_stage_clk),
    .apb_registers_clk    (apb_registers_clk)
  );

endmodule
