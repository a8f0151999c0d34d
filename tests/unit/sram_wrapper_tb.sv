// Unit bench of the three SRAM wrappers
module sram_wrapper_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [255:0] wdata;
  logic [255:0] rdata_large;
  logic [127:0] rdata_narrow;
  logic [255:0] rdata_short;

  sram_256x256 u_large (
    .clk(clk), .scan_en(1'b0), .ce(ce), .we(we), .addr(addr),
    .wdata(wdata), .rdata(rdata_large)
  );

  sram_256x128 u_narrow (
    .clk(clk), .scan_en(1'b0), .ce(ce), .we(we), .addr(addr),
    .wdata(wdata[127:0]), .rdata(rdata_narrow)
  );

  sram_64x256 u_short (
    .clk(clk), .scan_en(1'b0), .ce(ce & (addr < 8'd64)), .we(we), .addr(addr[5:0]),
    .wdata(wdata), .rdata(rdata_short)
  );

  logic [255:0] reference [256];
  int errors = 0;

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int k = 0; k < 8; k++) begin
      word[32*k +: 32] = $urandom;
    end
    return word;
  endfunction

  // Inputs change on the falling edge, one request per cycle
  task automatic request(input logic write, input logic [7:0] address, input logic [255:0] data);
    @(negedge clk);
    ce = 1'b1;
    we = write;
    addr = address;
    wdata = data;
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
    wdata = random_word();
  endtask

  // Read in cycle t, check in cycle t+2 and that the value holds
  task automatic check_read(input logic [7:0] address);
    logic [255:0] expected;
    logic [255:0] other;
    expected = reference[address];
    request(1'b0, address, random_word());
    @(negedge clk);
    if (rdata_large !== expected || rdata_narrow !== expected[127:0]
        || (address < 64 && rdata_short !== expected)) begin
      $display("FAIL read of %0d at %0t", address, $time);
      errors++;
    end
    other = random_word();
    reference[address ^ 8'h55] = other;
    request(1'b1, address ^ 8'h55, other);
    @(negedge clk);
    if (rdata_large !== expected || rdata_narrow !== expected[127:0]) begin
      $display("FAIL hold after read of %0d", address);
      errors++;
    end
  endtask

  initial begin
    ce = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    repeat (3) @(posedge clk);

    // Fill with random data, then overwrite (a write replaces the word)
    for (int pass = 0; pass < 2; pass++) begin
      for (int a = 0; a < 256; a++) begin
        logic [255:0] word;
        word = random_word();
        reference[a] = word;
        request(1'b1, 8'(a), word);
      end
    end

    // The short wrapper only sees addresses below 64
    for (int a = 0; a < 256; a++) begin
      check_read(8'(a));
    end

    if (errors == 0) begin
      $display("PASS sram_wrapper_tb");
    end else begin
      $display("FAIL sram_wrapper_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
