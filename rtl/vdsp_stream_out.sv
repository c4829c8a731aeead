// Result stream output with its buffer and pin registers.
module vdsp_stream_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [31:0] push_data,
  output logic [4:0]  free_entries,
  output logic [31:0] dm_data,
  output logic        dm_valid,
  input  logic        dm_ready
);

  localparam int DEPTH     = 16;
  localparam int ADDR_BITS = $clog2(DEPTH);

  // UNIT CLOCK GATE
  logic                 buffer_clk;
  logic [ADDR_BITS:0]   write_count;
  logic [ADDR_BITS:0]   read_count;
  logic                 stored_empty;

  assign stored_empty = write_count == read_count;

  vdsp_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (~stored_empty | dm_valid | push),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  // HANDSHAKE
  logic load;
  logic pop;
  logic store;
  logic leave;

  // dm_ready goes straight to the load enable and the pop, because a
  // registered ready would present the word just taken a second time.
  assign load  = ~dm_valid | dm_ready;
  assign pop   = load & ~stored_empty;
  assign store = push & ~(load & stored_empty);
  assign leave = dm_valid & dm_ready;

  // POINTERS AND FREE COUNT
  // The pin register is one more place, so free_entries starts at DEPTH + 1.
  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count  <= '0;
      read_count   <= '0;
      dm_valid     <= 1'b0;
      free_entries <= 5'(DEPTH + 1);
    end else begin
      if (store) begin
        write_count <= write_count + 1'b1;
      end

      if (pop) begin
        read_count <= read_count + 1'b1;
      end

      if (load) begin
        dm_valid <= ~stored_empty | push;
      end

      free_entries <= free_entries + 5'(leave) - 5'(push);
    end
  end

  // STORAGE
  logic [DEPTH-1:0][31:0] storage;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [31:0] word;

    vdsp_clock_gate u_entry_gate (
      .clk       (buffer_clk),
      .enable    (store & (write_count[ADDR_BITS-1:0] == ADDR_BITS'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign storage[entry] = word;
  end

  // PIN REGISTERS
  logic pin_clk;

  vdsp_clock_gate u_pin_gate (
    .clk       (buffer_clk),
    .enable    (load & (~stored_empty | push)),
    .scan_en   (scan_en),
    .gated_clk (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    dm_data <= stored_empty ? push_data : storage[read_count[ADDR_BITS-1:0]];
  end

endmodule
