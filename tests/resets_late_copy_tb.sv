`timescale 1ns / 1ps

module resets_late_copy_tb;

  salida_vdsp_tb bench ();

  // LATE CORE COPY OF FE_RST_N
  // The copy's first stage keeps its high value through the first core_clk edge after the pin falls, so it
  // takes the pin one edge after the write pointer's synchronizer has taken the cleared pointer.
  always @(negedge bench.fe_rst_n) begin
    force bench.dut.u_stream_in.u_fe_reset_core_sync.sync_stage1 = 1'b1;
    @(posedge bench.core_clk);
    @(negedge bench.core_clk);
    release bench.dut.u_stream_in.u_fe_reset_core_sync.sync_stage1;
  end

  // COPY ASSERTED EXACTLY ONE EDGE LATE
  always @(negedge bench.fe_rst_n) begin
    repeat (2) @(posedge bench.core_clk);
    @(negedge bench.core_clk);
    if (bench.fe_rst_n === 1'b0 && bench.dut.u_stream_in.fe_reset_core_n !== 1'b1) begin
      $display("BENCH FAIL %s: the core copy of fe_rst_n was not held at %0.1f ns", bench.test, $realtime);
      $finish;
    end
    @(negedge bench.core_clk);
    if (bench.fe_rst_n === 1'b0 && bench.dut.u_stream_in.fe_reset_core_n !== 1'b0) begin
      $display("BENCH FAIL %s: the core copy of fe_rst_n did not assert at %0.1f ns", bench.test, $realtime);
      $finish;
    end
  end

endmodule
