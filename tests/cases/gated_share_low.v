// Ten flops, eight of them behind one or two clock gates, so the gated share is 80%.
module gated_share_low (clk, enable, scan_en, d, q);
  input clk;
  input enable;
  input scan_en;
  input [9:0] d;
  output [9:0] q;

  wire coarse_clk;
  wire coarse_buffered;
  wire fine_clk;
  wire free_clk;

  // GATES
  sky130_fd_sc_hd__sdlclkp_4 coarse_gate (.CLK(clk), .GATE(enable), .SCE(scan_en), .GCLK(coarse_clk));
  sky130_fd_sc_hd__clkbuf_4 coarse_buffer (.A(coarse_clk), .X(coarse_buffered));
  sky130_fd_sc_hd__sdlclkp_1 fine_gate (.CLK(coarse_buffered), .GATE(d[0]), .SCE(scan_en), .GCLK(fine_clk));
  sky130_fd_sc_hd__clkbuf_1 free_buffer (.A(clk), .X(free_clk));

  // FLOPS
  sky130_fd_sc_hd__dfxtp_1 fine_0 (.CLK(fine_clk), .D(d[0]), .Q(q[0]));
  sky130_fd_sc_hd__dfxtp_1 fine_1 (.CLK(fine_clk), .D(d[1]), .Q(q[1]));
  sky130_fd_sc_hd__dfxtp_1 fine_2 (.CLK(fine_clk), .D(d[2]), .Q(q[2]));
  sky130_fd_sc_hd__dfxtp_1 fine_3 (.CLK(fine_clk), .D(d[3]), .Q(q[3]));
  sky130_fd_sc_hd__dfxtp_1 coarse_4 (.CLK(coarse_buffered), .D(d[4]), .Q(q[4]));
  sky130_fd_sc_hd__dfxtp_1 coarse_5 (.CLK(coarse_buffered), .D(d[5]), .Q(q[5]));
  sky130_fd_sc_hd__sdfxtp_1 coarse_6 (.CLK(coarse_clk), .D(d[6]), .SCD(q[5]), .SCE(scan_en), .Q(q[6]));
  sky130_fd_sc_hd__dfrtp_1 coarse_7 (.CLK(coarse_clk), .D(d[7]), .RESET_B(enable), .Q(q[7]));
  sky130_fd_sc_hd__dfxtp_1 free_8 (.CLK(free_clk), .D(d[8]), .Q(q[8]));
  sky130_fd_sc_hd__dfxtp_1 free_9 (.CLK(clk), .D(d[9]), .Q(q[9]));
endmodule
