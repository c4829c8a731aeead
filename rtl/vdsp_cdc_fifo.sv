// Asynchronous FIFO with Gray-coded pointers and flop storage.
module vdsp_cdc_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8
) (
  // WRITE SIDE
  input  logic                   wr_clk,        // free-running
  input  logic                   wr_rst_n,
  input  logic                   wr_clear,      // synchronous clear at this edge
  input  logic                   wr_valid,      // store wr_data at this edge
  input  logic [WIDTH-1:0]       wr_data,
  output logic [$clog2(DEPTH):0] wr_used,       // never below the true fill level

  // READ SIDE
  input  logic                   rd_clk,        // free-running
  input  logic                   rd_gated_clk,  // must run while rd_valid or rd_clear is high
  input  logic                   rd_rst_n,
  input  logic                   rd_clear,      // synchronous clear at this edge
  output logic                   rd_valid,
  output logic [WIDTH-1:0]       rd_data,
  input  logic                   rd_pop,
  output logic [$clog2(DEPTH):0] rd_used,       // never above the true fill level

  input  logic                   scan_en
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  function automatic logic [ADDR_BITS:0] to_gray(logic [ADDR_BITS:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] from_gray(logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] binary;
    binary[ADDR_BITS] = gray[ADDR_BITS];
    for (int position = ADDR_BITS - 1; position >= 0; position--) begin
      binary[position] = binary[position + 1] ^ gray[position];
    end
    return binary;
  endfunction

  // WRITE POINTER
  logic                 write_clk;
  logic [ADDR_BITS:0]   write_count;
  logic [ADDR_BITS:0]   write_count_next;
  logic [ADDR_BITS:0]   write_gray;

  vdsp_clock_gate u_write_gate (
    .clk       (wr_clk),
    .enable    (wr_valid | wr_clear),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  assign write_count_next = write_count + 1'b1;

  // The write gate opens only for wr_valid or wr_clear, so every other edge of write_clk is a write.
  always_ff @(posedge write_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_count <= '0;
      write_gray  <= '0;
    end else if (wr_clear) begin
      write_count <= '0;
      write_gray  <= '0;
    end else begin
      write_count <= write_count_next;
      write_gray  <= to_gray(write_count_next);
    end
  end

  // STORAGE
  // A clearing edge also stores wr_data in the entry at the write pointer, which no read then takes.
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    vdsp_clock_gate u_entry_gate (
      .clk       (write_clk),
      .enable    (write_count[ADDR_BITS-1:0] == ADDR_BITS'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= wr_data;
    end

    assign storage[entry] = word;
  end

  // READ POINTER
  logic [ADDR_BITS:0] read_count;
  logic [ADDR_BITS:0] read_count_next;
  logic [ADDR_BITS:0] read_gray;

  assign read_count_next = read_count + 1'b1;

  always_ff @(posedge rd_gated_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_count <= '0;
      read_gray  <= '0;
    end else if (rd_clear) begin
      read_count <= '0;
      read_gray  <= '0;
    end else if (rd_pop) begin
      read_count <= read_count_next;
      read_gray  <= to_gray(read_count_next);
    end
  end

  // POINTER SYNCHRONIZERS
  // They have no synchronous clear. Each follows the other side's pointer, which is held at zero
  // for more edges of this side than it has stages while the clear lasts.
  // The write pointer takes three stages, one more than the read side's copy of the write side's
  // reset, so a pointer that the write side's reset clears at once reaches rd_valid no earlier
  // than the edge at which that copy's rd_clear acts, even when the copy's first stage takes the
  // reset one edge after the pointer's first stage takes the cleared pointer.
  logic [ADDR_BITS:0] write_gray_synced;
  logic [ADDR_BITS:0] read_gray_synced;

  vdsp_sync #(.WIDTH(ADDR_BITS + 1), .STAGES(3)) u_write_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  vdsp_sync #(.WIDTH(ADDR_BITS + 1)) u_read_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // FILL LEVELS
  // A word is read only once the synchronized write pointer has passed it,
  // so its storage entry has been stable for three rd_clk edges.
  assign rd_valid = read_gray != write_gray_synced;
  assign rd_data  = storage[read_count[ADDR_BITS-1:0]];
  assign rd_used  = from_gray(write_gray_synced) - read_count;
  assign wr_used  = write_count - from_gray(read_gray_synced);

endmodule
