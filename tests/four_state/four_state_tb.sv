// Four-state check of the control outputs from reset through one event and one BIST run
`timescale 1ns / 1ps

module four_state_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RESET_FREE_CYCLES = 70;
  localparam int EVENT_CYCLES = 420;
  localparam int BIST_BOUND = 2000;
  localparam int AXI_TIMEOUT = 32;
  localparam int MAX_REPORTS = 10;

  // Latency of the output reset after the first cycle with the reset low
  localparam int CLK_RESET_LATENCY = 2;
  localparam int AXI_RESET_LATENCY = 1;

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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Both clocks from one block, so that their rising edges fall in the same time step
  always begin
    #0.5;
    clk = 1'b1;
    axi_clk = ~axi_clk;
    #0.5;
    clk = 1'b0;
  end

  int clk_edges = 0;
  int axi_edges = 0;

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
  end

  always @(posedge axi_clk) begin
    axi_edges <= axi_edges + 1;
  end

  // Output monitor
  // Outputs are sampled mid-cycle. After k rising edges the port shows cycle k of the
  // interface's count, which starts at 0 with both resets low.
  localparam int SIGNALS = 11;
  string signal_name [SIGNALS] = '{"res_valid", "bist_done", "bist_pass", "s_axi_awready",
    "s_axi_wready", "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid", "s_axi_bresp",
    "s_axi_rresp", "scan_out"};
  int unknown_count [SIGNALS];
  int unknown_first [SIGNALS];
  int reset_value_count [SIGNALS];
  int reports = 0;
  bit checking = 1'b1;
  bit in_clk_reset;
  bit in_axi_reset;

  function automatic bit is_unknown(input int signal);
    case (signal)
      0: return ^res_valid === 1'bx;
      1: return ^bist_done === 1'bx;
      2: return ^bist_pass === 1'bx;
      3: return ^s_axi_awready === 1'bx;
      4: return ^s_axi_wready === 1'bx;
      5: return ^s_axi_arready === 1'bx;
      6: return ^s_axi_bvalid === 1'bx;
      7: return ^s_axi_rvalid === 1'bx;
      8: return ^s_axi_bresp === 1'bx;
      9: return ^s_axi_rresp === 1'bx;
      default: return ^scan_out === 1'bx;
    endcase
  endfunction

  // An output held in reset reads 0
  function automatic bit is_zero(input int signal);
    case (signal)
      0: return res_valid === 1'b0;
      1: return bist_done === 1'b0;
      2: return bist_pass === 1'b0;
      3: return s_axi_awready === 1'b0;
      4: return s_axi_wready === 1'b0;
      5: return s_axi_arready === 1'b0;
      6: return s_axi_bvalid === 1'b0;
      7: return s_axi_rvalid === 1'b0;
      8: return s_axi_bresp === 2'b00;
      9: return s_axi_rresp === 2'b00;
      default: return scan_out === 16'h0000;
    endcase
  endfunction

  function automatic string clock_name(input bit axi_side);
    if (axi_side)
      return "axi_clk";
    return "clk";
  endfunction

  function automatic bit on_axi_clock(input int signal);
    return signal >= 3 && signal <= 9;
  endfunction

  // The flops must start unknown, or the check proves nothing.
  bit unknown_at_start;

  initial begin
    #0.25;
    unknown_at_start = is_unknown(0) && is_unknown(3) && is_unknown(6);
  end

  always @(negedge clk) begin
    if (checking) begin
      for (int signal = 0; signal < SIGNALS; signal++) begin
        bit axi_side;
        int edges;
        bit held;
        axi_side = on_axi_clock(signal);
        edges = axi_side ? axi_edges : clk_edges;
        held = axi_side ? in_axi_reset : in_clk_reset;
        if (edges >= (axi_side ? AXI_RESET_LATENCY : CLK_RESET_LATENCY)) begin
          if (is_unknown(signal)) begin
            if (unknown_count[signal] == 0)
              unknown_first[signal] = edges;
            unknown_count[signal]++;
            if (reports < MAX_REPORTS) begin
              $display("%s unknown in %s cycle %0d", signal_name[signal], clock_name(axi_side), edges);
              reports++;
            end
          end
          else if (held && !is_zero(signal)) begin
            reset_value_count[signal]++;
            if (reports < MAX_REPORTS) begin
              $display("%s not 0 in reset in %s cycle %0d", signal_name[signal], clock_name(axi_side), edges);
              reports++;
            end
          end
        end
      end
    end
  end

  // Result counter
  int results = 0;
  int result_unknown = 0;

  always @(negedge clk) begin
    if (res_valid === 1'b1) begin
      results++;
      if (^res_data === 1'bx)
        result_unknown++;
    end
  end

  // Stimulus helpers
  function automatic logic [63:0] object_word(input bit first, input int kind, input bit charged,
                                              input int vertex, input int eta, input int phi,
                                              input int pt);
    logic [63:0] word;
    word = '0;
    word[15:0] = 16'(pt);
    word[20:16] = 5'(phi);
    word[25:21] = 5'(eta);
    word[31:26] = 6'(vertex);
    word[32] = charged;
    word[34:33] = 2'(kind);
    word[63] = first;
    return word;
  endfunction

  task automatic send_object(input logic [63:0] word);
    @(negedge clk);
    obj_valid = 1'b1;
    obj_data = word;
    @(negedge clk);
    obj_valid = 1'b0;
    obj_data = '0;
  endtask

  task automatic send_vertex(input int index, input int weight);
    @(negedge clk);
    vtx_valid = 1'b1;
    vtx_data = '0;
    vtx_data[8:0] = 9'(weight);
    vtx_data[21:16] = 6'(index);
    @(negedge clk);
    vtx_valid = 1'b0;
    vtx_data = '0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           output logic [1:0] response, output bit timed_out);
    int wait_cycles;
    @(negedge axi_clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    timed_out = 1'b0;
    wait_cycles = 0;
    while (!timed_out) begin
      @(posedge axi_clk);
      if (s_axi_awready === 1'b1)
        s_axi_awvalid <= 1'b0;
      if (s_axi_wready === 1'b1)
        s_axi_wvalid <= 1'b0;
      response = s_axi_bresp;
      if (s_axi_bvalid === 1'b1)
        break;
      wait_cycles++;
      timed_out = wait_cycles > AXI_TIMEOUT;
    end
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response, output bit timed_out);
    int wait_cycles;
    @(negedge axi_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    timed_out = 1'b0;
    wait_cycles = 0;
    while (!timed_out) begin
      @(posedge axi_clk);
      if (s_axi_arready === 1'b1)
        s_axi_arvalid <= 1'b0;
      data = s_axi_rdata;
      response = s_axi_rresp;
      if (s_axi_rvalid === 1'b1)
        break;
      wait_cycles++;
      timed_out = wait_cycles > AXI_TIMEOUT;
    end
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // Sequence
  int passed = 0;
  int failed = 0;

  task automatic judge(input bit pass, input string what);
    $display("%s  %s", pass ? "pass" : "FAIL", what);
    if (pass)
      passed++;
    else
      failed++;
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] response;
    bit timed_out;
    int bist_cycles;

    // reset
    in_clk_reset = 1'b1;
    in_axi_reset = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    @(posedge clk);
    @(negedge clk);
    in_clk_reset = 1'b0;
    in_axi_reset = 1'b0;
    judge(unknown_at_start, "res_valid, s_axi_awready and s_axi_bvalid unknown before reset acts");
    repeat (RESET_FREE_CYCLES) @(negedge clk);

    // one short event: two vertices, a track and a neutral, two candidates
    send_vertex(0, 128);
    send_vertex(1, 256);
    send_object(object_word(1'b1, 0, 1'b0, 0, 10, 10, 100));
    send_object(object_word(1'b0, 1, 1'b0, 0, 11, 10, 50));
    send_object(object_word(1'b0, 0, 1'b0, 1, 12, 11, 70));
    send_object(object_word(1'b0, 2, 1'b1, 0, 10, 10, 100));
    send_object(object_word(1'b0, 2, 1'b0, 0, 20, 5, 30));
    axi_read(12'h000, data, response, timed_out);
    judge(!timed_out && data === 32'hC150_0001 && response === 2'b00, "ID read during the event");
    repeat (EVENT_CYCLES) @(negedge clk);
    judge(results == 2 && result_unknown == 0, $sformatf("event gave %0d results, %0d unknown", results, result_unknown));

    // BIST by register write
    axi_write(12'h200, 32'd1, response, timed_out);
    judge(!timed_out && response === 2'b00, "BIST start write answered OKAY");
    bist_cycles = 0;
    while (bist_done !== 1'b1 && bist_cycles < BIST_BOUND) begin
      @(negedge clk);
      bist_cycles++;
    end
    judge(bist_done === 1'b1 && bist_pass === 1'b1, $sformatf("BIST done and passed after %0d cycles", bist_cycles));
    axi_read(12'h204, data, response, timed_out);
    judge(!timed_out && data === 32'h0000_0006 && response === 2'b00, "BIST_STATUS reads done and pass");
    repeat (16) @(negedge clk);
    checking = 1'b0;

    for (int signal = 0; signal < SIGNALS; signal++) begin
      if (unknown_count[signal] != 0)
        judge(1'b0, $sformatf("%s unknown in %0d samples, first in cycle %0d", signal_name[signal],
                              unknown_count[signal], unknown_first[signal]));
      else if (reset_value_count[signal] != 0)
        judge(1'b0, $sformatf("%s not 0 in reset in %0d samples", signal_name[signal], reset_value_count[signal]));
      else
        judge(1'b1, $sformatf("%s known after reset", signal_name[signal]));
    end
    $display("checks: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
