// Coefficient memory with its pointer and broadcast register.
module vdsp_cmem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        hold_next,
  input  logic        issue_read,     // MAC or CMAC issues now
  input  logic        issue_step,     // an operation with cinc issues now
  input  logic        set_pointer,    // SETA of CPTR issues now
  input  logic [8:0]  pointer_value,
  input  logic        step_write,     // CSTEP register write
  input  logic [8:0]  step_value,
  input  logic        coef_write,     // coefficient word into the macro in the next cycle
  input  logic [8:0]  coef_address,
  input  logic [31:0] coef_word,
  input  logic        broadcast,      // MAC or CMAC in X1
  output logic [31:0] coef_data       // stable during X2
);

  // COARSE GATE
  logic unit_clk;
  logic unit_enable;
  logic sram_busy;
  logic ra_read_q;

  assign unit_enable = issue_read | issue_step | set_pointer | step_write | coef_write
                     | ra_read_q | sram_busy | (advance & broadcast);

  vdsp_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  // CSTEP AND CPTR
  logic       step_clk;
  logic       pointer_clk;
  logic [8:0] step_q;
  logic [8:0] pointer_q;

  vdsp_clock_gate u_step_gate (
    .clk       (unit_clk),
    .enable    (step_write),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= 9'd1;
    end else begin
      step_q <= step_value;
    end
  end

  vdsp_clock_gate u_pointer_gate (
    .clk       (unit_clk),
    .enable    (set_pointer | issue_step),
    .scan_en   (scan_en),
    .gated_clk (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_q <= 9'd0;
    end else if (set_pointer) begin
      pointer_q <= pointer_value;
    end else begin
      pointer_q <= pointer_q + step_q;
    end
  end

  // RA STAGE
  logic       ra_clk;
  logic [8:0] ra_address_q;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      ra_read_q <= 1'b0;
    end else if (advance) begin
      ra_read_q <= issue_read;
    end
  end

  vdsp_clock_gate u_ra_gate (
    .clk       (unit_clk),
    .enable    (issue_read),
    .scan_en   (scan_en),
    .gated_clk (ra_clk)
  );

  always_ff @(posedge ra_clk) begin
    ra_address_q <= pointer_q;
  end

  // MACRO ACCESS
  // A read belongs to the operation that will be in RA in the next
  // cycle, and none is made when that cycle is held.
  logic        read_next;
  logic [8:0]  read_address;
  logic [8:0]  sram_address;
  logic [31:0] read_data;

  assign read_next = !hold_next & (advance ? issue_read : ra_read_q);
  assign read_address = advance ? pointer_q : ra_address_q;
  assign sram_address = coef_write ? coef_address : read_address;

  vdsp_sram u_coef (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (unit_enable),
    .read       (read_next),
    .write      (coef_write),
    .address    (sram_address),
    .data_load  (coef_write),
    .write_data (coef_word),
    .alt_select (1'b0),
    .alt_data   (32'd0),
    .advance    (advance),
    .flush      (1'b0),
    .read_data  (read_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .read_word  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .busy       (sram_busy)
  );

  // BROADCAST REGISTER
  logic broadcast_clk;

  vdsp_clock_gate u_broadcast_gate (
    .clk       (unit_clk),
    .enable    (advance & broadcast),
    .scan_en   (scan_en),
    .gated_clk (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    coef_data <= read_data;
  end

endmodule
