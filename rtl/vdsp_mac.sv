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
  output logic [32:0]      product_sum,    // carry-save product, modulo 2^33
  output logic [32:0]      product_carry,
  // E2
  input  logic             accumulate,
  input  logic             clr,
  input  logic [14:0]      rounding,
  input  logic [32:0]      sum_e2,
  input  logic [32:0]      carry_e2,
  output logic [31:0]      acc
);

  // The tree is as wide as the accumulator sum, so that E2 adds its two rows and the base in one adder.
  localparam int WIDTH = 33;
  localparam int ROWS = LEAD ? 13 : 7;

  // Every row keeps its sign bit inverted, and this constant restores the sign weights
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < 6; digit++)
      total = total - (LEAD ? 2 : 1) * (WIDTH'(1) << (12 + 2*digit));
    if (LEAD)
      total = total - (WIDTH'(1) << 23);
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
  // The +1 of a negative digit sits in the next row, below its first column.
  logic [WIDTH-1:0] tree_in [ROWS];
  logic [WIDTH-1:0] own_row [6];

  for (genvar digit = 0; digit < 6; digit++) begin : g_own
    logic [WIDTH-1:0] placed;

    assign placed = WIDTH'({~rows[digit][12], rows[digit][11:0]}) << (2*digit);
    if (digit == 0) begin : g_first
      assign own_row[digit] = placed;
    end else begin : g_next
      assign own_row[digit] = placed | (WIDTH'(signs[digit - 1]) << (2*digit - 2));
    end
  end

  if (LEAD) begin : g_pair
    logic [5:0]  pair_signs;
    logic        use_addend;
    logic [15:0] addend_used;
    logic [1:0]  top_signs;
    logic [16:0] addend_biased;

    assign pair_signs = partner_signs & {6{pair}};
    assign use_addend = pair & add;
    assign addend_used = addend & {16{use_addend}};

    // The constant starts at bit 13 and fills the free top of the first row.
    assign tree_in[0] = own_row[0] | CORRECTION;
    for (genvar digit = 1; digit < 6; digit++) begin : g_own_rows
      assign tree_in[digit] = own_row[digit];
    end

    // Masked partner rows read as zero once the constant is added
    for (genvar digit = 0; digit < 6; digit++) begin : g_partner
      logic [WIDTH-1:0] placed;

      assign placed = WIDTH'({~(partner_rows[digit][12] & pair), partner_rows[digit][11:0] & {12{pair}}}) << (2*digit);
      if (digit == 0) begin : g_first
        assign tree_in[6 + digit] = placed;
      end else begin : g_next
        assign tree_in[6 + digit] = placed | (WIDTH'(pair_signs[digit - 1]) << (2*digit - 2));
      end
    end

    // The +1 of both top digits (weight 2^10) is added to the addend ahead of the tree, so the tree has 13 rows and 5 levels.
    assign top_signs = {1'b0, signs[5]} + {1'b0, pair_signs[5]};
    assign addend_biased = {addend_used[15], addend_used} + {12'd0, top_signs, 3'd0};
    assign tree_in[12] = WIDTH'({~addend_biased[16], addend_biased[15:0]}) << 7;
  end else begin : g_single
    for (genvar digit = 0; digit < 6; digit++) begin : g_own_rows
      assign tree_in[digit] = own_row[digit];
    end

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
  logic             acc_clk;
  logic [WIDTH-1:0] base;
  logic [WIDTH-1:0] merged_sum;
  logic [WIDTH-1:0] merged_carry;
  logic [WIDTH-1:0] total;

  vdsp_clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (accumulate),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  assign base = clr ? {18'd0, rounding} : {acc[31], acc};
  assign merged_sum = base ^ sum_e2 ^ carry_e2;
  assign merged_carry = ((base & sum_e2) | (base & carry_e2) | (sum_e2 & carry_e2)) << 1;
  assign total = merged_sum + merged_carry;

  always_ff @(posedge acc_clk)
    acc <= (total[32] == total[31]) ? total[31:0] : {total[32], {31{total[31]}}};

endmodule
