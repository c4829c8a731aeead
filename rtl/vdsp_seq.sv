// Sequencer: fetch, loops, issue, holds, configuration writes and status.
module vdsp_seq (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  // STREAM INPUT
  input  logic              sample_valid,
  input  logic              buffer_half,
  output logic              sample_take,
  input  logic              config_valid,
  input  logic [1:0]        config_kind,
  input  logic [8:0]        config_index,
  input  logic [31:0]       config_data,
  output logic              config_take,
  input  logic              start_valid,
  input  logic [8:0]        start_address,
  output logic              start_take,
  input  logic              bad_packet,
  // RESULT STREAM
  output logic              push,
  output logic [31:0]       push_data,
  input  logic [4:0]        free_entries,
  // DATAPATH
  output logic              advance,
  output vdsp_pkg::op_ctl_t ctl_x1,
  output vdsp_pkg::op_ctl_t ctl_x2,
  output vdsp_pkg::op_ctl_t ctl_e1,
  output vdsp_pkg::op_ctl_t ctl_e2,
  output vdsp_pkg::op_ctl_t ctl_sx,
  input  logic [31:0]       out_data,
  output logic              cfg_write,
  output logic [7:0]        cfg_index,
  output logic [31:0]       cfg_data,
  // VECTOR MEMORY
  output logic [7:0]        read_banks,
  output logic [8:0]        read_address,
  output logic [7:0]        write_banks,
  output logic [8:0]        write_address,
  output logic [7:0]        data_load,
  output logic [2:0]        sample_bank,
  output logic [8:0]        sample_row,
  // COEFFICIENT MEMORY
  output logic              hold_next,
  output logic              coef_issue_read,
  output logic              coef_issue_step,
  output logic              coef_set_pointer,
  output logic [8:0]        coef_pointer_value,
  output logic              coef_step_write,
  output logic              coef_write,
  output logic              coef_broadcast
);

  import vdsp_pkg::*;

  typedef enum logic [1:0] {
    SEQ_HALTED,
    SEQ_RUN,
    SEQ_DRAIN
  } seq_state_t;

  typedef enum logic [2:0] {
    CFG_IDLE,
    CFG_REG,
    CFG_LOOP,
    CFG_CODE,
    CFG_SETTLE,
    CFG_REFETCH
  } cfg_state_t;

  typedef struct packed {
    op_ctl_t    ctl;
    logic [8:0] write_address;
  } stage_t;

  localparam int RA = 0;
  localparam int SX = 6;
  localparam int WB = 7;

  // SHARED STATE
  logic        unit_clk;
  logic        unit_enable;
  seq_state_t  state_q;
  cfg_state_t  cfg_state_q;
  logic        hold_q;
  logic        hold_d;
  logic        running;
  logic [31:0] ir;             // instruction in IS
  logic        is_valid_q;
  logic        f2_valid_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] f2_word;        // instruction in F2, only its LOOP and JUMP fields are decoded
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  fetch_pc_q;     // address in F1
  logic [8:0]  f2_pc_q;
  logic        wait_ready_q;
  logic [7:0]  valid_q;        // RA to WB
  stage_t [7:0] stage_q;
  logic [7:0]  ra_read_banks_q;
  logic [8:0]  ra_read_address_q;
  logic [12:0] credit_q;
  logic [12:0] available_q;
  logic [11:0] sptr_q;
  logic [3:0]  out_pending_q;
  logic        conflict_q;
  logic        bad_packet_q;
  logic        back_empty;
  logic        reg_write;
  logic [8:0]  read_agu_address;
  logic [8:0]  write_agu_address;

  assign advance = !hold_q;
  assign hold_next = hold_d;
  assign running = (state_q == SEQ_RUN);
  assign back_empty = (valid_q == 8'd0);

  // IS DECODE
  logic [3:0] is_class;
  logic       is_vector;
  logic       is_stat;
  logic       is_wait;
  logic       is_halt;
  logic       is_seta;
  logic       is_grant;
  logic       front_stall;
  logic       front_advance;

  assign is_class = ir[31:28];
  assign is_vector = is_valid_q & (is_class >= 4'(CL_MOVE)) & (is_class <= 4'(CL_GFLD));
  assign is_stat = is_valid_q & (is_class == 4'(CL_STAT));
  assign is_wait = is_valid_q & (is_class == 4'(CL_WAIT));
  assign is_halt = is_valid_q & (is_class == 4'(CL_HALT));
  assign is_seta = is_valid_q & (is_class == 4'(CL_SETA));
  assign is_grant = is_valid_q & (is_class == 4'(CL_GRANT));

  // WAIT moves on one cycle after its condition holds, so that F1 is
  // read from the control store only in the cycle before the front end moves.
  logic wait_ready_d;

  assign front_stall = is_wait & !wait_ready_q;
  assign front_advance = advance & !front_stall;
  assign wait_ready_d = is_wait & !front_advance
                      & (wait_ready_q | (back_empty & (available_q >= ir[12:0])));

  // ISSUE
  logic    issue;
  logic    issue_vector;
  logic    issue_out;
  op_ctl_t issue_ctl;

  assign issue_vector = front_advance & is_vector;
  assign issue = issue_vector | (front_advance & is_stat);
  assign issue_out = front_advance & (is_stat | (is_vector & ir[7]));

  always_comb begin
    issue_ctl = '0;
    issue_ctl.valid = issue;
    issue_ctl.cls = op_class_t'(is_class);
    if (is_vector) begin
      issue_ctl.wmask = ir[19:12];
      issue_ctl.xp = ir[11:10];
      issue_ctl.sx = ir[9:8];
      issue_ctl.out = ir[7];
      issue_ctl.outw = ir[6:4];
      issue_ctl.clr = ir[3];
      issue_ctl.sub = ir[2];
      issue_ctl.add = ir[0];
    end
  end

  // NEXT BANK ACCESSES
  // The pins of the next cycle carry the read of the operation that will
  // be in RA and the write of the one that will be in WB. A held cycle
  // makes no pipeline access and leaves every bank to the sample write.
  logic [7:0] ra_next_banks;
  logic [8:0] ra_next_address;
  logic [7:0] wb_next_banks;
  logic [8:0] wb_next_address;
  logic [7:0] banks_busy_next;
  logic       conflict_now;

  always_comb begin
    if (advance) begin
      ra_next_banks = issue_vector ? ir[27:20] : 8'd0;
      ra_next_address = read_agu_address;
      wb_next_banks = valid_q[SX] ? stage_q[SX].ctl.wmask : 8'd0;
      wb_next_address = stage_q[SX].write_address;
    end else begin
      ra_next_banks = valid_q[RA] ? ra_read_banks_q : 8'd0;
      ra_next_address = ra_read_address_q;
      wb_next_banks = valid_q[WB] ? stage_q[WB].ctl.wmask : 8'd0;
      wb_next_address = stage_q[WB].write_address;
    end
  end

  assign banks_busy_next = ra_next_banks | wb_next_banks;

  // A read and a write of one bank in one cycle: the write is performed
  // and the read is dropped, so the read-data register keeps its word.
  assign write_banks = hold_d ? 8'd0 : wb_next_banks;
  assign read_banks = hold_d ? 8'd0 : (ra_next_banks & ~wb_next_banks);
  assign write_address = wb_next_address;
  assign read_address = ra_next_address;
  assign conflict_now = !hold_d & (|(ra_next_banks & wb_next_banks));
  assign data_load = (advance & valid_q[SX]) ? stage_q[SX].ctl.wmask : 8'd0;

  // HOLD DECISION
  logic cfg_decide;
  logic cfg_hold;
  logic sample_ready;
  logic sample_hold;
  logic result_hold;
  logic [4:0] out_claim;

  assign cfg_decide = (cfg_state_q == CFG_IDLE) & config_valid;
  assign cfg_hold = cfg_decide | (cfg_state_q == CFG_LOOP) | (cfg_state_q == CFG_CODE)
                  | (cfg_state_q == CFG_SETTLE);

  assign sample_ready = sample_valid & (credit_q != 13'd0);
  assign sample_hold = sample_ready & buffer_half & banks_busy_next[sptr_q[2:0]];

  // Every operation in flight with out set must find room at the end of
  // SX. One entry is kept for the instruction that may issue next, because
  // it is not decoded yet.
  assign out_claim = {1'b0, out_pending_q} + {4'd0, issue_out};
  assign result_hold = running & (out_claim >= free_entries);

  assign hold_d = cfg_hold | sample_hold | result_hold;
  assign sample_take = sample_ready & (hold_d | !banks_busy_next[sptr_q[2:0]]);
  assign sample_bank = sptr_q[2:0];
  assign sample_row = sptr_q[11:3];

  // FETCH
  logic       f2_jump;
  logic       f2_loop;
  logic [1:0] f2_level;
  logic [9:0] f2_count;
  logic       halt_now;
  logic       fetch_step;
  logic [8:0] next_pc;

  assign f2_jump = f2_valid_q & (f2_word[31:28] == 4'(CL_JUMP));
  assign f2_loop = f2_valid_q & (f2_word[31:28] == 4'(CL_LOOP)) & (f2_word[27:26] != 2'd3);
  assign f2_level = f2_word[27:26];
  assign f2_count = f2_word[25:16];
  assign halt_now = front_advance & is_halt;
  assign fetch_step = front_advance & running;
  assign start_take = (state_q == SEQ_HALTED) & start_valid & advance;

  // LOOPS
  // A LOOP acts while it is in F2, when F1 already holds the first body
  // address, so a one-instruction body is checked against the LOOP word
  // itself. The F2 word comes from the macro half a cycle before the edge,
  // so the outcome of the active loops is prepared from registers for
  // each level that the LOOP may replace, and the word only selects.
  logic [2:0] loop_active_q;
  logic [8:0] loop_start_q [3];
  logic [8:0] loop_end_q [3];
  logic [9:0] loop_total_q [3];     // 0 means 1024
  logic [9:0] loop_pass_q [3];      // passes started
  logic [2:0] loop_newer_q [3];     // [i][j]: loop i started after loop j
  logic [9:0] loop_count_q [3];     // LOOP0 to LOOP2, 0 means 1024
  logic [2:0] end_hit;
  logic [2:0] more;
  logic [2:0] count_more;
  logic [2:0] branch_if [4];        // index 3: no level replaced
  logic [2:0] leave_if [4];
  logic [8:0] next_if [4];
  logic [8:0] fetch_pc_inc;
  logic [9:0] new_total;
  logic       new_more;
  logic       new_match;
  logic       new_branch;
  logic       new_leave;
  logic [1:0] masked;
  logic       end_check;

  assign fetch_pc_inc = fetch_pc_q + 9'd1;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      end_hit[i] = loop_active_q[i] & (loop_end_q[i] == fetch_pc_q);
      more[i] = (loop_pass_q[i] != loop_total_q[i]);
      count_more[i] = (loop_count_q[i] != 10'd1);
    end
    for (int m = 0; m < 4; m++) begin
      next_if[m] = fetch_pc_inc;
      for (int i = 0; i < 3; i++) begin
        logic blocked;
        blocked = 1'b0;
        for (int j = 0; j < 3; j++) begin
          if ((j != i) && (j != m)) begin
            blocked = blocked | (end_hit[j] & more[j] & loop_newer_q[j][i]);
          end
        end
        branch_if[m][i] = (i != m) & end_hit[i] & more[i] & !blocked;
        leave_if[m][i] = (i != m) & end_hit[i] & !more[i] & !blocked;
        if (branch_if[m][i]) begin
          next_if[m] = loop_start_q[i];
        end
      end
    end
  end

  always_comb begin
    case (f2_level)
      2'd0: new_total = loop_count_q[0];
      2'd1: new_total = loop_count_q[1];
      default: new_total = loop_count_q[2];
    endcase
    case (f2_level)
      2'd0: new_more = count_more[0];
      2'd1: new_more = count_more[1];
      default: new_more = count_more[2];
    endcase
    if (f2_count != 10'd0) begin
      new_total = f2_count;
      new_more = (f2_count != 10'd1);
    end
  end

  assign new_match = (f2_word[8:0] == fetch_pc_q);
  assign new_branch = f2_loop & new_match & new_more;
  assign new_leave = f2_loop & new_match & !new_more;
  assign masked = f2_loop ? f2_level : 2'd3;
  assign end_check = fetch_step & !f2_jump;

  always_comb begin
    if (f2_jump) begin
      next_pc = f2_word[8:0];
    end else if (new_branch) begin
      next_pc = fetch_pc_q;
    end else begin
      next_pc = next_if[masked];
    end
  end

  logic fetch_clk;

  vdsp_clock_gate u_fetch_gate (
    .clk       (unit_clk),
    .enable    (fetch_step | start_take),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pc_q <= 9'd0;
      f2_pc_q <= 9'd0;
    end else if (start_take) begin
      fetch_pc_q <= start_address;
    end else begin
      fetch_pc_q <= next_pc;
      f2_pc_q <= fetch_pc_q;
    end
  end

  // Per-level gates keep the late F2 decode out of the pass incrementer.
  logic [2:0] loop_setup;
  logic [2:0] loop_step;
  logic [2:0] loop_leave;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      loop_setup[i] = end_check & f2_loop & (f2_level == 2'(i));
      loop_step[i] = end_check & !new_branch & branch_if[masked][i];
      loop_leave[i] = end_check & !new_branch & leave_if[masked][i];
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_loop
    logic       count_clk;
    logic       bounds_clk;
    logic       active_q;
    logic [9:0] pass_q;
    logic [8:0] start_q;
    logic [8:0] end_q;
    logic [9:0] total_q;

    vdsp_clock_gate u_count_gate (
      .clk       (unit_clk),
      .enable    (loop_setup[i] | loop_step[i] | loop_leave[i] | start_take),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        active_q <= 1'b0;
        pass_q <= 10'd0;
      end else begin
        active_q <= !start_take & (loop_setup[i] ? !new_leave : !loop_leave[i]);
        pass_q <= loop_setup[i] ? {8'd0, new_branch, !new_branch} : pass_q + 10'd1;
      end
    end

    vdsp_clock_gate u_bounds_gate (
      .clk       (unit_clk),
      .enable    (loop_setup[i]),
      .scan_en   (scan_en),
      .gated_clk (bounds_clk)
    );

    always_ff @(posedge bounds_clk or negedge rst_n) begin
      if (!rst_n) begin
        start_q <= 9'd0;
        end_q <= 9'd0;
        total_q <= 10'd0;
      end else begin
        start_q <= fetch_pc_q;
        end_q <= f2_word[8:0];
        total_q <= new_total;
      end
    end

    assign loop_active_q[i] = active_q;
    assign loop_pass_q[i] = pass_q;
    assign loop_start_q[i] = start_q;
    assign loop_end_q[i] = end_q;
    assign loop_total_q[i] = total_q;
  end

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        loop_newer_q[i] <= 3'd0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < 3; j++) begin
          if (i == j) begin
            loop_newer_q[i][j] <= 1'b0;
          end else if (loop_setup[i]) begin
            loop_newer_q[i][j] <= 1'b1;
          end else if (loop_setup[j]) begin
            loop_newer_q[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // CONTROL STORE
  // F1 is read only for a cycle that moves the front end, so one skid
  // register holds F2 through any stall. After a control-store or loop
  // register write the F2 word is read again in the last held cycle.
  logic       is_valid_next;
  logic [3:0] is_class_next;
  logic       front_advance_next;
  logic       running_next;
  logic       code_write;
  logic       refetch;
  logic       flush;
  logic       cstore_read;
  logic [8:0] cstore_address;
  logic       cstore_busy;

  assign is_valid_next = start_take ? 1'b0 : (front_advance ? (f2_valid_q & !halt_now) : is_valid_q);
  assign is_class_next = front_advance ? f2_word[31:28] : is_class;
  assign front_advance_next = !hold_d & !(is_valid_next & (is_class_next == 4'(CL_WAIT)) & !wait_ready_d);
  assign running_next = (running & !halt_now) | start_take;
  assign refetch = (cfg_state_q == CFG_SETTLE);
  assign flush = (cfg_state_q == CFG_REFETCH);
  assign cstore_read = refetch | (running_next & front_advance_next);

  // The late next fetch address enters at the last select.
  logic       fetch_select;
  logic [8:0] other_address;

  assign fetch_select = fetch_step & !code_write & !refetch & !start_take;

  always_comb begin
    if (code_write) begin
      other_address = config_index;
    end else if (refetch) begin
      other_address = f2_pc_q;
    end else if (start_take) begin
      other_address = start_address;
    end else begin
      other_address = fetch_pc_q;
    end
  end

  assign cstore_address = fetch_select ? next_pc : other_address;

  vdsp_sram u_cstore (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (unit_enable),
    .read       (cstore_read),
    .write      (code_write),
    .address    (cstore_address),
    .data_load  (code_write),
    .write_data (config_data),
    .alt_select (1'b0),
    .alt_data   (32'd0),
    .advance    (front_advance),
    .flush      (flush),
    .read_data  (ir),
    .read_word  (f2_word),
    .busy       (cstore_busy)
  );

  // SEQUENCER STATE
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= SEQ_HALTED;
      is_valid_q <= 1'b0;
      f2_valid_q <= 1'b0;
      wait_ready_q <= 1'b0;
      hold_q <= 1'b0;
    end else begin
      hold_q <= hold_d;
      wait_ready_q <= wait_ready_d;
      is_valid_q <= is_valid_next;
      if (start_take) begin
        f2_valid_q <= 1'b0;
      end else if (front_advance) begin
        f2_valid_q <= running & !f2_jump & !halt_now;
      end
      case (state_q)
        SEQ_HALTED: begin
          if (start_take) begin
            state_q <= SEQ_RUN;
          end
        end
        SEQ_RUN: begin
          if (halt_now) begin
            state_q <= SEQ_DRAIN;
          end
        end
        default: begin
          if (back_empty) begin
            state_q <= SEQ_HALTED;
          end
        end
      endcase
    end
  end

  // CONTROL PIPELINE
  logic [7:0] stage_clk;
  stage_t     issue_stage;

  assign issue_stage.ctl = issue_ctl;
  assign issue_stage.write_address = write_agu_address;

  for (genvar s = 0; s < 8; s++) begin : g_stage
    logic incoming;

    if (s == 0) begin : g_first
      assign incoming = issue;
    end else begin : g_next
      assign incoming = valid_q[s - 1];
    end

    vdsp_clock_gate u_stage_gate (
      .clk       (unit_clk),
      .enable    (advance & incoming),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[s])
    );

    stage_t payload_q;

    if (s == 0) begin : g_first_load
      always_ff @(posedge stage_clk[s]) begin
        payload_q <= issue_stage;
        ra_read_banks_q <= is_vector ? ir[27:20] : 8'd0;
        ra_read_address_q <= read_agu_address;
      end
    end else begin : g_next_load
      always_ff @(posedge stage_clk[s]) begin
        payload_q <= stage_q[s - 1];
      end
    end

    assign stage_q[s] = payload_q;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 8'd0;
    end else if (advance) begin
      valid_q <= {valid_q[6:0], issue};
    end
  end

  always_comb begin
    ctl_x1 = stage_q[2].ctl;
    ctl_x2 = stage_q[3].ctl;
    ctl_e1 = stage_q[4].ctl;
    ctl_e2 = stage_q[5].ctl;
    ctl_sx = stage_q[6].ctl;
    ctl_x1.valid = valid_q[2];
    ctl_x2.valid = valid_q[3];
    ctl_e1.valid = valid_q[4];
    ctl_e2.valid = valid_q[5];
    ctl_sx.valid = valid_q[6];
  end

  // ADDRESS GENERATORS
  logic seta_now;
  logic read_agu_write;
  logic write_agu_write;
  logic read_agu_base;
  logic write_agu_base;
  logic read_agu_step;
  logic write_agu_step;

  assign seta_now = front_advance & is_seta;
  assign read_agu_write = reg_write & (config_index[7:0] == REG_RAGU);
  assign write_agu_write = reg_write & (config_index[7:0] == REG_WAGU);
  assign read_agu_base = seta_now & (ir[27:26] == 2'd0);
  assign write_agu_base = seta_now & (ir[27:26] == 2'd1);
  assign read_agu_step = issue_vector & (ir[27:20] != 8'd0);
  assign write_agu_step = issue_vector & (ir[19:12] != 8'd0);

  vdsp_agu u_read_agu (
    .clk          (unit_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .config_write (read_agu_write),
    .config_data  (config_data[23:0]),
    .set_base     (read_agu_base),
    .base         (ir[8:0]),
    .step         (read_agu_step),
    .address      (read_agu_address)
  );

  vdsp_agu u_write_agu (
    .clk          (unit_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .config_write (write_agu_write),
    .config_data  (config_data[23:0]),
    .set_base     (write_agu_base),
    .base         (ir[8:0]),
    .step         (write_agu_step),
    .address      (write_agu_address)
  );

  // COEFFICIENT POINTER
  logic is_coef_class;

  assign is_coef_class = (is_class == 4'(CL_MAC)) | (is_class == 4'(CL_CMAC));
  assign coef_issue_read = issue_vector & is_coef_class;
  assign coef_issue_step = issue_vector & ir[1];
  assign coef_set_pointer = seta_now & (ir[27:26] == 2'd2);
  assign coef_pointer_value = ir[8:0];
  assign coef_broadcast = valid_q[2] & ((stage_q[2].ctl.cls == CL_MAC) | (stage_q[2].ctl.cls == CL_CMAC));

  // SAMPLE CREDIT AND POINTER
  logic        grant_now;
  logic        wait_take;
  logic        sptr_write;
  logic [13:0] room;
  logic [12:0] grant_count;
  logic        sample_clk;

  assign grant_now = front_advance & is_grant;
  assign wait_take = front_advance & is_wait;
  assign sptr_write = reg_write & (config_index[7:0] == REG_SPTR);

  // GRANT never lifts credit plus available samples above 8191, so the
  // 13-bit count holds every sample written and needs no saturation.
  assign room = 14'h1fff - ({1'b0, credit_q} + {1'b0, available_q});
  assign grant_count = ({1'b0, ir[12:0]} < room) ? ir[12:0] : room[12:0];

  vdsp_clock_gate u_sample_gate (
    .clk       (unit_clk),
    .enable    (sample_take | grant_now | wait_take | sptr_write),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= 13'd0;
      available_q <= 13'd0;
      sptr_q <= 12'd0;
    end else begin
      credit_q <= credit_q - {12'd0, sample_take} + (grant_now ? grant_count : 13'd0);
      available_q <= available_q + {12'd0, sample_take} - (wait_take ? ir[12:0] : 13'd0);
      if (sptr_write) begin
        sptr_q <= config_data[11:0];
      end else if (sample_take) begin
        sptr_q <= sptr_q + 12'd1;
      end
    end
  end

  // CONFIGURATION WORDS
  // Memory words go to the macro pins in the cycle that decides the hold,
  // so the macro writes them in the held cycle. Register words are written
  // in the held cycle itself.
  logic regs_word;
  logic loop_index;
  logic loop_register_clk;

  assign regs_word = config_valid & (config_kind == 2'd2);
  assign loop_index = (config_index[7:0] >= REG_LOOP0) & (config_index[7:0] <= REG_LOOP2);
  assign code_write = cfg_decide & (config_kind == 2'd0);
  assign coef_write = cfg_decide & (config_kind == 2'd1);
  assign reg_write = ((cfg_state_q == CFG_REG) | (cfg_state_q == CFG_LOOP)) & regs_word;
  assign config_take = code_write | coef_write | reg_write | (cfg_decide & (config_kind == 2'd3));
  assign cfg_write = reg_write;
  assign cfg_index = config_index[7:0];
  assign cfg_data = config_data;
  assign coef_step_write = reg_write & (config_index[7:0] == REG_CSTEP);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_state_q <= CFG_IDLE;
    end else begin
      case (cfg_state_q)
        CFG_IDLE: begin
          if (cfg_decide & (config_kind == 2'd0)) begin
            cfg_state_q <= CFG_CODE;
          end else if (cfg_decide & (config_kind == 2'd2) & loop_index) begin
            cfg_state_q <= CFG_LOOP;
          end else if (cfg_decide & (config_kind == 2'd2)) begin
            cfg_state_q <= CFG_REG;
          end
        end
        CFG_LOOP: cfg_state_q <= CFG_SETTLE;
        CFG_CODE: cfg_state_q <= CFG_SETTLE;
        CFG_SETTLE: cfg_state_q <= CFG_REFETCH;
        default: cfg_state_q <= CFG_IDLE;
      endcase
    end
  end

  vdsp_clock_gate u_loop_register_gate (
    .clk       (unit_clk),
    .enable    (reg_write & loop_index),
    .scan_en   (scan_en),
    .gated_clk (loop_register_clk)
  );

  always_ff @(posedge loop_register_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        loop_count_q[i] <= 10'd0;
      end
    end else begin
      if (config_index[7:0] == REG_LOOP0) begin
        loop_count_q[0] <= config_data[9:0];
      end
      if (config_index[7:0] == REG_LOOP1) begin
        loop_count_q[1] <= config_data[9:0];
      end
      if (config_index[7:0] == REG_LOOP2) begin
        loop_count_q[2] <= config_data[9:0];
      end
    end
  end

  // STATUS AND RESULTS
  logic        sx_stat;
  logic        status_clear;
  logic [31:0] status_word;

  assign sx_stat = valid_q[SX] & (stage_q[SX].ctl.cls == CL_STAT);
  assign push = advance & valid_q[SX] & (stage_q[SX].ctl.out | sx_stat);
  assign status_clear = advance & sx_stat;
  assign status_word = {3'd0, available_q, 14'd0, bad_packet_q, conflict_q};
  assign push_data = sx_stat ? status_word : out_data;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_pending_q <= 4'd0;
      conflict_q <= 1'b0;
      bad_packet_q <= 1'b0;
    end else begin
      out_pending_q <= out_pending_q + {3'd0, issue_out} - {3'd0, push};
      conflict_q <= conflict_now | (conflict_q & !status_clear);
      bad_packet_q <= bad_packet | (bad_packet_q & !status_clear);
    end
  end

  // COARSE GATE
  assign unit_enable = (state_q != SEQ_HALTED) | start_valid | config_valid | (cfg_state_q != CFG_IDLE)
                     | hold_q | sample_ready | bad_packet | cstore_busy;

  vdsp_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

endmodule
