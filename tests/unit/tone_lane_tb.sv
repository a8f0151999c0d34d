// Unit bench of tone_lane against vectors from the reference model
module tone_lane_tb;
  import evm_pkg::*;

  localparam int MAX_TONES = 4096;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic         rst_n;
  logic         start;
  logic [127:0] grid_data;
  logic [127:0] est_data;
  logic [1:0]   mode;
  logic [31:0]  sigma2;
  logic [15:0]  cos0;
  logic [15:0]  sin0;
  logic [15:0]  cos1;
  logic [15:0]  sin1;
  logic         out_valid;
  logic [31:0]  out_layer0;
  logic [31:0]  out_layer1;
  logic [15:0]  out_sinr0;
  logic [15:0]  out_sinr1;
  logic         busy;
  logic         result_next;

  tone_lane u_lane (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .grid_data  (grid_data),
    .est_data   (est_data),
    .mode       (mode),
    .sigma2     (sigma2),
    .cos0       (cos0),
    .sin0       (sin0),
    .cos1       (cos1),
    .sin1       (sin1),
    .out_valid  (out_valid),
    .out_layer0 (out_layer0),
    .out_layer1 (out_layer1),
    .out_sinr0  (out_sinr0),
    .out_sinr1  (out_sinr1),
    .busy       (busy),
    .result_next(result_next)
  );

  // Tones in bench order, with the cycle of their start
  int           tones = 0;
  longint       start_cycle [MAX_TONES];
  logic [127:0] beams [MAX_TONES];
  logic [127:0] estimate [MAX_TONES][4];
  logic [31:0]  layer0 [MAX_TONES];
  logic [31:0]  layer1 [MAX_TONES];
  logic [15:0]  sinr0 [MAX_TONES];
  logic [15:0]  sinr1 [MAX_TONES];
  logic [1:0]   batch_mode [MAX_TONES];
  logic [31:0]  batch_sigma2 [MAX_TONES];
  logic [63:0]  batch_rotation [MAX_TONES];
  logic         batch_first [MAX_TONES];

  int passed = 0;
  int failed = 0;
  int spurious = 0;

  // The lane clock must stand still from cycle 64 of the last tone on. The
  // lane runs below its unit gate, whose enable register samples the start
  // and busy of the cycle before each edge.
  longint cycle_now = 0;
  longint last_start = -1000;
  int idle_edges = 0;
  logic gate_open = 1'b0;

  always @(posedge clk) begin
    if (rst_n && gate_open && cycle_now > last_start + 64) begin
      idle_edges++;
    end
    gate_open <= start | busy;
  end

  function automatic logic [127:0] noise();
    logic [127:0] word;
    for (int k = 0; k < 4; k++) begin
      word[32*k +: 32] = $urandom;
    end
    return word;
  endfunction

  // Vectors: a batch line with its shared inputs, then one line per tone
  task automatic read_vectors(input string path);
    int file;
    int count;
    int gap;
    string word;
    logic [1:0] batch_value;
    logic [31:0] sigma_value;
    logic [15:0] rotation_value [4];
    longint cycle;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL tone_lane_tb: cannot open %s", path);
      $finish;
    end
    cycle = 40;
    while ($fscanf(file, "%s", word) == 1 && word == "batch") begin
      void'($fscanf(file, "%d %d %h %h %h %h %h", count, batch_value, sigma_value,
                    rotation_value[0], rotation_value[1], rotation_value[2], rotation_value[3]));
      // The lane drains before mode, sigma2 and the rotation change
      cycle += LANE_OUT + 8;
      for (int k = 0; k < count; k++) begin
        void'($fscanf(file, "%d %h %h %h %h %h %h %h %h %h", gap, beams[tones],
                      estimate[tones][0], estimate[tones][1], estimate[tones][2], estimate[tones][3],
                      layer0[tones], layer1[tones], sinr0[tones], sinr1[tones]));
        if (k > 0) begin
          cycle += gap;
        end
        start_cycle[tones] = cycle;
        batch_mode[tones] = batch_value;
        batch_sigma2[tones] = sigma_value;
        batch_rotation[tones] = {rotation_value[3], rotation_value[2], rotation_value[1], rotation_value[0]};
        batch_first[tones] = (k == 0);
        tones++;
      end
    end
    $fclose(file);
  endtask

  task automatic check(input int t, input longint cycle);
    logic good;
    good = (cycle == start_cycle[t] + LANE_OUT) && out_layer0 == layer0[t] && out_layer1 == layer1[t]
           && out_sinr0 == sinr0[t] && out_sinr1 == sinr1[t];
    if (good) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("MISMATCH tone %0d at cycle %0d (start %0d): layer0 %h/%h layer1 %h/%h sinr %h %h/%h %h",
                 t, cycle, start_cycle[t], out_layer0, layer0[t], out_layer1, layer1[t],
                 out_sinr0, out_sinr1, sinr0[t], sinr1[t]);
      end
    end
  endtask

  initial begin
    string path;
    longint cycle;
    int drive;
    int result;
    longint last;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/lane/lane_vectors.txt";
    end
    read_vectors(path);
    if (tones == 0) begin
      $display("FAIL tone_lane_tb: no tones in %s", path);
      $finish;
    end

    rst_n = 1'b0;
    start = 1'b0;
    grid_data = noise();
    est_data = noise();
    mode = batch_mode[0];
    sigma2 = batch_sigma2[0];
    {sin1, cos1, sin0, cos0} = batch_rotation[0];

    drive = 0;
    result = 0;
    last = start_cycle[tones - 1] + LANE_OUT + 40;
    for (cycle = 0; cycle < last; cycle++) begin
      @(negedge clk);
      cycle_now = cycle;

      // Outputs of this cycle
      if (out_valid) begin
        if (result < tones) begin
          check(result, cycle);
        end else begin
          spurious++;
        end
        result++;
      end else if (result < tones && cycle >= start_cycle[result] + LANE_OUT) begin
        $display("MISMATCH tone %0d: no out_valid at cycle %0d", result, start_cycle[result] + LANE_OUT);
        failed++;
        result++;
      end

      // Inputs of this cycle, noise on the shared buses outside the tone's own cycles
      rst_n = (cycle >= 4);
      start = 1'b0;
      grid_data = noise();
      est_data = noise();
      if (drive < tones && batch_first[drive] && cycle == start_cycle[drive] - 2) begin
        mode = batch_mode[drive];
        sigma2 = batch_sigma2[drive];
        {sin1, cos1, sin0, cos0} = batch_rotation[drive];
      end
      if (drive < tones && cycle >= start_cycle[drive]) begin
        case (cycle - start_cycle[drive])
          0: begin
            start = 1'b1;
            last_start = cycle;
          end
          3: grid_data = beams[drive];
          4: est_data = estimate[drive][0];
          5: est_data = estimate[drive][1];
          6: est_data = estimate[drive][2];
          7: begin
            est_data = estimate[drive][3];
            drive++;
          end
          default: ;
        endcase
      end
    end

    failed += spurious + (tones - (result < tones ? result : tones));
    if (idle_edges == 0) begin
      passed++;
    end else begin
      $display("MISMATCH lane clock ran %0d times with no tone in flight", idle_edges);
      failed++;
    end
    if (failed == 0) begin
      $display("PASS tone_lane_tb: %0d tones, out_valid %0d cycles after start, no idle lane clock", tones, LANE_OUT);
    end else begin
      $display("FAIL tone_lane_tb: %0d spurious out_valid, %0d idle lane clock edges", spurious, idle_edges);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
