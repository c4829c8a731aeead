// Vector-bank address generator with stride, modulus and bit reversal.
module vdsp_agu (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        config_write,
  input  logic [23:0] config_data,
  input  logic        set_base,
  input  logic [8:0]  base,
  input  logic        step,
  output logic [8:0]  address
);

  // CONFIGURATION REGISTER
  logic        config_clk;
  logic [8:0]  stride_q;
  logic [9:0]  modulus_q;   // 0 means 512
  logic        reversed_q;
  logic [3:0]  width_q;

  vdsp_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_write),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      stride_q   <= 9'd1;
      modulus_q  <= 10'd0;
      reversed_q <= 1'b0;
      width_q    <= 4'd0;
    end else begin
      stride_q   <= config_data[8:0];
      modulus_q  <= config_data[18:9];
      reversed_q <= config_data[19];
      width_q    <= config_data[23:20];
    end
  end

  // BASE AND OFFSET
  logic        pointer_clk;
  logic [8:0]  base_q;
  logic [9:0]  offset_q;
  logic [10:0] modulus;
  logic [10:0] offset_sum;
  logic [9:0]  offset_wrapped;
  logic [9:0]  offset_next;

  assign modulus = (modulus_q == 10'd0) ? 11'd512 : {1'b0, modulus_q};
  assign offset_sum = {1'b0, offset_q} + {2'b00, stride_q};
  assign offset_wrapped = 10'(offset_sum - modulus);
  assign offset_next = (offset_sum >= modulus) ? offset_wrapped : offset_sum[9:0];

  vdsp_clock_gate u_pointer_gate (
    .clk       (clk),
    .enable    (set_base | step),
    .scan_en   (scan_en),
    .gated_clk (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_q   <= 9'd0;
      offset_q <= 10'd0;
    end else if (set_base) begin
      base_q   <= base;
      offset_q <= 10'd0;
    end else begin
      offset_q <= offset_next;
    end
  end

  // ADDRESS
  // The reversed offset keeps the low width bits of O in reverse order:
  // all nine bits are reversed and then shifted down by 9 - width.
  logic [8:0] mirrored;
  logic [3:0] drop;
  logic [8:0] reversed;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      mirrored[i] = offset_q[8 - i];
    end
  end

  assign drop = (width_q >= 4'd9) ? 4'd0 : 4'd9 - width_q;
  assign reversed = mirrored >> drop;
  assign address = base_q + (reversed_q ? reversed : offset_q[8:0]);

endmodule
