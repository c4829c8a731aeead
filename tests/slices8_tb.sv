`timescale 1ns / 1ps

module slices8_tb;

  salida_vdsp_tb bench ();

  defparam bench.dut.SLICES = 8;

  initial begin
    if (bench.dut.SLICES != 8) begin
      $display("BENCH FAIL slices8: the design is built with %0d slices", bench.dut.SLICES);
      $finish;
    end
  end

endmodule
