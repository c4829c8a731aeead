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
  // and below sixteen slices only the butterflies below the ACS bound exist
  input  op_ctl_t          ctl_e2,
  input  logic [15:0][7:0] next_low,   // state j from butterfly s
  input  logic [15:0][7:0] next_high,  // state j + 32
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0][7:0] metric_p,   // M[2j] for butterfly s
  output logic [15:0][7:0] metric_q    // M[2j+1]
);

  localparam logic [7:0] INITIAL = 8'd32;
  localparam int BUTTERFLIES = acs_bound(SLICES);
  localparam bit QUARTERS = BUTTERFLIES == 8;
  localparam bit THIRDS = BUTTERFLIES == 11;
  localparam int HELD_STATES = QUARTERS ? 24 : (THIRDS ? 22 : 16);
  localparam int HELD_QUADS = (BUTTERFLIES == 16) ? 4 : 6;
  localparam int STORE_QUADS = THIRDS ? 17 : 16;
  localparam int SECOND_HALF = THIRDS ? 2 * BUTTERFLIES : 16;  // first low state stored with h = 1

  // Quads of states share a clock gate. With three parts a step, the quads restart at
  // states 11 and 22, where the parts' writes change, so quads 2, 5 and 16 are short.
  function automatic int quad_first(int quad);
    if (!THIRDS || quad < 3)
      return 4 * quad;
    else if (quad < 6)
      return BUTTERFLIES + 4 * (quad - 3);
    else
      return 2 * BUTTERFLIES + 4 * (quad - 6);
  endfunction

  function automatic int quad_size(int quad);
    if (quad_first(quad + 1) > 64)
      return 64 - quad_first(quad);
    else
      return quad_first(quad + 1) - quad_first(quad);
  endfunction

  // CLOCK GATES
  logic                   active;
  logic                   half;
  logic                   restart;
  logic                   metric_clk;
  logic [STORE_QUADS-1:0] store_write;  // one enable for each quad of states
  logic [HELD_QUADS-1:0]  held_write;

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
  // Holding register i keeps state 32 + i. A restart in half-step 0 also sets states 16-63
  // to the initial metric, or with three parts a step, a restart in part 0 sets states 22-63.
  logic [63:0][7:0]            store;
  logic [63:0][7:0]            store_next;
  logic [HELD_STATES-1:0][7:0] held;

  for (genvar state = 0; state < 64; state++) begin : g_next
    if (state < SECOND_HALF) begin : g_low
      assign store_next[state] = next_low[state % BUTTERFLIES];
    end else if (state < 32) begin : g_second
      assign store_next[state] = half ? next_low[(state - SECOND_HALF) % BUTTERFLIES] : INITIAL;
    end else if (state < 32 + HELD_STATES) begin : g_held
      assign store_next[state] = half ? held[state - 32] : INITIAL;
    end else begin : g_high
      assign store_next[state] = half ? next_high[state - 32 - HELD_STATES] : INITIAL;
    end
  end

  for (genvar quad = 0; quad < STORE_QUADS; quad++) begin : g_store
    localparam int FIRST = quad_first(quad);
    localparam int SIZE = quad_size(quad);

    logic                 quad_clk;
    logic [SIZE-1:0][7:0] value;

    vdsp_clock_gate u_gate (
      .clk       (metric_clk),
      .enable    (store_write[quad]),
      .scan_en   (scan_en),
      .gated_clk (quad_clk)
    );

    always_ff @(posedge quad_clk)
      value <= store_next[FIRST +: SIZE];

    assign store[FIRST +: SIZE] = value;
  end

  for (genvar quad = 0; quad < HELD_QUADS; quad++) begin : g_held
    localparam int FIRST = quad_first(quad);
    localparam int SIZE = quad_size(quad);

    logic                 quad_clk;
    logic [SIZE-1:0][7:0] value;

    vdsp_clock_gate u_gate (
      .clk       (metric_clk),
      .enable    (held_write[quad]),
      .scan_en   (scan_en),
      .gated_clk (quad_clk)
    );

    always_ff @(posedge quad_clk)
      value <= next_high[FIRST % BUTTERFLIES +: SIZE];

    assign held[FIRST +: SIZE] = value;
  end

  if (THIRDS) begin : g_third
    // THIRD-STEP WRITES
    // Part p = 2h + q of a step stores states 11p to 11p + 10 and holds 11p + 32 to 11p + 42,
    // except part 2, which stores 22-31 and 54-63 with the held 32-53. Part 3 writes nothing.
    logic       quarter;
    logic [2:0] part;   // one-hot p
    logic       clear;

    assign quarter = ctl_e2.add;

    for (genvar index = 0; index < 3; index++) begin : g_part
      assign part[index] = advance & active & ({half, quarter} == 2'(index));
    end

    assign clear = part[0] & restart;
    assign store_write = {{11{part[2] | clear}}, {3{part[1]}}, {3{part[0]}}};
    assign held_write = {{3{part[1]}}, {3{part[0]}}};

    // TRELLIS READ
    // Butterfly 32 of part 2 does not exist. Its slice reads the states of part 0, stores
    // nothing, and its decisions are set to zero in SX.
    for (genvar slot = 0; slot < 16; slot++) begin : g_read
      if (slot < BUTTERFLIES) begin : g_butterfly
        localparam int PART_TWO = (slot + 2 * BUTTERFLIES < 32) ? slot + 2 * BUTTERFLIES : slot;

        logic [5:0] even;     // 2j
        logic [7:0] start_p;

        always_comb begin
          case ({half, quarter})
            2'd0:    even = 6'(2 * slot);
            2'd1:    even = 6'(2 * (slot + BUTTERFLIES));
            default: even = 6'(2 * PART_TWO);
          endcase
        end

        assign start_p = (even == 6'd0) ? 8'd0 : INITIAL;
        assign metric_p[slot] = restart ? start_p : store[even];
        assign metric_q[slot] = restart ? INITIAL : store[even | 6'd1];
      end else begin : g_idle
        assign metric_p[slot] = '0;
        assign metric_q[slot] = '0;
      end
    end
  end else if (QUARTERS) begin : g_quarter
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
