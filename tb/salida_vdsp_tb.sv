`timescale 1ns / 1ps

module salida_vdsp_tb;

  // SCRIPT OPERATIONS, AS WRITTEN BY tests/gen_cases.py
  localparam logic [7:0] OP_END        = 8'h00;
  localparam logic [7:0] OP_SEND       = 8'h01;
  localparam logic [7:0] OP_CYCLES     = 8'h02;
  localparam logic [7:0] OP_SENT       = 8'h03;
  localparam logic [7:0] OP_DMREADY    = 8'h04;
  localparam logic [7:0] OP_FEVALID    = 8'h05;
  localparam logic [7:0] OP_FERATE     = 8'h06;
  localparam logic [7:0] OP_SECTION    = 8'h07;
  localparam logic [7:0] OP_CHECK      = 8'h08;
  localparam logic [7:0] OP_RESET      = 8'h09;
  localparam logic [7:0] OP_RELEASE    = 8'h0A;
  localparam logic [7:0] OP_DELAY      = 8'h0B;
  localparam logic [7:0] OP_MARK       = 8'h0C;
  localparam logic [7:0] OP_ACCEPTED   = 8'h0D;
  localparam logic [7:0] OP_RESULTS    = 8'h0E;
  localparam logic [7:0] OP_TIMEOUT    = 8'h0F;
  localparam logic [7:0] OP_FIGURE     = 8'h10;
  localparam logic [7:0] OP_RATE_FIRST = 8'h11;
  localparam logic [7:0] OP_RATE_LAST  = 8'h12;
  localparam logic [7:0] OP_RATE_OPS   = 8'h13;
  localparam logic [7:0] OP_PROBE      = 8'h14;
  localparam logic [7:0] OP_PROBE_NEW  = 8'h15;
  localparam logic [7:0] OP_FEWATCH    = 8'h16;
  localparam logic [7:0] OP_QUIET      = 8'h17;
  localparam logic [7:0] OP_STAMP      = 8'h18;

  localparam int SCRIPT_DEPTH = 32768;
  localparam int EXPECT_DEPTH = 65536;
  localparam int MAX_SECTIONS = 256;
  localparam int MAX_CANDIDATES = 4096;
  localparam int MAX_ALIVE = 64;
  localparam int RECORD_DEPTH = 16384;
  localparam real FE_PERIOD = 27.344;

  // CLOCKS, RESETS AND PORTS
  real core_period = 13.333;
  logic core_clk = 1'b0;
  logic fe_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fe_rst_n = 1'b1;
  logic [31:0] fe_data = 32'h0;
  logic fe_valid = 1'b0;
  logic dm_ready = 1'b1;
  wire fe_ready;
  wire [31:0] dm_data;
  wire dm_valid;
  wire [7:0] scan_out;

  salida_vdsp dut (
    .core_clk   (core_clk),
    .fe_clk     (fe_clk),
    .core_rst_n (core_rst_n),
    .fe_rst_n   (fe_rst_n),
    .fe_data    (fe_data),
    .fe_valid   (fe_valid),
    .fe_ready   (fe_ready),
    .dm_data    (dm_data),
    .dm_valid   (dm_valid),
    .dm_ready   (dm_ready),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  string test = "cmac";
  logic [39:0] script [SCRIPT_DEPTH];
  logic [63:0] expect_words [EXPECT_DEPTH];

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 13.333;
    #(0.37 * core_period);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #3.1;
    forever begin
      fe_clk = 1'b1;
      #(FE_PERIOD / 2.0);
      fe_clk = 1'b0;
      #(FE_PERIOD / 2.0);
    end
  end

  // FAILURE
  real watchdog_us = 50.0;
  int active_section = -1;
  int received = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s at %0.1f ns", test, message, $realtime);
    $error("%s", message);
    $finish;
  endtask

  // RESET STATE
  bit armed = 1'b0;
  bit fe_armed = 1'b0;
  real release_time = 0.0;
  bit rise_pending = 1'b0;
  int core_low_fe_edges = 0;
  int core_release_edges = 2;
  int reset_accepted = 0;

  // FRONT END: SCRIPT WORDS, FRONT-END BUFFER, PORT
  logic [31:0] fe_pending [$];
  logic [31:0] fe_buffer [$];
  logic [31:0] fe_taken;
  bit fe_presenting = 1'b0;
  int fe_rate = 0;
  int fe_rate_count = 0;
  int fe_valid_percent = 100;
  int fe_accepted = 0;
  int mark_count = 0;
  bit fe_watch = 1'b0;
  int fe_buffer_peak = 0;

  always @(posedge fe_clk) begin
    if (fe_presenting && fe_ready === 1'b1) begin
      fe_taken = fe_buffer.pop_front();
      fe_accepted++;
      fe_presenting = 1'b0;
    end

    if (fe_rate == 0) begin
      while (fe_pending.size() > 0) fe_buffer.push_back(fe_pending.pop_front());
    end else begin
      fe_rate_count++;
      if (fe_rate_count >= fe_rate) begin
        fe_rate_count = 0;
        if (fe_pending.size() > 0) fe_buffer.push_back(fe_pending.pop_front());
      end
    end

    if (fe_watch && fe_buffer.size() > fe_buffer_peak) fe_buffer_peak = fe_buffer.size();

    if (!fe_presenting && fe_buffer.size() > 0 && $urandom_range(99) < fe_valid_percent) fe_presenting = 1'b1;
    fe_valid <= fe_presenting;
    fe_data <= fe_presenting ? fe_buffer[0] : $urandom;
  end

  // WATCHDOG
  always @(posedge core_clk) begin
    if ($realtime > watchdog_us * 1000.0)
      fail($sformatf("watchdog after %0.0f us, section %0d at word %0d, %0d words taken on fe_data, %0d waiting",
                     watchdog_us, active_section, received, fe_accepted, fe_pending.size() + fe_buffer.size()));
  end

  // FRONT-END PORT RULES
  bit quiet = 1'b0;
  always @(posedge fe_clk) begin
    if (!core_rst_n) core_low_fe_edges++;
    else core_low_fe_edges = 0;
    if (fe_armed) begin
      if (fe_ready !== 1'b0 && fe_ready !== 1'b1) fail("fe_ready is unknown");
      if (!fe_rst_n && fe_ready !== 1'b0) fail("fe_ready is high while fe_rst_n is asserted");
      if (core_low_fe_edges >= 4 && fe_ready !== 1'b0) fail("fe_ready is high while core_rst_n is asserted");
      if (quiet && fe_ready !== 1'b1) fail("fe_ready is low while the block is idle");
    end
  end

  always @(negedge fe_clk) begin
    if (rise_pending && fe_ready === 1'b1) rise_pending = 1'b0;
    if (rise_pending && $realtime > release_time + 6.5 * FE_PERIOD)
      fail("fe_ready has not risen six fe_clk periods after the resets ended");
  end

  // FRONT-END FIGURES
  bit fe_low = 1'b0;
  real fe_low_since = 0.0;
  real fe_low_longest = 0.0;

  always @(posedge fe_clk) begin
    if (fe_watch) begin
      if (fe_ready !== 1'b1 && !fe_low) begin
        fe_low = 1'b1;
        fe_low_since = $realtime;
      end else if (fe_ready === 1'b1 && fe_low) begin
        fe_low = 1'b0;
        if ($realtime - fe_low_since > fe_low_longest) fe_low_longest = $realtime - fe_low_since;
      end
    end
  end

  // EXPECTED RESULTS
  int sections = 0;
  int section_first [MAX_SECTIONS];
  int section_count [MAX_SECTIONS];
  int section_flags [MAX_SECTIONS];
  int candidate_offset [MAX_CANDIDATES];
  int candidate_length [MAX_CANDIDATES];
  bit alive [MAX_ALIVE];
  int rx_cycle [RECORD_DEPTH];
  logic [31:0] rx_word [RECORD_DEPTH];
  longint core_cycles = 0;

  task automatic index_expect();
    int position = 0;
    int candidates = 0;
    logic [63:0] entry;
    while (1) begin
      if (position >= EXPECT_DEPTH) fail("expect file has no end marker");
      entry = expect_words[position];
      if (entry[63:56] === 8'hED) break;
      if (entry[63:56] !== 8'h5E) fail($sformatf("expect file: no section header at entry %0d", position));
      if (sections >= MAX_SECTIONS || entry[15:0] > MAX_ALIVE) fail("expect file: too many sections or candidates");
      section_flags[sections] = int'(entry[31:16]);
      section_count[sections] = int'(entry[15:0]);
      section_first[sections] = candidates;
      position++;
      for (int c = 0; c < int'(entry[15:0]); c++) begin
        if (candidates >= MAX_CANDIDATES || expect_words[position][63:56] !== 8'hCA)
          fail($sformatf("expect file: no candidate header at entry %0d", position));
        candidate_length[candidates] = int'(expect_words[position][31:0]);
        candidate_offset[candidates] = position + 1;
        position += 1 + candidate_length[candidates];
        candidates++;
      end
      sections++;
    end
  endtask

  function automatic logic [63:0] expected(int candidate, int index);
    return expect_words[candidate_offset[candidate] + index];
  endfunction

  task automatic receive(logic [31:0] word);
    int first;
    int reference;
    bit any;
    logic [63:0] entry;
    if (active_section < 0) fail($sformatf("result word %h outside any section", word));
    if (received < RECORD_DEPTH) begin
      rx_cycle[received] = int'(core_cycles);
      rx_word[received] = word;
    end
    first = section_first[active_section];
    reference = -1;
    any = 1'b0;
    for (int c = 0; c < section_count[active_section]; c++) begin
      if (alive[c]) begin
        if (reference < 0) reference = c;
        if (received >= candidate_length[first + c]) begin
          alive[c] = 1'b0;
        end else begin
          entry = expected(first + c, received);
          if (((word ^ entry[31:0]) & entry[63:32]) != 32'h0) alive[c] = 1'b0;
        end
        any |= alive[c];
      end
    end
    if (!any) begin
      if (received >= candidate_length[first + reference])
        fail($sformatf("section %0d: word %0d (%h) is one too many", active_section, received, word));
      entry = expected(first + reference, received);
      fail($sformatf("section %0d word %0d: got %h, expected %h (mask %h)", active_section, received, word,
                     entry[31:0], entry[63:32]));
    end
    received++;
  endtask

  // RESULT PORT
  int dm_percent = 100;
  bit dm_held = 1'b0;
  logic [31:0] dm_held_word;

  always @(posedge core_clk) begin
    core_cycles++;
    if (armed) begin
      if (dm_valid !== 1'b0 && dm_valid !== 1'b1) fail("dm_valid is unknown");
      if (!core_rst_n && dm_valid !== 1'b0) fail("dm_valid is high while core_rst_n is asserted");
      if (core_rst_n && core_release_edges < 2 && dm_valid !== 1'b0)
        fail("dm_valid is high in the first cycle after core_rst_n is released");
      if (quiet && dm_valid !== 1'b0) fail("dm_valid is high while the block is idle");
      if (core_rst_n && dm_held && (dm_valid !== 1'b1 || dm_data !== dm_held_word))
        fail($sformatf("a result word was withdrawn or changed before it was taken (%h)", dm_held_word));
      dm_held = 1'b0;
      if (core_rst_n && dm_valid === 1'b1) begin
        if (dm_ready) receive(dm_data);
        else begin
          dm_held = 1'b1;
          dm_held_word = dm_data;
        end
      end
    end
    if (core_rst_n && core_release_edges < 2) core_release_edges++;
    dm_ready <= dm_percent >= 100 ? 1'b1 : $urandom_range(99) < dm_percent;
  end

  // SECTIONS
  task automatic begin_section(int section);
    if (active_section >= 0) fail("a section starts before the last one was checked");
    if (section >= sections) fail($sformatf("section %0d is not in the expect file", section));
    for (int c = 0; c < MAX_ALIVE; c++) alive[c] = c < section_count[section];
    received = 0;
    active_section = section;
  endtask

  task automatic check_section(int quiet_cycles);
    int first;
    int idle;
    int matched;
    int flags;
    int limit;
    bit done;
    first = section_first[active_section];
    flags = section_flags[active_section];
    idle = 0;
    done = 1'b0;
    matched = -1;
    while (!done) begin
      @(posedge core_clk);
      idle = dm_valid === 1'b1 ? 0 : idle + 1;
      matched = -1;
      for (int c = section_count[active_section] - 1; c >= 0; c--)
        if (alive[c] && (candidate_length[first + c] == received || flags[0])) matched = c;
      done = matched >= 0 && idle >= quiet_cycles;
    end
    if (flags[1]) begin
      limit = reset_accepted - mark_count - (flags >> 8);
      if (matched > limit)
        fail($sformatf("section %0d: %0d words were written but only %0d were taken before the reset",
                       active_section, matched, limit));
    end
    $display("section %0d: %0d words checked, outcome %0d of %0d, at %0.1f us", active_section, received, matched,
             section_count[active_section], $realtime / 1000.0);
    active_section = -1;
  endtask

  // FIGURES
  string rate_names [3] = '{"cmac_per_kcycle", "acs_per_kcycle", "gfmul_per_kcycle"};
  string stamp_names [4] = '{"idle_from_ns", "idle_to_ns", "busy_from_ns", "busy_to_ns"};
  int figure = 0;
  int rate_first = 0;
  int rate_last = 0;
  int probe_distance = 0;
  int probe_count = 0;
  int probe_index = 0;

  task automatic print_rate(int operations);
    real cycles;
    if (rate_last >= RECORD_DEPTH || rate_last <= rate_first) fail("rate figure outside the recorded words");
    cycles = real'(rx_cycle[rate_last] - rx_cycle[rate_first]);
    $display("FIGURE %s %0.1f", rate_names[figure], real'(operations) * 1000.0 / cycles);
  endtask

  task automatic print_latency(logic [31:0] written);
    int seen;
    seen = -1;
    for (int k = probe_count - 1; k >= 0; k--) if (rx_word[probe_index + k] === written) seen = k;
    if (seen < 0) fail("no probe read saw the written word");
    $display("FIGURE op_latency_cycles %0d", probe_distance + seen + 1);
  endtask

  // SCRIPT
  initial begin
    logic [7:0] operation;
    logic [31:0] argument;
    int step;
    void'($value$plusargs("test=%s", test));
    $readmemh({"tests/cases/", test, ".script.hex"}, script);
    $readmemh({"tests/cases/", test, ".expect.hex"}, expect_words);
    if (script[0][39:32] !== OP_TIMEOUT) fail($sformatf("tests/cases/%s.script.hex is missing or unreadable", test));
    index_expect();
    $display("test %s: %0d sections", test, sections);

    step = 0;
    while (1) begin
      if (step >= SCRIPT_DEPTH) fail("script has no end");
      operation = script[step][39:32];
      argument = script[step][31:0];
      step++;
      if (operation === OP_END) break;
      case (operation)
        OP_SEND: fe_pending.push_back(argument);
        OP_CYCLES: repeat (argument) @(posedge core_clk);
        OP_SENT: while (fe_pending.size() > 0 || fe_buffer.size() > 0) @(posedge fe_clk);
        OP_DMREADY: dm_percent = int'(argument);
        OP_FEVALID: fe_valid_percent = int'(argument);
        OP_FERATE: begin
          fe_rate = int'(argument);
          fe_rate_count = 0;
        end
        OP_SECTION: begin_section(int'(argument));
        OP_CHECK: check_section(argument == 0 ? 200 : int'(argument));
        OP_RESET: begin
          if (argument[0]) core_rst_n = 1'b0;
          if (argument[1]) fe_rst_n = 1'b0;
          reset_accepted = fe_accepted;
          rise_pending = 1'b0;
          fe_pending.delete();
          fe_buffer.delete();
          fe_presenting = 1'b0;
          fe_valid = 1'b0;
          fe_armed = 1'b1;
        end
        OP_RELEASE: begin
          if (argument[0]) begin
            core_rst_n = 1'b1;
            core_release_edges = 0;
            armed = 1'b1;
          end
          if (argument[1]) fe_rst_n = 1'b1;
          if (core_rst_n && fe_rst_n) begin
            release_time = $realtime;
            rise_pending = 1'b1;
          end
        end
        OP_DELAY: #(real'(argument) / 1000.0);
        OP_MARK: mark_count = fe_accepted;
        OP_ACCEPTED: wait (fe_accepted - mark_count >= int'(argument));
        OP_RESULTS: wait (received >= int'(argument));
        OP_TIMEOUT: watchdog_us = real'(argument);
        OP_FIGURE: figure = int'(argument);
        OP_RATE_FIRST: rate_first = int'(argument);
        OP_RATE_LAST: rate_last = int'(argument);
        OP_RATE_OPS: print_rate(int'(argument));
        OP_PROBE: begin
          probe_distance = int'(argument[31:24]);
          probe_count = int'(argument[23:16]);
          probe_index = int'(argument[15:0]);
        end
        OP_PROBE_NEW: print_latency(argument);
        OP_FEWATCH: begin
          if (argument[0]) begin
            fe_buffer_peak = 0;
            fe_low_longest = 0.0;
            fe_low = 1'b0;
          end else begin
            if (fe_low && $realtime - fe_low_since > fe_low_longest) fe_low_longest = $realtime - fe_low_since;
            $display("FIGURE fe_ready_low_cycles %0.0f", fe_low_longest / core_period);
            $display("FIGURE fe_buffer_words %0d", fe_buffer_peak);
          end
          fe_watch = argument[0];
        end
        OP_QUIET: quiet = argument[0];
        OP_STAMP: $display("FIGURE %s %0.1f", stamp_names[argument], $realtime);
        default: fail($sformatf("unknown script operation %h at entry %0d", operation, step - 1));
      endcase
    end

    if (active_section >= 0) fail("the script ends inside a section");
    if (fe_pending.size() > 0 || fe_buffer.size() > 0) fail("the script ends with words still to send");
    $display("test %s: %0d words accepted on fe_data, %0.1f us simulated", test, fe_accepted, $realtime / 1000.0);
    $display("BENCH PASS");
    $finish;
  end

endmodule
