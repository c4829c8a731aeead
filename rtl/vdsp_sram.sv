// One 512x32 SRAM macro with its pin registers and read-data registers.
module vdsp_sram (
  input  logic        clk,         // ungated clock
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,      // the unit's pending work, which opens the macro's coarse gate
  input  logic        read,        // read at address in the next cycle
  input  logic        write,       // write at address in the next cycle
  input  logic [8:0]  address,
  input  logic        data_load,   // write_data into the write-data register
  input  logic [31:0] write_data,
  input  logic        alt_select,  // next write takes alt_data
  input  logic [31:0] alt_data,
  input  logic        advance,     // the read-data register may take a new word
  input  logic        flush,       // drop the word in the skid register
  output logic [31:0] read_data,
  output logic [31:0] read_word,   // last word read, from the skid register or the macro
  output logic        busy
);

  // COARSE GATE
  // Each macro has a coarse gate of its own, placed at the macro, so that
  // every register and the clock pin below it lie within one strip.
  logic macro_clk;

  vdsp_clock_gate u_macro_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  // PIN REGISTERS
  logic        address_clk;
  logic        data_clk;
  logic [8:0]  address_q;
  logic [31:0] data_q;
  logic        select_n_q;
  logic        write_n_q;
  logic        alt_q;

  vdsp_clock_gate u_address_gate (
    .clk       (macro_clk),
    .enable    (read | write),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_q <= address;
  end

  vdsp_clock_gate u_data_gate (
    .clk       (macro_clk),
    .enable    (data_load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= write_data;
  end

  always_ff @(posedge macro_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_n_q <= 1'b1;
      write_n_q  <= 1'b1;
      alt_q      <= 1'b0;
    end else begin
      select_n_q <= !(read | write);
      write_n_q  <= !write;
      alt_q      <= alt_select;
    end
  end

  // MACRO
  // The chip select is forced off during scan shift, because the pin
  // registers then carry chain data.
  logic        macro_select_n;
  logic [31:0] macro_din;
  logic [31:0] macro_dout;

  assign macro_select_n = select_n_q | scan_en;
  assign macro_din = alt_q ? alt_data : data_q;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (macro_clk),
    .csb0   (macro_select_n),
    .web0   (write_n_q),
    .wmask0 (4'b1111),
    .addr0  (address_q),
    .din0   (macro_din),
    .dout0  (macro_dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    /* verilator lint_off PINCONNECTEMPTY */
    .dout1  ()      // port 1 is not used
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // READ-DATA AND SKID REGISTERS
  // Both capture on the macro clock itself, with load enables, so that
  // they are never clocked later than clk0. The macro drives dout0
  // unknown shortly after the next rising edge, so a word that arrives
  // in a cycle where the read-data register must hold is parked in the
  // skid register.
  logic        read_q;
  logic        skid_valid_q;
  logic [31:0] skid_q;
  logic        take_word;
  logic        park_word;

  assign take_word = advance & (read_q | skid_valid_q);
  assign park_word = !advance & read_q & !skid_valid_q;

  always_ff @(posedge macro_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q       <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      read_q       <= !select_n_q & write_n_q;
      skid_valid_q <= !flush & !advance & (skid_valid_q | read_q);
    end
  end

  always_ff @(posedge macro_clk) begin
    if (park_word) begin
      skid_q <= macro_dout;
    end
  end

  always_ff @(posedge macro_clk) begin
    if (take_word) begin
      read_data <= skid_valid_q ? skid_q : macro_dout;
    end
  end

  assign read_word = skid_valid_q ? skid_q : macro_dout;
  assign busy = !select_n_q | read_q | skid_valid_q;

endmodule
