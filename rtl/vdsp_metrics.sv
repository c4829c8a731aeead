// Path-metric store of the 64-state trellis with its holding registers and butterfly wiring.
module vdsp_metrics
  import vdsp_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,
  input  logic             advance,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only valid, class, clr and the half-step of the E2 control word are read here
  input  op_ctl_t          ctl_e2,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0][7:0] next_low,   // state 16h + s from butterfly s
  input  logic [15:0][7:0] next_high,  // state 16h + s + 32
  output logic [15:0][7:0] metric_p,   // M[2j] for butterfly s
  output logic [15:0][7:0] metric_q    // M[2j+1]
);

  localparam logic [7:0] INITIAL = 8'd32;

  // CLOCK GATES
  logic active;
  logic half;
  logic restart;
  logic write_low;
  logic write_high;
  logic metric_clk;

  assign active = ctl_e2.valid && ctl_e2.cls == CL_ACS;
  assign half = ctl_e2.sub;
  assign restart = ctl_e2.clr;
  assign write_low = advance & active & ~half;
  assign write_high = advance & active & (half | restart);

  vdsp_clock_gate u_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (metric_clk)
  );

  // STORE AND HOLDING REGISTERS
  // States 0-15 and the holding registers load in half-step 0, states 16-63 in half-step 1.
  // A restart in half-step 0 also sets states 16-63 to the initial metric.
  logic [63:0][7:0] store;
  logic [63:0][7:0] store_next;
  logic [15:0][7:0] held;

  for (genvar state = 0; state < 64; state++) begin : g_next
    if (state < 16) begin : g_low
      assign store_next[state] = next_low[state];
    end else if (state < 32) begin : g_second
      assign store_next[state] = half ? next_low[state - 16] : INITIAL;
    end else if (state < 48) begin : g_held
      assign store_next[state] = half ? held[state - 32] : INITIAL;
    end else begin : g_high
      assign store_next[state] = half ? next_high[state - 48] : INITIAL;
    end
  end

  for (genvar quad = 0; quad < 16; quad++) begin : g_store
    logic            quad_write;
    logic            quad_clk;
    logic [3:0][7:0] value;

    assign quad_write = (quad < 4) ? write_low : write_high;

    vdsp_clock_gate u_gate (
      .clk       (metric_clk),
      .enable    (quad_write),
      .scan_en   (scan_en),
      .gated_clk (quad_clk)
    );

    always_ff @(posedge quad_clk)
      value <= store_next[4*quad +: 4];

    assign store[4*quad +: 4] = value;
  end

  for (genvar quad = 0; quad < 4; quad++) begin : g_held
    logic            quad_clk;
    logic [3:0][7:0] value;

    vdsp_clock_gate u_gate (
      .clk       (metric_clk),
      .enable    (write_low),
      .scan_en   (scan_en),
      .gated_clk (quad_clk)
    );

    always_ff @(posedge quad_clk)
      value <= next_high[4*quad +: 4];

    assign held[4*quad +: 4] = value;
  end

  // TRELLIS READ
  for (genvar slot = 0; slot < 16; slot++) begin : g_read
    logic [7:0] start_p;

    assign start_p = (slot == 0 && !half) ? 8'd0 : INITIAL;
    assign metric_p[slot] = restart ? start_p : (half ? store[32 + 2*slot] : store[2*slot]);
    assign metric_q[slot] = restart ? INITIAL : (half ? store[33 + 2*slot] : store[2*slot + 1]);
  end

endmodule
