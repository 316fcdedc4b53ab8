// Self-checking top-level testbench of columnar_iso, driven by the cases in tests/cases/.
`timescale 1ns / 1ps

module columnar_iso_tb;

  localparam int STIMULUS_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 4096;
  localparam int RESULT_DEPTH = 32768;
  localparam int ACCESS_DEPTH = 256;
  localparam int RUN_DEPTH = 64;
  localparam int EVENT_DEPTH = 64;
  localparam int FIRST_CHECKED_CYCLE = 4;
  localparam int AXI_TIMEOUT = 24;
  localparam int BIST_BOUND = 2000;
  localparam int BIST_FALL_WINDOW = 4;
  localparam int RESET_FREE_CYCLES = 2;
  localparam int MAX_REPORTS = 12;
  localparam int WATCHDOG_CYCLES = 20000;

  // Ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic res_valid;
  logic [63:0] res_data;
  logic vtx_valid = 1'b0;
  logic [31:0] vtx_data = '0;
  logic obj_valid = 1'b0;
  logic [63:0] obj_data = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic bist_start = 1'b0;
  logic bist_done;
  logic bist_pass;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  columnar_iso dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .vtx_valid     (vtx_valid),
    .vtx_data      (vtx_data),
    .obj_valid     (obj_valid),
    .obj_data      (obj_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_pass     (bist_pass),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Case files
  logic [151:0] stimulus [STIMULUS_DEPTH];
  logic [95:0] expected [EXPECT_DEPTH];
  logic [175:0] accesses [ACCESS_DEPTH];

  string test_name;
  string stuck_name;
  real period_ns = 1.0;
  int unsigned end_cycle;
  int unsigned access_count;

  // Expectations sorted by kind
  int unsigned result_cycle [RESULT_DEPTH];
  logic [63:0] result_word [RESULT_DEPTH];
  int unsigned result_count;
  int unsigned free_start [EXPECT_DEPTH];
  int unsigned free_stop [EXPECT_DEPTH];
  int unsigned free_count;
  int unsigned run_start [RUN_DEPTH];
  int unsigned run_latest [RUN_DEPTH];
  logic run_pass [RUN_DEPTH];
  logic run_timed [RUN_DEPTH];
  logic run_abandoned [RUN_DEPTH];
  int unsigned run_count;
  int unsigned event_start [EVENT_DEPTH];
  int unsigned event_results [EVENT_DEPTH];
  int unsigned event_count;

  // Failure reporting
  int unsigned failures = 0;
  string first_failure = "";

  task automatic fail(string why);
    failures++;
    if (failures == 1)
      first_failure = why;
    if (failures <= MAX_REPORTS)
      $display("MISMATCH %s", why);
    if (failures >= MAX_REPORTS) begin
      $display("BENCH FAIL %0d mismatches, first: %s", failures, first_failure);
      $finish;
    end
  endtask

  // Clocks with rising edges aligned, axi_clk at half rate
  int unsigned cycle = 0;
  logic started = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (started)
        cycle++;
      started = 1'b1;
      clk = 1'b1;
      axi_clk = (cycle % 2 == 0);
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Loading
  initial begin
    string path;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test given");
      $finish;
    end
    if (!$value$plusargs("sram_stuck=%s", stuck_name))
      stuck_name = "";
    if (test_name.substr(0, 8) == "bist_fail" && stuck_name == "") begin
      $display("BENCH FAIL %s needs +sram_stuck to make an SRAM fail", test_name);
      $finish;
    end

    for (int i = 0; i < STIMULUS_DEPTH; i++)
      stimulus[i] = '1;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expected[i] = '1;
    for (int i = 0; i < ACCESS_DEPTH; i++)
      accesses[i] = '1;
    path = {"tests/cases/", test_name, ".stim.hex"};
    $readmemh(path, stimulus);
    path = {"tests/cases/", test_name, ".expect.hex"};
    $readmemh(path, expected);
    path = {"tests/cases/", test_name, ".axi.hex"};
    $readmemh(path, accesses);

    end_cycle = 0;
    for (int i = 0; i < STIMULUS_DEPTH; i++) begin
      if (stimulus[i] === '1)
        break;
      if (stimulus[i][103])
        end_cycle = stimulus[i][151:128];
    end
    if (end_cycle == 0) begin
      $display("BENCH FAIL no stimulus for test %s", test_name);
      $finish;
    end

    access_count = 0;
    while (access_count < ACCESS_DEPTH && accesses[access_count] !== '1)
      access_count++;

    result_count = 0;
    free_count = 0;
    run_count = 0;
    event_count = 0;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      int unsigned at;
      if (expected[i] === '1)
        break;
      at = expected[i][95:72];
      case (expected[i][71:64])
        8'd1: begin
          result_cycle[result_count] = at;
          result_word[result_count] = expected[i][63:0];
          result_count++;
        end
        8'd2: begin
          free_start[free_count] = at;
          free_stop[free_count] = at + expected[i][23:0];
          free_count++;
        end
        8'd3: begin
          run_start[run_count] = at;
          run_latest[run_count] = at + expected[i][23:0];
          run_pass[run_count] = expected[i][24];
          run_timed[run_count] = expected[i][25];
          run_abandoned[run_count] = expected[i][26];
          run_count++;
        end
        8'd4: begin
          event_start[event_count] = at;
          event_results[event_count] = expected[i][31:0];
          event_count++;
        end
        8'd5: begin
          int unsigned span;
          int unsigned first;
          span = expected[i][15:0];
          first = result_count - span;
          for (int n = 1; n < int'(expected[i][31:16]); n++)
            for (int k = 0; k < int'(span); k++) begin
              result_cycle[result_count] = result_cycle[first + k] + n * expected[i][63:32];
              result_word[result_count] = result_word[first + k];
              result_count++;
            end
        end
        default: begin
          $display("BENCH FAIL unknown expectation kind in line %0d", i);
          $finish;
        end
      endcase
    end
    $display("test %s: %0d cycles, %0d results, %0d accesses, %0d BIST runs%s", test_name,
             end_cycle, result_count, access_count, run_count,
             stuck_name == "" ? "" : {", SRAM stuck in ", stuck_name});

    #(real'(end_cycle + WATCHDOG_CYCLES) * period_ns);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  // Stream stimulus
  int unsigned stimulus_index = 0;
  logic [7:0] control = 8'h00;

  task automatic drive_streams();
    logic [151:0] record;
    while (stimulus[stimulus_index] !== '1
           && stimulus[stimulus_index][151:128] + stimulus[stimulus_index][127:104] < cycle)
      stimulus_index++;
    record = stimulus[stimulus_index];
    if (record !== '1 && record[151:128] <= cycle) begin
      control = record[103:96];
      obj_data = record[63:0];
      vtx_data = record[95:64];
      obj_valid = control[3];
      vtx_valid = control[4];
    end else begin
      obj_valid = 1'b0;
      vtx_valid = 1'b0;
    end
    rst_n = control[0];
    if (cycle % 2 == 0)
      axi_rst_n = control[1];
    bist_start = control[2];
  endtask

  // Reset history
  int unsigned rst_fall = 0;
  logic rst_seen_high = 1'b0;

  task automatic track_resets();
    if (rst_n)
      rst_seen_high = 1'b1;
    else if (rst_seen_high) begin
      rst_seen_high = 1'b0;
      rst_fall = cycle;
    end
  endtask

  function automatic logic in_reset_grace();
    return !rst_seen_high && rst_fall != 0 && cycle < rst_fall + RESET_FREE_CYCLES;
  endfunction

  // Result stream
  int unsigned result_index = 0;
  int unsigned free_index = 0;
  int unsigned group = 0;
  logic group_open = 1'b0;
  int unsigned group_last;
  int unsigned latency_worst = 0;
  int unsigned gap_worst = 0;
  int unsigned interval_worst = 0;
  int unsigned previous_first = 0;

  task automatic check_results();
    logic free;
    logic want;
    while (free_index < free_count && free_stop[free_index] <= cycle)
      free_index++;
    free = free_index < free_count && free_start[free_index] <= cycle;
    want = result_index < result_count && result_cycle[result_index] == cycle;

    if (!free) begin
      if (want && res_valid !== 1'b1)
        fail($sformatf("cycle %0d: no result, expected %016h", cycle, result_word[result_index]));
      else if (want && res_data !== result_word[result_index])
        fail($sformatf("cycle %0d: result %016h, expected %016h", cycle, res_data,
                       result_word[result_index]));
      else if (!want && res_valid !== 1'b0)
        fail($sformatf("cycle %0d: unexpected res_valid=%b, res_data %016h", cycle, res_valid,
                       res_data));
    end
    if (want)
      result_index++;

    if (res_valid === 1'b1 && !free)
      measure_result();
  endtask

  task automatic measure_result();
    if (res_data[31:26] == 6'd0 || !group_open) begin
      finish_group();
      while (group < event_count && event_results[group] == 0)
        group++;
      group_open = 1'b1;
      if (previous_first != 0 && cycle - previous_first > interval_worst)
        interval_worst = cycle - previous_first;
      previous_first = cycle;
    end else if (cycle - group_last - 1 > gap_worst)
      gap_worst = cycle - group_last - 1;
    group_last = cycle;
  endtask

  task automatic finish_group();
    if (group_open && group < event_count) begin
      if (group_last - event_start[group] > latency_worst)
        latency_worst = group_last - event_start[group];
      group++;
    end
    group_open = 1'b0;
  endtask

  // BIST pins
  int unsigned run_index = 0;
  logic run_started = 1'b0;
  logic done_before = 1'b0;
  logic pass_expected = 1'b0;
  logic pass_known = 1'b0;
  int unsigned bist_figure = 0;
  logic bist_figure_seen = 1'b0;

  task automatic check_bist();
    logic done;
    done = bist_done;
    if (done !== 1'b0 && done !== 1'b1) begin
      fail($sformatf("cycle %0d: bist_done unknown", cycle));
      return;
    end

    // under rst_n a run is abandoned and bist_done falls
    if (!rst_seen_high) begin
      if (run_started && run_abandoned[run_index]) begin
        run_index++;
        run_started = 1'b0;
      end
      if (done && !in_reset_grace())
        fail($sformatf("cycle %0d: bist_done high while rst_n is low", cycle));
      pass_known = 1'b0;
      done_before = done;
      return;
    end

    if (run_index < run_count && !run_started && cycle >= run_start[run_index])
      run_started = 1'b1;

    // start of a run
    if (done_before && !done
        && !(run_started && cycle <= run_latest[run_index] + BIST_FALL_WINDOW))
      fail($sformatf("cycle %0d: bist_done fell with no run starting", cycle));
    if (done_before && done && run_started && cycle > run_latest[run_index] + BIST_FALL_WINDOW)
      fail($sformatf("cycle %0d: bist_done did not fall when run %0d started", cycle,
                     run_index));

    // end of a run
    if (!done_before && done) begin
      if (!run_started || run_abandoned[run_index])
        fail($sformatf("cycle %0d: bist_done rose with no run going", cycle));
      else if (cycle <= run_start[run_index])
        fail($sformatf("cycle %0d: bist_done rose as run %0d started", cycle, run_index));
      else begin
        if (cycle - run_latest[run_index] >= BIST_BOUND)
          fail($sformatf("cycle %0d: BIST run %0d took %0d cycles from its latest start",
                         cycle, run_index, cycle - run_latest[run_index]));
        if (run_timed[run_index] && !bist_figure_seen) begin
          bist_figure = cycle - run_start[run_index];
          bist_figure_seen = 1'b1;
        end
        $display("BIST run %0d: started in cycle %0d, done in cycle %0d, bist_pass %b",
                 run_index, run_start[run_index], cycle, bist_pass);
        pass_expected = run_pass[run_index];
        pass_known = 1'b1;
        run_index++;
        run_started = 1'b0;
      end
    end else if (run_started && !run_abandoned[run_index] && !done
                 && cycle >= run_latest[run_index] + BIST_BOUND) begin
      fail($sformatf("cycle %0d: BIST run %0d has not finished", cycle, run_index));
      run_index++;
      run_started = 1'b0;
    end

    if (done && pass_known && bist_pass !== pass_expected)
      fail($sformatf("cycle %0d: bist_pass %b, expected %b", cycle, bist_pass, pass_expected));
    done_before = done;
  endtask

  // AXI master, one access at a time, acting in the first clk cycle of each axi_clk cycle
  int unsigned access_index = 0;
  logic access_active = 1'b0;
  logic [175:0] access;
  int unsigned access_begin;
  int unsigned axi_step = 0;
  logic aw_done;
  logic w_done;
  logic b_done;
  logic ar_done;
  logic r_done;
  logic need_aw;
  logic need_w;
  logic need_b;
  logic need_ar;
  logic need_r;
  logic aw_taken;
  logic w_taken;
  logic b_taken;
  logic ar_taken;
  logic r_taken;
  int unsigned ar_step;
  logic write_open = 1'b0;
  logic read_open = 1'b0;
  logic axi_reset_before = 1'b0;
  int unsigned axi_high_steps = 0;

  function automatic string access_text(logic [175:0] a);
    return $sformatf("access %0d (kind %0d at cycle %0d, waddr %03h, raddr %03h)",
                     access_index, a[151:148], a[175:152], a[127:116], a[115:104]);
  endfunction

  task automatic check_axi_reset();
    logic quiet;
    quiet = s_axi_awready === 1'b0 && s_axi_wready === 1'b0 && s_axi_arready === 1'b0
            && s_axi_bvalid === 1'b0 && s_axi_rvalid === 1'b0;
    if (!axi_rst_n) begin
      if (axi_reset_before && cycle >= FIRST_CHECKED_CYCLE && !quiet)
        fail($sformatf("cycle %0d: AXI outputs not all low during axi_rst_n", cycle));
      axi_high_steps = 0;
      access_active = 1'b0;
      write_open = 1'b0;
      read_open = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
    end else begin
      axi_high_steps++;
      if (axi_high_steps == 1 && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0
                                  || s_axi_arready !== 1'b0))
        fail($sformatf("cycle %0d: a ready is high in the first cycle after axi_rst_n", cycle));
      if (axi_high_steps == 2 && (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1
                                  || s_axi_arready !== 1'b1))
        fail($sformatf("cycle %0d: readies not all high in the second cycle after axi_rst_n",
                       cycle));
    end
    axi_reset_before = !axi_rst_n;
  endtask

  task automatic run_axi();
    logic [3:0] kind;
    logic [3:0] flags;
    int unsigned aw_step;
    int unsigned w_step;

    if (!axi_rst_n)
      return;

    // handshakes at the end of the previous axi_clk cycle
    if (access_active) begin
      if (aw_taken) begin
        aw_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (w_taken) begin
        w_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (ar_taken) begin
        ar_done = 1'b1;
        s_axi_arvalid = 1'b0;
        read_open = 1'b1;
      end
      if ((aw_taken || w_taken) && aw_done && w_done && need_w)
        write_open = 1'b1;
      if (b_taken) begin
        b_done = 1'b1;
        write_open = 1'b0;
      end
      if (r_taken) begin
        r_done = 1'b1;
        read_open = 1'b0;
      end
      finish_access();
    end

    // next access
    if (!access_active && access_index < access_count
        && accesses[access_index][175:152] <= cycle) begin
      if (accesses[access_index][175:152] + 1 < cycle)
        fail($sformatf("cycle %0d: %s starts late, the previous one was slow", cycle,
                       access_text(accesses[access_index])));
      access = accesses[access_index];
      access_active = 1'b1;
      access_begin = axi_step;
      aw_done = 1'b0;
      w_done = 1'b0;
      b_done = 1'b0;
      ar_done = 1'b0;
      r_done = 1'b0;
      s_axi_awaddr = access[127:116];
      s_axi_wdata = access[95:64];
      s_axi_wstrb = access[103:100];
      s_axi_araddr = access[115:104];
      kind = access[151:148];
      need_aw = kind == 4'd0 || kind == 4'd2 || kind == 4'd3 || kind == 4'd5;
      need_w = kind == 4'd0 || kind == 4'd2 || kind == 4'd5;
      need_ar = kind == 4'd1 || kind == 4'd2 || kind == 4'd4 || kind == 4'd5;
      need_b = need_w;
      need_r = need_ar && kind != 4'd4;
      ar_step = kind == 4'd5 ? 32'hFFFF_FFFF : axi_step;
    end

    aw_taken = 1'b0;
    w_taken = 1'b0;
    b_taken = 1'b0;
    ar_taken = 1'b0;
    r_taken = 1'b0;
    if (!access_active) begin
      check_stray_responses();
      axi_step++;
      return;
    end

    // this cycle's channels
    kind = access[151:148];
    flags = access[147:144];
    aw_step = access_begin + access[143:136];
    w_step = access_begin + access[135:128];
    if (kind == 4'd5 && b_done && ar_step == 32'hFFFF_FFFF)
      ar_step = axi_step;

    if (need_aw && !aw_done && axi_step >= aw_step) begin
      if (axi_step == aw_step && flags[2] && s_axi_awready !== 1'b1)
        fail($sformatf("cycle %0d: %s: awready low while idle", cycle, access_text(access)));
      s_axi_awvalid = 1'b1;
    end
    if (need_w && !w_done && axi_step >= w_step) begin
      if (axi_step == w_step && flags[2] && s_axi_wready !== 1'b1)
        fail($sformatf("cycle %0d: %s: wready low while idle", cycle, access_text(access)));
      s_axi_wvalid = 1'b1;
    end
    if (need_ar && !ar_done && axi_step >= ar_step) begin
      if (axi_step == ar_step && flags[2] && s_axi_arready !== 1'b1)
        fail($sformatf("cycle %0d: %s: arready low while idle", cycle, access_text(access)));
      s_axi_arvalid = 1'b1;
    end
    s_axi_bready = kind != 4'd3;
    s_axi_rready = kind != 4'd4;

    // a taken half holds its ready low until the response
    if (need_aw && aw_done && !b_done && s_axi_awready !== 1'b0)
      fail($sformatf("cycle %0d: %s: awready high while its write is open", cycle,
                     access_text(access)));
    if (need_w && w_done && !b_done && s_axi_wready !== 1'b0)
      fail($sformatf("cycle %0d: %s: wready high while its write is open", cycle,
                     access_text(access)));

    aw_taken = s_axi_awvalid && s_axi_awready === 1'b1;
    w_taken = s_axi_wvalid && s_axi_wready === 1'b1;
    ar_taken = s_axi_arvalid && s_axi_arready === 1'b1;

    if (s_axi_bvalid === 1'b1) begin
      if (!write_open)
        fail($sformatf("cycle %0d: bvalid with no write open", cycle));
      else if (s_axi_bready) begin
        b_taken = 1'b1;
        if (flags[0] && s_axi_bresp !== access[99:98])
          fail($sformatf("cycle %0d: %s: bresp %0d, expected %0d", cycle, access_text(access),
                         s_axi_bresp, access[99:98]));
      end
    end
    if (s_axi_rvalid === 1'b1) begin
      if (!read_open)
        fail($sformatf("cycle %0d: rvalid with no read open", cycle));
      else if (s_axi_rready) begin
        r_taken = 1'b1;
        if (flags[1] && s_axi_rresp !== access[97:96])
          fail($sformatf("cycle %0d: %s: rresp %0d, expected %0d", cycle, access_text(access),
                         s_axi_rresp, access[97:96]));
        if (flags[1] && (s_axi_rdata & access[31:0]) !== access[63:32])
          fail($sformatf("cycle %0d: %s: rdata %08h, expected %08h under mask %08h", cycle,
                         access_text(access), s_axi_rdata, access[63:32], access[31:0]));
      end
    end
    if (s_axi_bvalid !== 1'b0 && s_axi_bvalid !== 1'b1)
      fail($sformatf("cycle %0d: bvalid unknown", cycle));
    if (s_axi_rvalid !== 1'b0 && s_axi_rvalid !== 1'b1)
      fail($sformatf("cycle %0d: rvalid unknown", cycle));

    if (axi_step > access_begin + access[143:136] + access[135:128] + AXI_TIMEOUT
        + (kind == 4'd5 ? AXI_TIMEOUT : 0))
      fail($sformatf("cycle %0d: %s had no answer in %0d axi_clk cycles", cycle,
                     access_text(access), AXI_TIMEOUT));
    axi_step++;
  endtask

  task automatic finish_access();
    if ((aw_done || !need_aw) && (w_done || !need_w) && (b_done || !need_b)
        && (ar_done || !need_ar) && (r_done || !need_r)) begin
      access_active = 1'b0;
      access_index++;
      s_axi_bready = 1'b0;
      if (access[151:148] != 4'd4)
        s_axi_rready = 1'b0;
    end
  endtask

  task automatic check_stray_responses();
    if (s_axi_bvalid === 1'b1 && !write_open)
      fail($sformatf("cycle %0d: bvalid with no write open", cycle));
    if (s_axi_rvalid === 1'b1 && !read_open)
      fail($sformatf("cycle %0d: rvalid with no read open", cycle));
  endtask

  // Every clk cycle, at the falling edge
  always @(negedge clk) begin
    drive_streams();
    track_resets();
    if (cycle >= FIRST_CHECKED_CYCLE) begin
      check_results();
      check_bist();
    end
    if (cycle % 2 == 0) begin
      check_axi_reset();
      run_axi();
    end
    if (cycle == end_cycle && end_cycle != 0)
      finish_run();
  end

  task automatic finish_run();
    finish_group();
    if (result_index != result_count)
      fail($sformatf("run ended with %0d of %0d results seen", result_index, result_count));
    if (access_index != access_count)
      fail($sformatf("run ended with %0d of %0d accesses done", access_index, access_count));
    if (run_index != run_count)
      fail($sformatf("run ended with %0d of %0d BIST runs done", run_index, run_count));
    if (test_name == "workload") begin
      $display("FIGURE event_interval_cycles %0d", interval_worst);
      $display("FIGURE latency_cycles %0d", latency_worst);
      $display("FIGURE result_gap_cycles %0d", gap_worst);
    end
    if (test_name == "bist") begin
      if (!bist_figure_seen)
        fail("no timed BIST run finished");
      $display("FIGURE bist_cycles %0d", bist_figure);
    end
    if (failures != 0) begin
      $display("BENCH FAIL %0d mismatches, first: %s", failures, first_failure);
    end else
      $display("BENCH PASS");
    $finish;
  endtask

endmodule
