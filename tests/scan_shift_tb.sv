`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int EXTRA_BITS = 256;   // pattern length beyond the longest chain
  localparam int SHOWN = 4;          // mismatches printed per chain

  // CLOCKS AND PORTS
  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [31:0]       dm_data;
  wire               dm_valid;
  wire               fe_ready;

  // Both clocks come from one source, so chain 7 shifts on the same edges as the core chains.
  salida_vdsp dut (
    .core_clk   (clk),
    .fe_clk     (clk),
    .core_rst_n (1'b1),
    .fe_rst_n   (1'b1),
    .fe_data    (32'd0),
    .fe_valid   (1'b0),
    .fe_ready   (fe_ready),
    .dm_data    (dm_data),
    .dm_valid   (dm_valid),
    .dm_ready   (1'b0),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #25 clk = ~clk;

  // CHAIN ARGUMENTS
  int length [CHAINS];
  int invert [CHAINS];
  int longest = 0;
  int seed = 1;

  int value;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (value > longest) longest = value;
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      invert[chain] = value;
    end
    void'($value$plusargs("seed=%d", seed));
  end

  // PATTERN
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [31:0]       state [CHAINS];

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // SHIFT AND COMPARE
  // scan_in changes and scan_out is read at falling edges. A bit driven before rising edge k+1 reaches
  // scan_out after rising edge k+L, so the read at falling edge m holds the bit sent at m-L.
  int pattern;
  int cycles;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int failed = 0;
  logic expected;

  initial begin
    #1;
    pattern = longest + EXTRA_BITS;
    cycles = pattern + longest;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles exceed the bench limit of %0d", cycles, MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1) ^ seed;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle - length[chain] < pattern) begin
          expected = sent[cycle - length[chain]][chain] ^ invert[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= SHOWN)
              $display("SCAN mismatch: chain %0d cycle %0d scan_out %b expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
        state[chain] = xorshift(state[chain]);
        sent[cycle][chain] = state[chain][31];
      end
      scan_in = sent[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d compared %0d mismatches %0d", chain, length[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != pattern) failed++;
    end
    $display("SCAN %0d cycles of %0d ns, pattern %0d bits", cycles, 50, pattern);
    if (failed) $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    else $display("SCAN PASS");
    $finish;
  end

endmodule
