// Eight vector banks with their pin, write-data and read-data registers.
module vdsp_vmem (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,
  input  logic [7:0]   read_banks,     // banks read in the next cycle
  input  logic [8:0]   read_address,
  input  logic [7:0]   write_banks,    // banks written in the next cycle
  input  logic [8:0]   write_address,
  input  logic [7:0]   data_load,      // write-data registers taking write_data
  input  logic [255:0] write_data,
  input  logic         sample_write,   // sample word into its bank in the next cycle
  input  logic [2:0]   sample_bank,
  input  logic [8:0]   sample_row,
  input  logic [31:0]  sample_data,
  output logic [255:0] read_data
);

  // COARSE GATES
  // Each bank's coarse gate sits in its wrapper at the macro, opened by
  // that bank's own access or pending read word.
  logic [7:0] bank_busy;
  logic [7:0] bank_enable;

  // SAMPLE WORD
  // A sample may land in a held cycle while a bank's write-data register
  // still holds the word of the operation waiting in WB, so the sample
  // has its own register and reaches the macro through the alternate input.
  logic        sample_clk;
  logic [31:0] sample_q;

  vdsp_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (sample_write),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_q <= sample_data;
  end

  // BANK ACCESS
  logic [7:0] sample_select;
  logic [7:0] bank_write;
  logic [8:0] bank_address [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      sample_select[b] = sample_write & (sample_bank == 3'(b));
      bank_write[b] = write_banks[b] | sample_select[b];
      bank_enable[b] = read_banks[b] | bank_write[b] | data_load[b] | bank_busy[b];
      if (write_banks[b]) begin
        bank_address[b] = write_address;
      end else if (sample_select[b]) begin
        bank_address[b] = sample_row;
      end else begin
        bank_address[b] = read_address;
      end
    end
  end

  // BANKS
  vdsp_sram u_bank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .read       (read_banks[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .data_load  (data_load[0]),
    .write_data (write_data[31:0]),
    .alt_select (sample_select[0]),
    .alt_data   (sample_q),
    .advance    (advance),
    .flush      (1'b0),
    .read_data  (read_data[31:0]),
    /* verilator lint_off PINCONNECTEMPTY */
    .read_word  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .busy       (bank_busy[0])
  );

  vdsp_sram u_bank1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .read       (read_banks[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .data_load  (data_load[1]),
    .write_data (write_data[63:32]),
    .alt_select (sample_select[1]),
    .alt_data   (sample_q),
    .advance    (advance),
    .flush      (1'b0),
    .read_data  (read_data[63:32]),
    /* verilator lint_off PINCONNECTEMPTY */
    .read_word  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .busy       (bank_busy[1])
  );

  vdsp_sram u_bank2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (bank_enable[2]),
    .read       (read_banks[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .data_load  (data_load[2]),
    .write_data (write_data[95:64]),
    .alt_select (sample_select[2]),
    .alt_data   (sample_q),
    .advance    (advance),
    .flush      (1'b0),
    .read_data  (read_data[95:64]),
    /* verilator lint_off PINCONNECTEMPTY */
    .read_word  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .busy       (bank_busy[2])
  );

  vdsp_sram u_bank3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (bank_enable[3]),
    .read       (read_banks[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .data_load  (data_load[3]),
    .write_data (write_data[127:96]),
    .alt_select (sample_select[3]),
    .alt_data   (sample_q),
    .advance    (advance),
    .flush      (1'b0),
    .read_data  (read_data[127:96]),
    /* verilator lint_off PINCONNECTEMPTY */
    .read_word  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .busy       (bank_busy[3])
  );

  vdsp_sram u_bank4 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (bank_enable[4]),
    .read       (read_banks[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .data_load  (data_load[4]),
    .write_data (write_data[159:128]),
    .alt_select (sample_select[4]),
    .alt_data   (sample_q),
    .advance    (advance),
    .flush      (1'b0),
    .read_data  (read_data[159:128]),
    /* verilator lint_off PINCONNECTEMPTY */
    .read_word  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .busy       (bank_busy[4])
  );

  vdsp_sram u_bank5 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (bank_enable[5]),
    .read       (read_banks[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .data_load  (data_load[5]),
    .write_data (write_data[191:160]),
    .alt_select (sample_select[5]),
    .alt_data   (sample_q),
    .advance    (advance),
    .flush      (1'b0),
    .read_data  (read_data[191:160]),
    /* verilator lint_off PINCONNECTEMPTY */
    .read_word  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .busy       (bank_busy[5])
  );

  vdsp_sram u_bank6 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (bank_enable[6]),
    .read       (read_banks[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .data_load  (data_load[6]),
    .write_data (write_data[223:192]),
    .alt_select (sample_select[6]),
    .alt_data   (sample_q),
    .advance    (advance),
    .flush      (1'b0),
    .read_data  (read_data[223:192]),
    /* verilator lint_off PINCONNECTEMPTY */
    .read_word  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .busy       (bank_busy[6])
  );

  vdsp_sram u_bank7 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (bank_enable[7]),
    .read       (read_banks[7]),
    .write      (bank_write[7]),
    .address    (bank_address[7]),
    .data_load  (data_load[7]),
    .write_data (write_data[255:224]),
    .alt_select (sample_select[7]),
    .alt_data   (sample_q),
    .advance    (advance),
    .flush      (1'b0),
    .read_data  (read_data[255:224]),
    /* verilator lint_off PINCONNECTEMPTY */
    .read_word  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .busy       (bank_busy[7])
  );

endmodule
