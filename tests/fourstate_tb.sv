`timescale 1ns / 1ps

module fourstate_tb;

  // CLOCKS, RESETS AND PORTS
  logic        core_clk = 1'b0;
  logic        fe_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        fe_rst_n = 1'b1;
  logic [31:0] fe_data = 32'd0;
  logic        fe_valid = 1'b0;
  wire         fe_ready;
  wire  [31:0] dm_data;
  wire         dm_valid;
  wire  [7:0]  scan_out;

  salida_vdsp dut (
    .core_clk   (core_clk),
    .fe_clk     (fe_clk),
    .core_rst_n (core_rst_n),
    .fe_rst_n   (fe_rst_n),
    .fe_data    (fe_data),
    .fe_valid   (fe_valid),
    .fe_ready   (fe_ready),
    .dm_data    (dm_data),
    .dm_valid   (dm_valid),
    .dm_ready   (1'b1),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  initial begin
    #5.0;
    forever #6.6665 core_clk = ~core_clk;
  end

  initial begin
    #3.1;
    forever #13.672 fe_clk = ~fe_clk;
  end

  // STREAM WORDS
  // CODE at 0: GRANT 8, WAIT 8, SETA read 0, eight MOVEs that send the words of row 0, STAT, HALT.
  // Then an unknown header (BADPKT), START 0 and eight samples, and after the core reset START 2.
  localparam int STREAM_WORDS = 26;
  localparam int RESULT_WORDS = 18;

  logic [31:0] stream [STREAM_WORDS];
  logic [31:0] expected [RESULT_WORDS];

  initial begin
    stream[0] = 32'h200C_0000;
    stream[1] = 32'hC000_0008;
    stream[2] = 32'hB000_0008;
    stream[3] = 32'hA000_0000;
    stream[4] = 32'h1FF0_0080;
    for (int k = 1; k < 8; k++) stream[4 + k] = 32'h1000_0080 | (k << 4);
    stream[12] = 32'hE000_0000;
    stream[13] = 32'hD000_0000;
    stream[14] = 32'h6000_0000;
    stream[15] = 32'h5000_0000;
    stream[16] = 32'h1000_0008;
    for (int k = 0; k < 8; k++) stream[17 + k] = 32'h0123_4567 * (k + 3) ^ 32'hA5A5_0000;
    stream[25] = 32'h5000_0002;
    for (int k = 0; k < 8; k++) begin
      expected[k] = stream[17 + k];
      expected[9 + k] = stream[17 + k];
    end
    expected[8] = 32'h0000_0002;
    expected[17] = 32'h0000_0000;
  end

  // FAILURE
  bit checking = 1'b0;

  task automatic fail(input string message);
    $display("FOURSTATE FAIL: %s at %0.1f ns", message, $realtime);
    $finish;
  endtask

  // OUTPUT CHECKS
  // Outputs move only at rising edges, so they are read at falling edges, away from any update.
  int received = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(dm_valid)) fail("dm_valid is unknown");
      if ($isunknown(scan_out)) fail($sformatf("scan_out is unknown (%b)", scan_out));
      if (dm_valid === 1'b1) begin
        if ($isunknown(dm_data)) fail($sformatf("dm_data is unknown while dm_valid is high (%h)", dm_data));
        if (received >= RESULT_WORDS) fail($sformatf("result word %h is one too many", dm_data));
        if (dm_data !== expected[received])
          fail($sformatf("result word %0d is %h, expected %h", received, dm_data, expected[received]));
        received++;
      end
    end
  end

  always @(negedge fe_clk) begin
    if (checking && $isunknown(fe_ready)) fail("fe_ready is unknown");
  end

  // FRONT END
  int sent = 0;
  int send_limit = 0;
  logic ready_before = 1'b0;

  always @(negedge fe_clk) begin
    if (fe_valid && ready_before) sent++;
    ready_before = fe_ready === 1'b1;
    fe_valid <= sent < send_limit;
    fe_data <= sent < send_limit ? stream[sent] : 32'd0;
  end

  // SEQUENCE
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic send_until(input int limit, input int results);
    send_limit = limit;
    fork
      begin
        wait (sent >= limit && received >= results);
        wait_core(50);
      end
      begin
        wait_core(3000);
        fail($sformatf("%0d of %0d words taken and %0d of %0d results after 3000 cycles", sent, limit, received,
                       results));
      end
    join_any
    disable fork;
  endtask

  initial begin
    #20.0;
    core_rst_n = 1'b0;
    fe_rst_n = 1'b0;
    #110.0;
    checking = 1'b1;
    #90.0;
    core_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    wait_core(20);
    send_until(25, 9);

    core_rst_n = 1'b0;
    #150.0;
    core_rst_n = 1'b1;
    wait_core(20);
    send_until(26, 18);

    fe_rst_n = 1'b0;
    #150.0;
    fe_rst_n = 1'b1;
    wait_core(40);
    if (fe_ready !== 1'b1) fail("fe_ready has not risen after fe_rst_n");
    if (received != RESULT_WORDS) fail($sformatf("%0d result words, expected %0d", received, RESULT_WORDS));
    $display("fourstate: %0d stream words taken, %0d result words, %0.1f ns simulated", sent, received, $realtime);
    $display("FOURSTATE PASS");
    $finish;
  end

endmodule
