// Salida-VDSP, the SIMD vector DSP of the demodulator.
module salida_vdsp #(
  parameter int SLICES = 16
) (
  input  logic        core_clk,
  input  logic        fe_clk,
  input  logic        core_rst_n,
  input  logic        fe_rst_n,
  input  logic [31:0] fe_data,
  input  logic        fe_valid,
  output logic        fe_ready,
  output logic [31:0] dm_data,
  output logic        dm_valid,
  input  logic        dm_ready,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,     // connected by scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  import vdsp_pkg::*;

  assign scan_out = 8'd0;

  // CORE RESET
  logic core_rst_sync_n;

  vdsp_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  // STREAM INPUT
  logic        sample_valid;
  logic [31:0] sample_data;
  logic        sample_take;
  logic        config_valid;
  logic [1:0]  config_kind;
  logic [8:0]  config_index;
  logic [31:0] config_data;
  logic        config_take;
  logic        start_valid;
  logic [8:0]  start_address;
  logic        start_take;
  logic        buffer_half;
  logic        bad_packet;

  vdsp_stream_in u_stream_in (
    .fe_clk          (fe_clk),
    .fe_rst_n        (fe_rst_n),
    .fe_data         (fe_data),
    .fe_valid        (fe_valid),
    .fe_ready        (fe_ready),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_rst_sync_n (core_rst_sync_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .sample_take     (sample_take),
    .config_valid    (config_valid),
    .config_kind     (config_kind),
    .config_index    (config_index),
    .config_data     (config_data),
    .config_take     (config_take),
    .start_valid     (start_valid),
    .start_address   (start_address),
    .start_take      (start_take),
    .buffer_half     (buffer_half),
    .bad_packet      (bad_packet)
  );

  // SEQUENCER
  logic         push;
  logic [31:0]  push_data;
  logic [4:0]   free_entries;
  logic         advance;
  op_ctl_t      ctl_x1;
  op_ctl_t      ctl_x2;
  op_ctl_t      ctl_e1;
  op_ctl_t      ctl_e2;
  op_ctl_t      ctl_sx;
  logic [31:0]  out_data;
  logic         cfg_write;
  logic [7:0]   cfg_index;
  logic [31:0]  cfg_data;
  logic [7:0]   read_banks;
  logic [8:0]   read_address;
  logic [7:0]   write_banks;
  logic [8:0]   write_address;
  logic [7:0]   data_load;
  logic [2:0]   sample_bank;
  logic [8:0]   sample_row;
  logic         hold_next;
  logic         coef_issue_read;
  logic         coef_issue_step;
  logic         coef_set_pointer;
  logic [8:0]   coef_pointer_value;
  logic         coef_step_write;
  logic         coef_write;
  logic         coef_broadcast;
  logic [31:0]  coef_data;
  logic [255:0] read_data;
  logic [255:0] write_data;

  vdsp_seq u_seq (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .sample_valid       (sample_valid),
    .buffer_half        (buffer_half),
    .sample_take        (sample_take),
    .config_valid       (config_valid),
    .config_kind        (config_kind),
    .config_index       (config_index),
    .config_data        (config_data),
    .config_take        (config_take),
    .start_valid        (start_valid),
    .start_address      (start_address),
    .start_take         (start_take),
    .bad_packet         (bad_packet),
    .push               (push),
    .push_data          (push_data),
    .free_entries       (free_entries),
    .advance            (advance),
    .ctl_x1             (ctl_x1),
    .ctl_x2             (ctl_x2),
    .ctl_e1             (ctl_e1),
    .ctl_e2             (ctl_e2),
    .ctl_sx             (ctl_sx),
    .out_data           (out_data),
    .cfg_write          (cfg_write),
    .cfg_index          (cfg_index),
    .cfg_data           (cfg_data),
    .read_banks         (read_banks),
    .read_address       (read_address),
    .write_banks        (write_banks),
    .write_address      (write_address),
    .data_load          (data_load),
    .sample_bank        (sample_bank),
    .sample_row         (sample_row),
    .hold_next          (hold_next),
    .coef_issue_read    (coef_issue_read),
    .coef_issue_step    (coef_issue_step),
    .coef_set_pointer   (coef_set_pointer),
    .coef_pointer_value (coef_pointer_value),
    .coef_step_write    (coef_step_write),
    .coef_write         (coef_write),
    .coef_broadcast     (coef_broadcast)
  );

  // VECTOR MEMORY
  vdsp_vmem u_vmem (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .read_banks    (read_banks),
    .read_address  (read_address),
    .write_banks   (write_banks),
    .write_address (write_address),
    .data_load     (data_load),
    .write_data    (write_data),
    .sample_write  (sample_take),
    .sample_bank   (sample_bank),
    .sample_row    (sample_row),
    .sample_data   (sample_data),
    .read_data     (read_data)
  );

  // COEFFICIENT MEMORY
  vdsp_cmem u_cmem (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .hold_next     (hold_next),
    .issue_read    (coef_issue_read),
    .issue_step    (coef_issue_step),
    .set_pointer   (coef_set_pointer),
    .pointer_value (coef_pointer_value),
    .step_write    (coef_step_write),
    .step_value    (config_data[8:0]),
    .coef_write    (coef_write),
    .coef_address  (config_index),
    .coef_word     (config_data),
    .broadcast     (coef_broadcast),
    .coef_data     (coef_data)
  );

  // SLICE ARRAY
  vdsp_array #(
    .SLICES (SLICES)
  ) u_array (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .advance    (advance),
    .ctl_x1     (ctl_x1),
    .ctl_x2     (ctl_x2),
    .ctl_e1     (ctl_e1),
    .ctl_e2     (ctl_e2),
    .ctl_sx     (ctl_sx),
    .read_data  (read_data),
    .coef_data  (coef_data),
    .cfg_write  (cfg_write),
    .cfg_index  (cfg_index),
    .cfg_data   (cfg_data),
    .write_data (write_data),
    .out_data   (out_data)
  );

  // STREAM OUTPUT
  vdsp_stream_out u_stream_out (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .push         (push),
    .push_data    (push_data),
    .free_entries (free_entries),
    .dm_data      (dm_data),
    .dm_valid     (dm_valid),
    .dm_ready     (dm_ready)
  );

endmodule
