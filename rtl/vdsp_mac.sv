// Booth partial products, carry-save tree and saturating accumulator of one slice.
module vdsp_mac #(
  parameter bit LEAD = 1'b0  // also compresses the partner's rows and the addend
) (
  input  logic             clk,
  input  logic             scan_en,
  // E1
  input  logic [11:0]      multiplicand,   // lane bits 15:4
  input  logic [5:0]       digit_one,      // Booth digits of the coefficient half
  input  logic [5:0]       digit_two,
  input  logic [5:0]       digit_negative,
  input  logic             negate,
  /* verilator lint_off UNUSEDSIGNAL */
  // The pairing inputs are read by even slices only
  input  logic             pair,           // CMAC
  input  logic             add,
  input  logic [15:0]      addend,
  input  logic [5:0][12:0] partner_rows,
  input  logic [5:0]       partner_signs,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0][12:0] rows,           // Booth partial products, ones' complement when negative
  output logic [5:0]       signs,          // negative digits
  output logic [24:0]      product_sum,    // carry-save product, modulo 2^25
  output logic [24:0]      product_carry,
  // E2
  input  logic             accumulate,
  input  logic             clr,
  input  logic [14:0]      rounding,
  input  logic [24:0]      sum_e2,
  input  logic [24:0]      carry_e2,
  output logic [31:0]      acc
);

  localparam int WIDTH = 25;
  localparam int ROWS = LEAD ? 14 : 7;

  // Each row keeps its sign bit inverted, and the constant below restores the sign weights
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < 6; digit++)
      total = total - (LEAD ? 2 : 1) * (WIDTH'(1) << (12 + 2*digit));
    if (LEAD)
      total = total - (WIDTH'(1) << 22);
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = sign_correction();

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++)
      count = count - count / 3;
    return count;
  endfunction

  function automatic int tree_depth();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = tree_depth();

  // PARTIAL PRODUCTS
  logic [12:0] multiplicand_ext;

  assign multiplicand_ext = {multiplicand[11], multiplicand};

  for (genvar digit = 0; digit < 6; digit++) begin : g_booth
    logic [12:0] magnitude;

    assign signs[digit] = digit_negative[digit] ^ negate;
    assign magnitude = ({13{digit_one[digit]}} & multiplicand_ext) | ({13{digit_two[digit]}} & {multiplicand, 1'b0});
    assign rows[digit] = magnitude ^ {13{signs[digit]}};
  end

  // TREE INPUTS
  // The +1 of a negative digit sits in the next row below its first column, the last one in the constant row.
  logic [WIDTH-1:0] tree_in [ROWS];

  for (genvar digit = 0; digit < 6; digit++) begin : g_own
    logic [WIDTH-1:0] placed;

    assign placed = WIDTH'({~rows[digit][12], rows[digit][11:0]}) << (2*digit);
    if (digit == 0) begin : g_first
      assign tree_in[digit] = placed;
    end else begin : g_next
      assign tree_in[digit] = placed | (WIDTH'(signs[digit - 1]) << (2*digit - 2));
    end
  end

  if (LEAD) begin : g_pair
    logic [5:0] pair_signs;
    logic       use_addend;

    assign pair_signs = partner_signs & {6{pair}};
    assign use_addend = pair & add;

    // Masked partner rows read as zero once the constant row is added
    for (genvar digit = 0; digit < 6; digit++) begin : g_partner
      logic [WIDTH-1:0] placed;

      assign placed = WIDTH'({~(partner_rows[digit][12] & pair), partner_rows[digit][11:0] & {12{pair}}}) << (2*digit);
      if (digit == 0) begin : g_first
        assign tree_in[6 + digit] = placed;
      end else begin : g_next
        assign tree_in[6 + digit] = placed | (WIDTH'(pair_signs[digit - 1]) << (2*digit - 2));
      end
    end

    assign tree_in[12] = CORRECTION | (WIDTH'(signs[5] ^ pair_signs[5]) << 10) | (WIDTH'(signs[5] & pair_signs[5]) << 11);
    assign tree_in[13] = WIDTH'({~(addend[15] & use_addend), addend[14:0] & {15{use_addend}}}) << 7;
  end else begin : g_single
    assign tree_in[6] = CORRECTION | (WIDTH'(signs[5]) << 10);
  end

  // CARRY-SAVE TREE
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [WIDTH-1:0] row [COUNT];

    if (level == 0) begin : g_inputs
      assign row = tree_in;
    end else begin : g_compress
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_adder
        logic [WIDTH-1:0] in_a;
        logic [WIDTH-1:0] in_b;
        logic [WIDTH-1:0] in_c;

        assign in_a = g_level[level - 1].row[3*group];
        assign in_b = g_level[level - 1].row[3*group + 1];
        assign in_c = g_level[level - 1].row[3*group + 2];
        assign row[2*group] = in_a ^ in_b ^ in_c;
        assign row[2*group + 1] = ((in_a & in_b) | (in_a & in_c) | (in_b & in_c)) << 1;
      end

      for (genvar rest = 0; rest < PREVIOUS - 3*GROUPS; rest++) begin : g_pass
        assign row[2*GROUPS + rest] = g_level[level - 1].row[3*GROUPS + rest];
      end
    end
  end

  assign product_sum = g_level[LEVELS].row[0];
  assign product_carry = g_level[LEVELS].row[1];

  // ACCUMULATOR
  logic        acc_clk;
  logic [24:0] product;
  logic [31:0] base;
  logic [32:0] sum;

  vdsp_clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (accumulate),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  assign product = sum_e2 + carry_e2;
  assign base = clr ? {17'd0, rounding} : acc;
  assign sum = {base[31], base} + {{8{product[24]}}, product};

  always_ff @(posedge acc_clk)
    acc <= (sum[32] == sum[31]) ? sum[31:0] : {sum[32], {31{sum[31]}}};

endmodule
