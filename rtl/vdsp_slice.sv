// One slice of the vector array with its E1, E2 and GF registers and its SX format.
module vdsp_slice
  import vdsp_pkg::*;
#(
  parameter int SLICES = 16,
  parameter int INDEX = 0
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             advance,
  /* verilator lint_off UNUSEDSIGNAL */
  // Write-path fields of the control words are used elsewhere
  input  op_ctl_t          ctl_e1,
  input  op_ctl_t          ctl_e2,
  input  op_ctl_t          ctl_sx,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]       shift,
  input  logic [14:0]      rounding,
  /* verilator lint_off UNUSEDSIGNAL */
  // Slices at or above the ACS bound of a smaller array have no butterfly
  input  logic [6:0]       generator0,
  input  logic [6:0]       generator1,
  /* verilator lint_on UNUSEDSIGNAL */
  // E1
  input  logic [15:0]      lane,            // L[s]
  input  logic [11:0]      cross_operand,   // CMAC multiplicand of slices 4g+2 and 4g+3
  input  logic [15:0]      addend,          // CMAC addend of slices 4g and 4g+2
  input  logic [5:0]       digit_one,       // Booth digits of this slice's coefficient half
  input  logic [5:0]       digit_two,
  input  logic [5:0]       digit_negative,
  input  logic [5:0][12:0] partner_rows,
  input  logic [5:0]       partner_signs,
  output logic [5:0][12:0] rows,
  output logic [5:0]       signs,
  // E2
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]       metric_p,
  input  logic [7:0]       metric_q,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]       next_low,
  output logic [7:0]       next_high,
  // SX
  output logic [15:0]      result
);

  localparam int POSITION = INDEX % 4;
  localparam bit LEAD = (INDEX % 2) == 0;
  localparam bit UPPER_GROUP = INDEX >= 8;
  localparam bit COMPLEX = INDEX < 4 * (SLICES / 4);  // in a complete complex MAC
  localparam bit TRELLIS = INDEX < acs_bound(SLICES);  // has a butterfly

  // E1 DECODE
  logic e1_mac;
  logic e1_cmac;
  logic e1_product;
  logic e1_acs;
  logic e1_gfmac;
  logic e1_gf;
  logic e1_load;

  assign e1_mac = ctl_e1.cls == CL_MAC;
  assign e1_cmac = COMPLEX && ctl_e1.cls == CL_CMAC;
  assign e1_product = e1_mac | (e1_cmac & LEAD);
  assign e1_acs = TRELLIS && ctl_e1.cls == CL_ACS;
  assign e1_gfmac = ctl_e1.cls == CL_GFMAC;
  assign e1_gf = e1_gfmac | ctl_e1.cls == CL_GFMUL;
  assign e1_load = advance & ctl_e1.valid & (e1_product | e1_acs | e1_gf | ctl_e1.cls == CL_MOVE | ctl_e1.cls == CL_GFLD);

  // E2 DECODE
  logic e2_gfmac;
  logic e2_gfld;
  logic e2_acc;
  logic e2_result;
  logic e2_e;
  logic e2_k;

  assign e2_gfmac = ctl_e2.valid && ctl_e2.cls == CL_GFMAC;
  assign e2_gfld = ctl_e2.valid && ctl_e2.cls == CL_GFLD;
  assign e2_acc = advance & ctl_e2.valid & (ctl_e2.cls == CL_MAC | (ctl_e2.cls == CL_CMAC & LEAD & COMPLEX));
  assign e2_result = advance & ctl_e2.valid & (ctl_e2.cls == CL_MOVE | ctl_e2.cls == CL_GFMUL | (ctl_e2.cls == CL_ACS & TRELLIS));
  assign e2_e = advance & (e2_gfmac | e2_gfld);
  assign e2_k = advance & e2_gfld;

  // MULTIPLIER
  // Slices 4g+2 and 4g+3 form bc and ad in CMAC, so their coefficient half is the same as in MAC.
  logic        negate;
  logic [11:0] multiplicand;
  logic [32:0] product_sum;
  logic [32:0] product_carry;
  logic [65:0] stage;            // carry-save product, or the E1 result of the other classes in 15:0
  logic [31:0] acc;

  assign negate = (POSITION == 1) ? (e1_cmac & ~(ctl_e1.sub & UPPER_GROUP)) : (e1_cmac & ctl_e1.sub & UPPER_GROUP);
  assign multiplicand = (POSITION >= 2 && e1_cmac) ? cross_operand : lane[15:4];

  vdsp_mac #(
    .LEAD (LEAD)
  ) u_mac (
    .clk            (clk),
    .scan_en        (scan_en),
    .multiplicand   (multiplicand),
    .digit_one      (digit_one),
    .digit_two      (digit_two),
    .digit_negative (digit_negative),
    .negate         (negate),
    .pair           (e1_cmac),
    .add            (ctl_e1.add),
    .addend         (addend),
    .partner_rows   (partner_rows),
    .partner_signs  (partner_signs),
    .rows           (rows),
    .signs          (signs),
    .product_sum    (product_sum),
    .product_carry  (product_carry),
    .accumulate     (e2_acc),
    .clr            (ctl_e2.clr),
    .rounding       (rounding),
    .sum_e2         (stage[32:0]),
    .carry_e2       (stage[65:33]),
    .acc            (acc)
  );

  // BUTTERFLY
  logic [12:0] branch;
  logic [1:0]  decision;

  if (TRELLIS) begin : g_butterfly
    vdsp_acs #(
      .SLICES    (SLICES),
      .BUTTERFLY (INDEX)
    ) u_acs (
      .soft0      (lane[2:0]),
      .soft1      (lane[10:8]),
      .half       (ctl_e1.sub),
      .quarter    (ctl_e1.add),
      .generator0 (generator0),
      .generator1 (generator1),
      .branch     (branch),
      .branch_e2  (stage[12:0]),
      .metric_p   (metric_p),
      .metric_q   (metric_q),
      .next_low   (next_low),
      .next_high  (next_high),
      .decision   (decision)
    );
  end else begin : g_no_butterfly
    assign branch = '0;
    assign next_low = '0;
    assign next_high = '0;
    assign decision = '0;
  end

  // GF MULTIPLIER
  // A GFMAC or GFLD one slot ahead is still in E2, so its new e and k are taken from the stage register.
  logic [7:0] gf_e;
  logic [7:0] gf_k;
  logic [7:0] e_current;
  logic [7:0] k_current;
  logic [7:0] gf_multiplicand;
  logic [7:0] gf_multiplier;
  logic [7:0] gf_product;
  logic [7:0] gf_value;

  assign e_current = (e2_gfmac | e2_gfld) ? stage[7:0] : gf_e;
  assign k_current = e2_gfld ? stage[15:8] : gf_k;
  assign gf_multiplicand = e1_gfmac ? e_current : lane[7:0];
  assign gf_multiplier = e1_gfmac ? k_current : lane[15:8];

  vdsp_gfmul u_gfmul (
    .multiplicand (gf_multiplicand),
    .multiplier   (gf_multiplier),
    .product      (gf_product)
  );

  assign gf_value = gf_product ^ (lane[7:0] & {8{e1_gfmac}});

  // E1 STAGE REGISTER
  logic        stage_clk;
  logic [15:0] stage_low;

  always_comb begin
    if (e1_product)
      stage_low = product_sum[15:0];
    else if (e1_acs)
      stage_low = {3'd0, branch};
    else if (e1_gf)
      stage_low = {lane[15:8], gf_value};
    else
      stage_low = lane;
  end

  vdsp_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (e1_load),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk)
    stage <= {product_carry, product_sum[32:16], stage_low};

  // E2 RESULT AND GF REGISTERS
  logic        result_clk;
  logic        e_clk;
  logic        k_clk;
  logic [15:0] held_result;

  vdsp_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (e2_result),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  vdsp_clock_gate u_e_gate (
    .clk       (clk),
    .enable    (e2_e),
    .scan_en   (scan_en),
    .gated_clk (e_clk)
  );

  vdsp_clock_gate u_k_gate (
    .clk       (clk),
    .enable    (e2_k),
    .scan_en   (scan_en),
    .gated_clk (k_clk)
  );

  always_ff @(posedge result_clk)
    held_result <= {stage[15:2], ctl_e2.cls == CL_ACS ? decision : stage[1:0]};

  always_ff @(posedge e_clk)
    gf_e <= stage[7:0];

  always_ff @(posedge k_clk)
    gf_k <= stage[15:8];

  // SX FORMAT
  logic signed [31:0] acc_signed;
  logic signed [31:0] shifted;
  logic               overflow;
  logic [15:0]        saturated;

  assign acc_signed = acc;
  assign shifted = acc_signed >>> shift;
  assign overflow = !(&shifted[31:15] || !(|shifted[31:15]));
  assign saturated = overflow ? {acc[31], {15{~acc[31]}}} : shifted[15:0];

  always_comb begin
    case (ctl_sx.cls)
      CL_MAC,
      CL_CMAC:  result = saturated;
      CL_GFMUL: result = {8'd0, held_result[7:0]};
      CL_GFMAC: result = {8'd0, gf_e};
      CL_GFLD:  result = {gf_k, gf_e};
      default:  result = held_result;
    endcase
  end

endmodule
