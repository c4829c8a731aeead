// Front-end stream input, clock-domain crossing and packet parser.
module vdsp_stream_in (
  // FRONT END
  input  logic        fe_clk,
  // fe_rst_n clears the fe side at once and is also resampled on core_clk.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        fe_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [31:0] fe_data,
  input  logic        fe_valid,
  output logic        fe_ready,

  // CORE
  input  logic        core_clk,
  input  logic        core_rst_n,       // raw pin
  input  logic        core_rst_sync_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        sample_valid,
  output logic [31:0] sample_data,
  input  logic        sample_take,
  output logic        config_valid,
  output logic [1:0]  config_kind,
  output logic [8:0]  config_index,
  output logic [31:0] config_data,
  input  logic        config_take,
  output logic        start_valid,
  output logic [8:0]  start_address,
  input  logic        start_take,
  output logic        buffer_half,
  output logic        bad_packet
);

  localparam int FIFO_DEPTH = 8;

  localparam logic [1:0] KIND_CODE = 2'd0;
  localparam logic [1:0] KIND_COEF = 2'd1;
  localparam logic [1:0] KIND_REGS = 2'd2;

  // RESETS
  logic fe_reset_own_n;
  logic core_reset_fe_n;   // core_rst_n on fe_clk
  logic fe_reset_core_n;   // fe_rst_n on core_clk
  logic fe_side_clear;
  logic core_side_clear;

  vdsp_reset_sync #(.ASYNC_ASSERT(1'b1)) u_fe_reset_sync (
    .clk       (fe_clk),
    .rst_in_n  (fe_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fe_reset_own_n)
  );

  vdsp_reset_sync #(.ASYNC_ASSERT(1'b0)) u_core_reset_fe_sync (
    .clk       (fe_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_fe_n)
  );

  vdsp_reset_sync #(.ASYNC_ASSERT(1'b0)) u_fe_reset_core_sync (
    .clk       (core_clk),
    .rst_in_n  (fe_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fe_reset_core_n)
  );

  // Either reset clears both sides of the FIFO, because clearing one pointer
  // alone would replay or skip words. A side's own reset clears it
  // asynchronously; the copy of the other side's reset clears it at an edge,
  // so that the registers it feeds, which keep running, see ordinary data.
  assign fe_side_clear   = ~core_reset_fe_n;
  assign core_side_clear = ~fe_reset_core_n;

  // FRONT-END PIN REGISTERS
  logic                          pin_valid;
  logic [31:0]                   pin_data;
  logic [$clog2(FIFO_DEPTH):0]   fifo_write_used;

  // fe_ready is decided one edge ahead and the pin register holds one more
  // word, so it falls while two entries are still free. After a reset it
  // rises at the earliest about two fe_clk periods after the later pin
  // release, by when the core side has left reset on the faster clock.
  always_ff @(posedge fe_clk or negedge fe_reset_own_n) begin
    if (!fe_reset_own_n) begin
      pin_valid <= 1'b0;
      fe_ready  <= 1'b0;
    end else if (fe_side_clear) begin
      pin_valid <= 1'b0;
      fe_ready  <= 1'b0;
    end else begin
      pin_valid <= fe_valid & fe_ready;
      fe_ready  <= fifo_write_used < ($clog2(FIFO_DEPTH) + 1)'(FIFO_DEPTH - 2);
    end
  end

  always_ff @(posedge fe_clk) begin
    pin_data <= fe_data;
  end

  // INPUT FIFO
  logic                          parser_clk;
  logic                          fifo_valid;
  logic [31:0]                   fifo_data;
  logic                          fifo_pop;
  logic [$clog2(FIFO_DEPTH):0]   fifo_read_used;

  vdsp_cdc_fifo #(
    .WIDTH (32),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .wr_clk       (fe_clk),
    .wr_rst_n     (fe_reset_own_n),
    .wr_clear     (fe_side_clear),
    .wr_valid     (pin_valid),
    .wr_data      (pin_data),
    .wr_used      (fifo_write_used),
    .rd_clk       (core_clk),
    .rd_gated_clk (parser_clk),
    .rd_rst_n     (core_rst_sync_n),
    .rd_clear     (core_side_clear),
    .rd_valid     (fifo_valid),
    .rd_data      (fifo_data),
    .rd_pop       (fifo_pop),
    .rd_used      (fifo_read_used),
    .scan_en      (scan_en)
  );

  // CORE-SIDE CLOCK GATE
  logic parser_busy;

  assign parser_busy = sample_valid | config_valid | start_valid | bad_packet;

  vdsp_clock_gate u_parser_gate (
    .clk       (core_clk),
    .enable    (fifo_valid | parser_busy | core_side_clear),
    .scan_en   (scan_en),
    .gated_clk (parser_clk)
  );

  // HEADER AND PAYLOAD DECODE
  logic [12:0] remaining;        // payload words left in this packet
  logic [8:0]  next_index;
  logic        packet_samples;
  logic [1:0]  packet_kind;
  logic [3:0]  header_kind;
  logic        in_payload;
  logic        header_is_start;
  logic        word_taken;
  logic        word_free;
  logic        start_free;
  logic        header_pop;
  logic        payload_pop;

  assign header_kind     = fifo_data[31:28];
  assign in_payload      = remaining != '0;
  assign header_is_start = header_kind == vdsp_pkg::PKT_START;
  assign word_taken      = (sample_valid & sample_take) | (config_valid & config_take);
  assign word_free       = ~(sample_valid | config_valid) | word_taken;
  assign start_free      = ~start_valid | start_take;

  // START is decoded only once the word ahead of it has been taken, and it
  // holds back the stream until it is taken itself, so every item reaches
  // the core in stream order and only one is presented at a time.
  assign fifo_pop    = fifo_valid & start_free & (word_free | (~in_payload & ~header_is_start));
  assign header_pop  = fifo_pop & ~in_payload;
  assign payload_pop = fifo_pop & in_payload;

  // PARSER STATE
  always_ff @(posedge parser_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      remaining      <= '0;
      next_index     <= '0;
      packet_samples <= 1'b0;
      packet_kind    <= KIND_CODE;
      sample_valid   <= 1'b0;
      config_valid   <= 1'b0;
      start_valid    <= 1'b0;
      bad_packet     <= 1'b0;
      buffer_half    <= 1'b0;
    end else if (core_side_clear) begin
      remaining      <= '0;
      next_index     <= '0;
      packet_samples <= 1'b0;
      packet_kind    <= KIND_CODE;
      sample_valid   <= 1'b0;
      config_valid   <= 1'b0;
      start_valid    <= 1'b0;
      bad_packet     <= 1'b0;
      buffer_half    <= 1'b0;
    end else begin
      bad_packet  <= 1'b0;
      buffer_half <= fifo_read_used >= ($clog2(FIFO_DEPTH) + 1)'(FIFO_DEPTH / 2);

      if (word_taken) begin
        sample_valid <= 1'b0;
        config_valid <= 1'b0;
      end

      if (start_valid & start_take) begin
        start_valid <= 1'b0;
      end

      if (header_pop) begin
        case (header_kind)
          vdsp_pkg::PKT_SAMPLES: begin
            remaining      <= fifo_data[12:0];
            packet_samples <= 1'b1;
          end
          vdsp_pkg::PKT_CODE: begin
            remaining      <= 13'(fifo_data[24:16]) + 13'd1;
            next_index     <= fifo_data[8:0];
            packet_samples <= 1'b0;
            packet_kind    <= KIND_CODE;
          end
          vdsp_pkg::PKT_COEF: begin
            remaining      <= 13'(fifo_data[24:16]) + 13'd1;
            next_index     <= fifo_data[8:0];
            packet_samples <= 1'b0;
            packet_kind    <= KIND_COEF;
          end
          vdsp_pkg::PKT_REGS: begin
            remaining      <= 13'(fifo_data[23:16]) + 13'd1;
            next_index     <= {1'b0, fifo_data[7:0]};
            packet_samples <= 1'b0;
            packet_kind    <= KIND_REGS;
          end
          vdsp_pkg::PKT_START: begin
            start_valid <= 1'b1;
          end
          default: begin
            bad_packet <= 1'b1;
          end
        endcase
      end

      if (payload_pop) begin
        remaining    <= remaining - 13'd1;
        next_index   <= next_index + 9'd1;
        sample_valid <= packet_samples;
        config_valid <= ~packet_samples;
      end
    end
  end

  // PRESENTED WORD
  logic        payload_clk;
  logic [31:0] word_data;

  vdsp_clock_gate u_payload_gate (
    .clk       (parser_clk),
    .enable    (payload_pop),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    word_data    <= fifo_data;
    config_kind  <= packet_kind;
    config_index <= next_index;
  end

  assign sample_data = word_data;
  assign config_data = word_data;

  // START ADDRESS
  logic start_clk;

  vdsp_clock_gate u_start_gate (
    .clk       (parser_clk),
    .enable    (header_pop & header_is_start),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_address <= fifo_data[8:0];
  end

endmodule
