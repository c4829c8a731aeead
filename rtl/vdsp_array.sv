// Datapath of Salida-VDSP: crossbar, slices, path metrics and write path.
module vdsp_array
  import vdsp_pkg::*;
#(
  parameter int SLICES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,
  input  op_ctl_t      ctl_x1,
  input  op_ctl_t      ctl_x2,
  input  op_ctl_t      ctl_e1,
  input  op_ctl_t      ctl_e2,
  input  op_ctl_t      ctl_sx,
  input  logic [255:0] read_data,
  input  logic [31:0]  coef_data,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_index,
  input  logic [31:0]  cfg_data,
  output logic [255:0] write_data,
  output logic [31:0]  out_data
);

  // CROSSBAR
  /* verilator lint_off UNUSEDSIGNAL */
  // Lanes of absent slices are zero and not read
  logic [15:0][15:0] lane;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][5:0]   digit_one;
  logic [1:0][5:0]   digit_two;
  logic [1:0][5:0]   digit_negative;

  vdsp_xbar #(
    .SLICES (SLICES)
  ) u_xbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .ctl_x1         (ctl_x1),
    .ctl_x2         (ctl_x2),
    .read_data      (read_data),
    .coef_data      (coef_data),
    .cfg_write      (cfg_write),
    .cfg_index      (cfg_index),
    .cfg_data       (cfg_data),
    .lane           (lane),
    .digit_one      (digit_one),
    .digit_two      (digit_two),
    .digit_negative (digit_negative)
  );

  // SLICE ARRAY CLOCK
  // The slices' coarse gates open while an operation is in E1 or E2.
  // SHIFT and POLY lie outside the slices, behind gates on the ungated clock.
  logic shift_write;
  logic poly_write;
  logic array_enable;

  assign shift_write = cfg_write && cfg_index == REG_SHIFT;
  assign poly_write = cfg_write && cfg_index == REG_POLY;
  assign array_enable = ctl_e1.valid | ctl_e2.valid;

  // SHIFT AND POLY
  logic       shift_clk;
  logic       poly_clk;
  logic [3:0] shift;
  logic [6:0] generator0;
  logic [6:0] generator1;

  vdsp_clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (shift_write),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  vdsp_clock_gate u_poly_gate (
    .clk       (clk),
    .enable    (poly_write),
    .scan_en   (scan_en),
    .gated_clk (poly_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n)
    if (!rst_n)
      shift <= 4'd0;
    else
      shift <= cfg_data[3:0];

  always_ff @(posedge poly_clk or negedge rst_n)
    if (!rst_n) begin
      generator0 <= 7'o171;
      generator1 <= 7'o133;
    end else begin
      generator0 <= cfg_data[6:0];
      generator1 <= cfg_data[14:8];
    end

  // Rounding preset 2^(SHIFT-1)
  logic [14:0] rounding;

  assign rounding = (shift == 4'd0) ? 15'd0 : 15'd1 << (shift - 4'd1);

  // SLICES
  logic [15:0][5:0][12:0] rows;
  logic [15:0][5:0]       signs;
  /* verilator lint_off UNUSEDSIGNAL */
  // Absent slices read no metrics
  logic [15:0][7:0]       metric_p;
  logic [15:0][7:0]       metric_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0][7:0]       next_low;
  logic [15:0][7:0]       next_high;
  logic [15:0][15:0]      result;

  for (genvar slot = 0; slot < 16; slot++) begin : g_slice
    localparam int POSITION = slot % 4;
    localparam int PARTNER = slot + 1;

    if (slot < SLICES) begin : g_present
      logic [11:0]      cross_operand;
      logic [5:0]       slice_one;
      logic [5:0]       slice_two;
      logic [5:0]       slice_negative;
      logic [15:0]      addend;
      logic [5:0][12:0] partner_rows;
      logic [5:0]       partner_signs;
      logic [5:0][12:0] slice_rows;
      logic [5:0]       slice_signs;
      logic [7:0]       slice_low;
      logic [7:0]       slice_high;
      logic [15:0]      slice_result;

      if (POSITION == 2) begin : g_cross_b
        assign cross_operand = lane[slot - 1][15:4];
      end else if (POSITION == 3) begin : g_cross_a
        assign cross_operand = lane[slot - 3][15:4];
      end else begin : g_cross_own
        assign cross_operand = lane[slot][15:4];
      end

      assign slice_one = digit_one[slot % 2];
      assign slice_two = digit_two[slot % 2];
      assign slice_negative = digit_negative[slot % 2];

      if (POSITION == 0) begin : g_addend_i
        assign addend = lane[slot + 2];
      end else if (POSITION == 2) begin : g_addend_q
        assign addend = lane[slot + 1];
      end else begin : g_addend_none
        assign addend = '0;
      end

      if (POSITION % 2 == 0 && PARTNER < SLICES) begin : g_partner
        assign partner_rows = rows[PARTNER];
        assign partner_signs = signs[PARTNER];
      end else begin : g_alone
        assign partner_rows = '0;
        assign partner_signs = '0;
      end

      // Each slice has its coarse gate at the slice, opened by the array's pending work.
      logic slice_clk;

      vdsp_clock_gate u_slice_gate (
        .clk       (clk),
        .enable    (array_enable),
        .scan_en   (scan_en),
        .gated_clk (slice_clk)
      );

      vdsp_slice #(
        .SLICES (SLICES),
        .INDEX  (slot)
      ) u_slice (
        .clk            (slice_clk),
        .scan_en        (scan_en),
        .advance        (advance),
        .ctl_e1         (ctl_e1),
        .ctl_e2         (ctl_e2),
        .ctl_sx         (ctl_sx),
        .shift          (shift),
        .rounding       (rounding),
        .generator0     (generator0),
        .generator1     (generator1),
        .lane           (lane[slot]),
        .cross_operand  (cross_operand),
        .addend         (addend),
        .digit_one      (slice_one),
        .digit_two      (slice_two),
        .digit_negative (slice_negative),
        .partner_rows   (partner_rows),
        .partner_signs  (partner_signs),
        .rows           (slice_rows),
        .signs          (slice_signs),
        .metric_p       (metric_p[slot]),
        .metric_q       (metric_q[slot]),
        .next_low       (slice_low),
        .next_high      (slice_high),
        .result         (slice_result)
      );

      assign rows[slot] = slice_rows;
      assign signs[slot] = slice_signs;
      assign next_low[slot] = slice_low;
      assign next_high[slot] = slice_high;
      assign result[slot] = slice_result;
    end else begin : g_absent
      // An absent slot writes the result of the slot eight lower, so every bank
      // receives a result.
      assign rows[slot] = '0;
      assign signs[slot] = '0;
      assign next_low[slot] = '0;
      assign next_high[slot] = '0;
      assign result[slot] = result[slot - 8];
    end
  end

  // PATH METRICS
  vdsp_metrics #(
    .SLICES (SLICES)
  ) u_metrics (
    .clk       (clk),
    .scan_en   (scan_en),
    .advance   (advance),
    .ctl_e2    (ctl_e2),
    .next_low  (next_low),
    .next_high (next_high),
    .metric_p  (metric_p),
    .metric_q  (metric_q)
  );

  // WRITE PATH
  vdsp_shuffle #(
    .SLICES (SLICES)
  ) u_shuffle (
    .ctl_sx     (ctl_sx),
    .result     (result),
    .write_data (write_data),
    .out_data   (out_data)
  );

endmodule
