// APB registers and the crossings between pclk and clk.
// Configuration writes land in pclk registers. COMMIT copies them into the
// committed set and toggles a request into the core, which takes the set and
// toggles an acknowledge back, and only then does the COMMIT write complete.
// The core holds a request back while the tone input cannot take a new set.
// The committed set is sent again after every core reset. Status reads cross
// the same way and hold apb_ready low until the value has arrived.
module apb_registers (
  // APB side
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic        presetn_raw,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // Core side, with the counters on a clock of their own
  input  logic        clk,
  input  logic        status_clk,
  input  logic        rst_n,
  output logic        config_allocated,
  output logic [63:0] config_alloc,
  output logic [1:0]  config_modulation,
  output logic [31:0] config_sigma2,
  output logic [15:0] config_n_id,
  output logic        config_n_scid,
  output logic [8:0]  config_first_rb,
  output logic [15:0] config_phase_gain,
  output logic        config_taken,
  input  logic        commit_hold,

  // Status increments and lane latency
  input  logic        status_accepted,
  input  logic        status_drop_unallocated,
  input  logic        status_drop_order,
  input  logic        status_tones_missing,
  input  logic [9:0]  status_missing_amount,
  input  logic        status_symbols_discarded,
  input  logic        status_slots_cut,
  input  logic        status_weight_error,
  input  logic        status_report_dropped,
  input  logic [6:0]  latency_min,
  input  logic [6:0]  latency_max,
  input  logic        latency_seen
);

  localparam logic [31:0] IdValue = 32'h45564d31;

  // Address decode
  logic is_id;
  logic is_alloc_lo;
  logic is_alloc_hi;
  logic is_modulation;
  logic is_noise;
  logic is_dmrs;
  logic is_first_rb;
  logic is_gain;
  logic is_commit;
  logic is_status;
  logic is_listed;
  logic is_error;
  logic is_commit_write;
  logic is_status_read;

  assign is_id = apb_addr == 12'h000;
  assign is_alloc_lo = apb_addr == 12'h010;
  assign is_alloc_hi = apb_addr == 12'h014;
  assign is_modulation = apb_addr == 12'h018;
  assign is_noise = apb_addr == 12'h01c;
  assign is_dmrs = apb_addr == 12'h020;
  assign is_first_rb = apb_addr == 12'h024;
  assign is_gain = apb_addr == 12'h028;
  assign is_commit = apb_addr == 12'h030;
  assign is_status = (apb_addr >= 12'h040) & (apb_addr <= 12'h060) & (apb_addr[1:0] == 2'b00);
  assign is_listed = is_id | is_alloc_lo | is_alloc_hi | is_modulation | is_noise | is_dmrs
                   | is_first_rb | is_gain | is_commit | is_status;
  assign is_error = ~is_listed | (apb_write & (is_id | is_status));
  assign is_commit_write = is_commit & apb_write;
  assign is_status_read = is_status & ~apb_write;

  logic start;
  logic active;
  logic access;
  logic ready_register;
  logic immediate;

  // A transfer starts in the first selected cycle after the last one ended.
  // That is normally its setup phase, but a transfer whose setup fell inside
  // the APB reset starts in its held access phase instead, one cycle late.
  assign start = apb_sel & ~active & ~ready_register;
  assign access = apb_sel & apb_enable & active & ~ready_register;
  assign immediate = is_error | ~(is_commit_write | is_status_read);
  assign apb_ready = ready_register & presetn_raw;

  // Configuration registers
  logic [63:0] alloc;
  logic [1:0]  modulation;
  logic [31:0] sigma2;
  logic [15:0] n_id;
  logic        n_scid;
  logic [8:0]  first_rb;
  logic [15:0] phase_gain;
  logic        write_strobe;

  assign write_strobe = start & apb_write & ~is_error;

  // Each reset sits inside its register's enable so that synthesis can gate the clock
  always_ff @(posedge pclk) begin
    if (!presetn_sync || (write_strobe && is_alloc_lo)) begin
      alloc[31:0] <= presetn_sync ? apb_wdata : '0;
    end
    if (!presetn_sync || (write_strobe && is_alloc_hi)) begin
      alloc[63:32] <= presetn_sync ? apb_wdata : '0;
    end
    if (!presetn_sync || (write_strobe && is_modulation)) begin
      modulation <= presetn_sync ? apb_wdata[1:0] : '0;
    end
    if (!presetn_sync || (write_strobe && is_noise)) begin
      sigma2 <= presetn_sync ? apb_wdata : '0;
    end
    if (!presetn_sync || (write_strobe && is_dmrs)) begin
      n_id <= presetn_sync ? apb_wdata[15:0] : '0;
      n_scid <= presetn_sync & apb_wdata[16];
    end
    if (!presetn_sync || (write_strobe && is_first_rb)) begin
      first_rb <= presetn_sync ? apb_wdata[8:0] : '0;
    end
    if (!presetn_sync || (write_strobe && is_gain)) begin
      phase_gain <= presetn_sync ? apb_wdata[15:0] : '0;
    end
  end

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = IdValue;
    end
    if (is_alloc_lo) begin
      read_value = alloc[31:0];
    end
    if (is_alloc_hi) begin
      read_value = alloc[63:32];
    end
    if (is_modulation) begin
      read_value = {30'd0, modulation};
    end
    if (is_noise) begin
      read_value = sigma2;
    end
    if (is_dmrs) begin
      read_value = {15'd0, n_scid, n_id};
    end
    if (is_first_rb) begin
      read_value = {23'd0, first_rb};
    end
    if (is_gain) begin
      read_value = {16'd0, phase_gain};
    end
  end

  // Core reset seen from pclk; its synchronizer is not cleared by presetn,
  // so that an APB reset alone does not look like a core reset
  logic core_alive;
  logic handshake_reset_pclk;

  sync_cell u_core_alive (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (rst_n),
    .q    (core_alive)
  );

  assign handshake_reset_pclk = presetn_sync & core_alive;

  // APB reset seen from clk
  logic apb_alive;
  logic handshake_reset_core;

  sync_cell u_apb_alive (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (presetn_sync),
    .q    (apb_alive)
  );

  assign handshake_reset_core = rst_n & apb_alive;

  // The commit request and the committed set are cleared one pclk cycle after
  // the APB reset begins. By then the core has seen the reset and stopped
  // taking the set, so the held data never moves under a capture edge.
  logic presetn_delayed;
  logic commit_reset_pclk;

  always_ff @(posedge pclk) begin
    presetn_delayed <= presetn_sync;
  end

  assign commit_reset_pclk = presetn_delayed & core_alive;

  // Commit request, pclk side
  logic        commit_request;
  logic        commit_acknowledge;
  logic        commit_seen;
  logic        commit_idle;
  logic        commit_taken;
  logic        send_needed;
  logic        commit_launch;
  logic        resend_launch;
  logic        commit_done;
  logic [63:0] committed_alloc;
  logic [1:0]  committed_modulation;
  logic [31:0] committed_sigma2;
  logic [15:0] committed_n_id;
  logic        committed_n_scid;
  logic [8:0]  committed_first_rb;
  logic [15:0] committed_phase_gain;
  logic        committed_allocated;

  sync_cell u_commit_acknowledge (
    .clk  (pclk),
    .rst_n(commit_reset_pclk),
    .d    (commit_seen),
    .q    (commit_acknowledge)
  );

  assign commit_idle = (commit_request == commit_acknowledge) & commit_reset_pclk;
  assign commit_launch = access & is_commit_write & ~commit_taken & commit_idle;
  assign resend_launch = send_needed & commit_idle & ~commit_launch;
  assign commit_done = access & is_commit_write & commit_taken & commit_idle & ~send_needed;

  always_ff @(posedge pclk) begin
    if (!commit_reset_pclk) begin
      commit_request <= 1'b0;
    end else if (commit_launch || resend_launch) begin
      commit_request <= ~commit_request;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      send_needed <= 1'b0;
      commit_taken <= 1'b0;
    end else begin
      if (!core_alive) begin
        send_needed <= 1'b1;
      end else if (commit_launch || resend_launch) begin
        send_needed <= 1'b0;
      end
      if (commit_launch) begin
        commit_taken <= 1'b1;
      end else if (commit_done) begin
        commit_taken <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn_delayed || commit_launch) begin
      if (!presetn_delayed) begin
        committed_alloc <= '0;
        committed_modulation <= '0;
        committed_sigma2 <= '0;
        committed_n_id <= '0;
        committed_n_scid <= 1'b0;
        committed_first_rb <= '0;
        committed_phase_gain <= '0;
        committed_allocated <= 1'b0;
      end else begin
        committed_alloc <= alloc;
        committed_modulation <= modulation;
        committed_sigma2 <= sigma2;
        committed_n_id <= n_id;
        committed_n_scid <= n_scid;
        committed_first_rb <= first_rb;
        committed_phase_gain <= phase_gain;
        committed_allocated <= |alloc;
      end
    end
  end

  // Commit request, core side
  logic commit_request_core;
  logic commit_capture;

  sync_cell u_commit_request (
    .clk  (clk),
    .rst_n(handshake_reset_core),
    .d    (commit_request),
    .q    (commit_request_core)
  );

  // An APB reset clears the request while commit_seen may still be 1, so the
  // capture is taken only while the core sees the APB side out of reset
  assign commit_capture = (commit_request_core ^ commit_seen) & handshake_reset_core & ~commit_hold;
  assign config_taken = commit_capture;

  always_ff @(posedge clk) begin
    if (!handshake_reset_core) begin
      commit_seen <= 1'b0;
    end else if (commit_capture) begin
      commit_seen <= commit_request_core;
    end
  end

  // The reset sits inside the enable so that synthesis can gate the clock
  always_ff @(posedge clk) begin
    if (!rst_n || commit_capture) begin
      if (!rst_n) begin
        config_alloc <= '0;
        config_modulation <= '0;
        config_sigma2 <= '0;
        config_n_id <= '0;
        config_n_scid <= 1'b0;
        config_first_rb <= '0;
        config_phase_gain <= '0;
      end else begin
        config_alloc <= committed_alloc;
        config_modulation <= committed_modulation;
        config_sigma2 <= committed_sigma2;
        config_n_id <= committed_n_id;
        config_n_scid <= committed_n_scid;
        config_first_rb <= committed_first_rb;
        config_phase_gain <= committed_phase_gain;
      end
    end
  end

  // Any RB allocated in the set of the next core cycle, for the tone input's clock
  assign config_allocated = (|config_alloc) | (commit_capture & committed_allocated);

  // Status read, pclk side
  logic [3:0]  status_select;
  logic        status_request;
  logic        status_acknowledge;
  logic        status_seen;
  logic        status_idle;
  logic        status_taken;
  logic        status_launch;
  logic        status_done;
  logic [16:0] status_value;

  sync_cell u_status_acknowledge (
    .clk  (pclk),
    .rst_n(handshake_reset_pclk),
    .d    (status_seen),
    .q    (status_acknowledge)
  );

  assign status_idle = (status_request == status_acknowledge) & core_alive;
  assign status_launch = access & is_status_read & ~status_taken & status_idle;
  assign status_done = access & is_status_read & status_taken & status_idle;

  always_ff @(posedge pclk) begin
    if (start && is_status_read) begin
      status_select <= 4'(apb_addr[6:2] - 5'h10);
    end
  end

  always_ff @(posedge pclk) begin
    if (!handshake_reset_pclk) begin
      status_request <= 1'b0;
    end else if (status_launch) begin
      status_request <= ~status_request;
    end
  end

  // A core reset in flight clears the handshake, so the read is sent again
  always_ff @(posedge pclk) begin
    if (!handshake_reset_pclk) begin
      status_taken <= 1'b0;
    end else if (status_launch) begin
      status_taken <= 1'b1;
    end else if (status_done) begin
      status_taken <= 1'b0;
    end
  end

  // Status read, core side
  logic        status_request_core;
  logic [31:0] status_selected;

  sync_cell u_status_request (
    .clk  (clk),
    .rst_n(handshake_reset_core),
    .d    (status_request),
    .q    (status_request_core)
  );

  always_ff @(posedge clk) begin
    if (!handshake_reset_core) begin
      status_seen <= 1'b0;
    end else begin
      status_seen <= status_request_core;
    end
  end

  always_ff @(posedge clk) begin
    if (status_request_core ^ status_seen) begin
      status_value <= status_selected[16:0];
    end
  end

  status_counters u_status_counters (
    .clk                     (status_clk),
    .rst_n                   (rst_n),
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
    .latency_seen            (latency_seen),
    .select                  (status_select),
    .value                   (status_selected)
  );

  // Response registers
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      active <= 1'b0;
    end else begin
      active <= apb_sel & ~ready_register;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      ready_register <= 1'b0;
      apb_slverr <= 1'b0;
    end else begin
      ready_register <= (start & immediate) | commit_done | status_done;
      if (start && immediate) begin
        apb_slverr <= is_error;
      end else if (commit_done || status_done) begin
        apb_slverr <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (start && immediate) begin
      apb_rdata <= (apb_write || is_error) ? 32'd0 : read_value;
    end else if (status_done) begin
      apb_rdata <= 32'(status_value);
    end else if (commit_done) begin
      apb_rdata <= 32'd0;
    end
  end

endmodule
