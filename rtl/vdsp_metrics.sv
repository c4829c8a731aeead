// Path-metric store of the 64-state trellis with its holding registers and butterfly wiring.
module vdsp_metrics
  import vdsp_pkg::*;
#(
  parameter int SLICES = 16
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             advance,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only valid, class, clr, the half-step and the quarter of the E2 control word are read here,
  // and below sixteen slices only butterflies 0 to 7 exist
  input  op_ctl_t          ctl_e2,
  input  logic [15:0][7:0] next_low,   // state j from butterfly s
  input  logic [15:0][7:0] next_high,  // state j + 32
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0][7:0] metric_p,   // M[2j] for butterfly s
  output logic [15:0][7:0] metric_q    // M[2j+1]
);

  localparam logic [7:0] INITIAL = 8'd32;
  localparam bit QUARTERS = SLICES < 16;
  localparam int BUTTERFLIES = QUARTERS ? 8 : 16;
  localparam int HELD_QUADS = QUARTERS ? 6 : 4;

  // CLOCK GATES
  logic                  active;
  logic                  half;
  logic                  restart;
  logic                  metric_clk;
  logic [15:0]           store_write;  // one enable for each quad of states
  logic [HELD_QUADS-1:0] held_write;

  assign active = ctl_e2.valid && ctl_e2.cls == CL_ACS;
  assign half = ctl_e2.sub;
  assign restart = ctl_e2.clr;

  vdsp_clock_gate u_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (metric_clk)
  );

  // STORE AND HOLDING REGISTERS
  // Holding registers 0-15 keep states 32-47 and, below sixteen slices, 16-23 keep states 48-55.
  // A restart in half-step 0 also sets states 16-63 to the initial metric.
  logic [63:0][7:0]             store;
  logic [63:0][7:0]             store_next;
  logic [4*HELD_QUADS-1:0][7:0] held;

  for (genvar state = 0; state < 64; state++) begin : g_next
    if (state < 16) begin : g_low
      assign store_next[state] = next_low[state % BUTTERFLIES];
    end else if (state < 32) begin : g_second
      assign store_next[state] = half ? next_low[(state - 16) % BUTTERFLIES] : INITIAL;
    end else if (state < 32 + 4*HELD_QUADS) begin : g_held
      assign store_next[state] = half ? held[state - 32] : INITIAL;
    end else begin : g_high
      assign store_next[state] = half ? next_high[(state - 48) % BUTTERFLIES] : INITIAL;
    end
  end

  for (genvar quad = 0; quad < 16; quad++) begin : g_store
    logic            quad_clk;
    logic [3:0][7:0] value;

    vdsp_clock_gate u_gate (
      .clk       (metric_clk),
      .enable    (store_write[quad]),
      .scan_en   (scan_en),
      .gated_clk (quad_clk)
    );

    always_ff @(posedge quad_clk)
      value <= store_next[4*quad +: 4];

    assign store[4*quad +: 4] = value;
  end

  for (genvar quad = 0; quad < HELD_QUADS; quad++) begin : g_held
    logic            quad_clk;
    logic [3:0][7:0] value;

    vdsp_clock_gate u_gate (
      .clk       (metric_clk),
      .enable    (held_write[quad]),
      .scan_en   (scan_en),
      .gated_clk (quad_clk)
    );

    always_ff @(posedge quad_clk)
      value <= next_high[(4*quad) % BUTTERFLIES +: 4];

    assign held[4*quad +: 4] = value;
  end

  if (QUARTERS) begin : g_quarter
    // QUARTER-STEP WRITES
    // Step (h, q) stores eight low states, and (1, 0) the held states 32-47 with them.
    // States 48-55 wait in the second holding set, because (1, 1) still reads them.
    logic       quarter;
    logic [3:0] step;   // one-hot (h, q)
    logic       clear;

    assign quarter = ctl_e2.add;
    assign clear = advance & active & ~half & restart;

    for (genvar index = 0; index < 4; index++) begin : g_step
      assign step[index] = advance & active & ({half, quarter} == 2'(index));
    end

    assign store_write = {{4{step[3] | clear}}, {4{step[2] | clear}}, {2{step[3] | clear}}, {2{step[2] | clear}},
                          {2{step[1]}}, {2{step[0]}}};
    assign held_write = {{2{step[2]}}, {2{step[1]}}, {2{step[0]}}};

    // TRELLIS READ
    for (genvar slot = 0; slot < 16; slot++) begin : g_read
      if (slot < BUTTERFLIES) begin : g_butterfly
        logic [5:0] even;     // 2j
        logic [7:0] start_p;

        assign even = {half, quarter, 3'(slot), 1'b0};
        assign start_p = (even == 6'd0) ? 8'd0 : INITIAL;
        assign metric_p[slot] = restart ? start_p : store[even];
        assign metric_q[slot] = restart ? INITIAL : store[even | 6'd1];
      end else begin : g_idle
        assign metric_p[slot] = '0;
        assign metric_q[slot] = '0;
      end
    end
  end else begin : g_half
    // HALF-STEP WRITES
    // States 0-15 and the holding registers load in half-step 0, states 16-63 in half-step 1.
    logic write_low;
    logic write_high;

    assign write_low = advance & active & ~half;
    assign write_high = advance & active & (half | restart);
    assign store_write = {{12{write_high}}, {4{write_low}}};
    assign held_write = {4{write_low}};

    // TRELLIS READ
    for (genvar slot = 0; slot < 16; slot++) begin : g_read
      logic [7:0] start_p;

      assign start_p = (slot == 0 && !half) ? 8'd0 : INITIAL;
      assign metric_p[slot] = restart ? start_p : (half ? store[32 + 2*slot] : store[2*slot]);
      assign metric_q[slot] = restart ? INITIAL : (half ? store[33 + 2*slot] : store[2*slot + 1]);
    end
  end

endmodule
