// GF(2^8) multiplier over the field polynomial x^8 + x^4 + x^3 + x^2 + 1.
module vdsp_gfmul (
  input  logic [7:0] multiplicand,
  input  logic [7:0] multiplier,
  output logic [7:0] product
);

  localparam logic [8:0] FIELD_POLY = 9'h11D;

  // Residues of x^8 to x^14, byte k holding x^(k+8)
  function automatic logic [55:0] residues();
    logic [8:0] power;
    power = 9'h001;
    for (int step = 1; step <= 14; step++) begin
      power = {power[7:0], 1'b0};
      if (power[8])
        power = power ^ FIELD_POLY;
      if (step >= 8)
        residues[8*(step - 8) +: 8] = power[7:0];
    end
  endfunction

  localparam logic [55:0] RESIDUE = residues();

  logic [14:0] carryless;

  // CARRYLESS PRODUCT
  always_comb begin
    carryless = '0;
    for (int position = 0; position < 8; position++)
      carryless = carryless ^ ({7'd0, multiplicand & {8{multiplier[position]}}} << position);
  end

  // REDUCTION
  always_comb begin
    product = carryless[7:0];
    for (int power = 8; power < 15; power++)
      product = product ^ (RESIDUE[8*(power - 8) +: 8] & {8{carryless[power]}});
  end

endmodule
