`timescale 1ns / 1ps

module power_window_tb;

  salida_vdsp_tb bench ();

  // ACTIVITY WINDOW
  real from_ns = -1.0;
  real to_ns = -1.0;
  int depth = 2;          // a flat netlist's cells and their pins
  string vcd = "window.vcd";

  initial begin
    void'($value$plusargs("window_from_ns=%f", from_ns));
    void'($value$plusargs("window_to_ns=%f", to_ns));
    void'($value$plusargs("window_depth=%d", depth));
    void'($value$plusargs("window_vcd=%s", vcd));
    if (from_ns < 0.0 || to_ns <= from_ns) begin
      $display("POWER WINDOW FAIL: no window (+window_from_ns=%0.1f +window_to_ns=%0.1f)", from_ns, to_ns);
      $finish;
    end
    $dumpfile(vcd);
    #(from_ns);
    $dumpvars(depth, bench.dut);
    #(to_ns - from_ns);
    $dumpoff;
  end

endmodule
