// Bank-to-slice lane crossbar with its pattern registers and the coefficient register.
module vdsp_xbar
  import vdsp_pkg::*;
#(
  parameter int SLICES = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              advance,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only valid, class and pattern of the control words are read here
  input  op_ctl_t           ctl_x1,
  input  op_ctl_t           ctl_x2,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0]      read_data,
  /* verilator lint_off UNUSEDSIGNAL */
  // Coefficient bits 19:16 and 3:0 lie below the 12-bit operands
  input  logic [31:0]       coef_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              cfg_write,
  input  logic [7:0]        cfg_index,
  input  logic [31:0]       cfg_data,
  output logic [15:0][15:0] lane,        // L[s] in E1, zero for absent slices
  output logic [1:0][5:0]   digit_one,       // Booth digits of C[15:4] (0) and C[31:20] (1) in E1
  output logic [1:0][5:0]   digit_two,
  output logic [1:0][5:0]   digit_negative
);

  localparam logic [31:0] PATTERN_LOW = 32'h7654_3210;
  localparam logic [31:0] PATTERN_HIGH = 32'hFEDC_BA98;

  // COARSE GATE
  logic pattern_write;
  logic xbar_enable;
  logic x1_load;
  logic x2_load;
  logic coef_load;
  logic xbar_clk;

  assign pattern_write = cfg_write && cfg_index[7:3] == REG_XPAT[7:3];
  assign x1_load = advance && ctl_x1.valid && ctl_x1.cls >= CL_MOVE && ctl_x1.cls <= CL_GFLD;
  assign x2_load = advance && ctl_x2.valid && ctl_x2.cls >= CL_MOVE && ctl_x2.cls <= CL_GFLD;
  assign coef_load = advance && ctl_x2.valid && (ctl_x2.cls == CL_MAC || ctl_x2.cls == CL_CMAC);
  assign xbar_enable = ctl_x1.valid | ctl_x2.valid | pattern_write;

  vdsp_clock_gate u_gate (
    .clk       (clk),
    .enable    (xbar_enable),
    .scan_en   (scan_en),
    .gated_clk (xbar_clk)
  );

  // PATTERN REGISTERS
  logic [7:0][31:0] pattern_word;  // XPAT0L, XPAT0H, ... XPAT3H

  for (genvar word = 0; word < 8; word++) begin : g_pattern
    logic        word_write;
    logic        word_clk;
    logic [31:0] value;

    assign word_write = cfg_write && cfg_index == REG_XPAT + 8'(word);

    vdsp_clock_gate u_gate (
      .clk       (xbar_clk),
      .enable    (word_write),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n)
      if (!rst_n)
        value <= (word % 2 == 0) ? PATTERN_LOW : PATTERN_HIGH;
      else
        value <= cfg_data;

    assign pattern_word[word] = value;
  end

  // X1 BANK REGISTERS
  logic [15:0][15:0] bank_lane;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic        bank_clk;
    logic [31:0] value;

    vdsp_clock_gate u_gate (
      .clk       (xbar_clk),
      .enable    (x1_load),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk)
      value <= read_data[32*bank +: 32];

    assign bank_lane[2*bank +: 2] = value;
  end

  // X2 LANE SELECT AND OPERAND REGISTERS
  /* verilator lint_off UNUSEDSIGNAL */
  // A smaller array reads only the fields of its own slices
  logic [63:0] pattern;
  /* verilator lint_on UNUSEDSIGNAL */

  assign pattern = {pattern_word[2*ctl_x2.xp + 1], pattern_word[2*ctl_x2.xp]};

  for (genvar slot = 0; slot < 16; slot++) begin : g_slice
    if (slot < SLICES) begin : g_present
      logic        slice_clk;
      logic [15:0] value;

      // The operand register sits at its slice, so its gate takes the
      // ungated clock; x2_load implies the crossbar's coarse enable.
      vdsp_clock_gate u_gate (
        .clk       (clk),
        .enable    (x2_load),
        .scan_en   (scan_en),
        .gated_clk (slice_clk)
      );

      always_ff @(posedge slice_clk)
        value <= bank_lane[pattern[4*slot +: 4]];

      assign lane[slot] = value;
    end else begin : g_absent
      assign lane[slot] = '0;
    end
  end

  // X2 COEFFICIENT REGISTER
  // Both coefficient halves are Booth recoded once here, so that E1 starts from registered digit selects.
  logic [1:0][5:0] one_next;
  logic [1:0][5:0] two_next;
  logic [1:0][5:0] negative_next;
  logic            coef_clk;

  for (genvar half = 0; half < 2; half++) begin : g_recode
    logic [12:0] operand;

    assign operand = {coef_data[16*half + 4 +: 12], 1'b0};

    for (genvar digit = 0; digit < 6; digit++) begin : g_digit
      logic [2:0] triplet;

      assign triplet = operand[2*digit +: 3];
      assign one_next[half][digit] = triplet[1] ^ triplet[0];
      assign two_next[half][digit] = (triplet[2] ^ triplet[1]) & ~(triplet[1] ^ triplet[0]);
      assign negative_next[half][digit] = triplet[2];
    end
  end

  vdsp_clock_gate u_coef_gate (
    .clk       (xbar_clk),
    .enable    (coef_load),
    .scan_en   (scan_en),
    .gated_clk (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    digit_one <= one_next;
    digit_two <= two_next;
    digit_negative <= negative_next;
  end

endmodule
