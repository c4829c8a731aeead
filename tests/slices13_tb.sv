`timescale 1ns / 1ps

module slices13_tb;

  salida_vdsp_tb bench ();

  defparam bench.dut.SLICES = 13;

  initial begin
    if (bench.dut.SLICES != 13) begin
      $display("BENCH FAIL slices13: the design is built with %0d slices", bench.dut.SLICES);
      $finish;
    end
  end

endmodule
