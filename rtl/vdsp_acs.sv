// Branch metrics and add-compare-select butterfly of one slice.
module vdsp_acs
  import vdsp_pkg::*;
#(
  parameter int SLICES = 16,
  parameter int BUTTERFLY = 0
) (
  // E1
  input  logic [2:0]  soft0,       // r0
  input  logic [2:0]  soft1,       // r1
  input  logic        half,        // h
  /* verilator lint_off UNUSEDSIGNAL */
  // Sixteen slices run half-steps and never read it
  input  logic        quarter,     // q
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [6:0]  generator0,  // G0
  input  logic [6:0]  generator1,  // G1
  output logic [12:0] branch,      // {n - m, n, m}
  // E2
  input  logic [12:0] branch_e2,
  input  logic [7:0]  metric_p,    // M[2j]
  input  logic [7:0]  metric_q,    // M[2j+1]
  output logic [7:0]  next_low,    // state j
  output logic [7:0]  next_high,   // state j + 32
  output logic [1:0]  decision
);

  localparam logic [3:0] SLOT = 4'(BUTTERFLY);
  localparam int BOUND = acs_bound(SLICES);

  // BRANCH METRICS
  logic [6:0] state_twice;  // t = 2j
  logic       code0;
  logic       code1;
  logic [3:0] metric_m;
  logic [3:0] metric_n;

  if (BOUND == 16) begin : g_half
    assign state_twice = {1'b0, half, SLOT, 1'b0};
  end else if (BOUND == 11) begin : g_third
    // Butterfly 11p + s in part p = 2h + q, and part 3 is not used
    always_comb begin
      case ({half, quarter})
        2'd0:    state_twice = 7'(2 * BUTTERFLY);
        2'd1:    state_twice = 7'(2 * (BUTTERFLY + BOUND));
        default: state_twice = 7'(2 * (BUTTERFLY + 2 * BOUND));
      endcase
    end
  end else begin : g_quarter
    assign state_twice = {1'b0, half, quarter, SLOT[2:0], 1'b0};
  end

  assign code0 = ^(generator0 & state_twice);
  assign code1 = ^(generator1 & state_twice);
  assign metric_m = {1'b0, soft0 ^ {3{code0}}} + {1'b0, soft1 ^ {3{code1}}};
  assign metric_n = 4'd14 - metric_m;
  assign branch = {5'd14 - {metric_m, 1'b0}, metric_n, metric_m};

  // BUTTERFLY
  // The decisions use u1 - u0 = q - p + (n - m) and v1 - v0 = q - p - (n - m), so they do not wait for the sums.
  logic [7:0] branch_m;
  logic [7:0] branch_n;
  logic [7:0] difference;   // n - m
  logic [7:0] low_first;    // u0
  logic [7:0] low_second;   // u1
  logic [7:0] high_first;   // v0
  logic [7:0] high_second;  // v1

  assign branch_m = {4'd0, branch_e2[3:0]};
  assign branch_n = {4'd0, branch_e2[7:4]};
  assign difference = {{3{branch_e2[12]}}, branch_e2[12:8]};
  assign low_first = metric_p + branch_m;
  assign low_second = metric_q + branch_n;
  assign high_first = metric_p + branch_n;
  assign high_second = metric_q + branch_m;
  assign decision[0] = 8'(metric_q - metric_p + difference) >= 8'd128;
  assign decision[1] = 8'(metric_q - metric_p - difference) >= 8'd128;
  assign next_low = decision[0] ? low_second : low_first;
  assign next_high = decision[1] ? high_second : high_first;

endmodule
