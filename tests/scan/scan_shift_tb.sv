// Scan shift through all 16 chains of the placed netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 4096;
  localparam int COMPARED_BITS = 256;
  localparam int SLACK_BITS = 64;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic res_valid;
  logic [63:0] res_data;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic bist_done;
  logic bist_pass;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Functional inputs are held at 0 and the resets asserted; only the chains move.
  columnar_iso dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (1'b0),
    .axi_rst_n     (1'b0),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .vtx_valid     (1'b0),
    .vtx_data      (32'd0),
    .obj_valid     (1'b0),
    .obj_data      (64'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .bist_start    (1'b0),
    .bist_done     (bist_done),
    .bist_pass     (bist_pass),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks at the shift rate, rising edges aligned
  always begin
    #(PERIOD / 2);
    clk = ~clk;
    axi_clk = ~axi_clk;
  end

  // Expected chains from the stitcher's list
  int length [CHAINS];
  int lockups [CHAINS];
  int longest;
  int cycles;

  task automatic read_chains(input string path);
    int file;
    int chain;
    int position;
    string line;
    string flop;
    string clock;
    int domain;
    int previous_domain [CHAINS];
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open chain list %s", path);
    end
    void'($fgets(line, file));
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%d %d %s %s", chain, position, flop, clock) != 4)
        continue;
      if (chain < 0 || chain >= CHAINS || position != length[chain]) begin
        $fatal(1, "chain list out of order at chain %0d position %0d", chain, position);
      end
      domain = clock == "clk" ? 1 : 2;
      if (previous_domain[chain] != 0 && previous_domain[chain] != domain)
        lockups[chain]++;
      previous_domain[chain] = domain;
      length[chain]++;
    end
    $fclose(file);
  endtask

  // Shift data, a PRBS-31 with its own seed per chain
  logic input_bits [CHAINS][MAX_CYCLES];
  logic output_bits [CHAINS][MAX_CYCLES];

  function automatic logic [30:0] prbs_step(input logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // The lag and polarity at which the output repeats the input over the compared window
  task automatic measure(input int chain, output int lag, output int inverted);
    lag = -1;
    inverted = 0;
    for (int candidate = 0; candidate + COMPARED_BITS <= cycles && lag < 0; candidate++) begin
      for (int polarity = 0; polarity < 2 && lag < 0; polarity++) begin
        bit match = 1'b1;
        for (int cycle = cycles - COMPARED_BITS; cycle < cycles && match; cycle++) begin
          if (output_bits[chain][cycle] !== (input_bits[chain][cycle - candidate] ^ polarity[0]))
            match = 1'b0;
        end
        if (match) begin
          lag = candidate;
          inverted = polarity;
        end
      end
    end
  endtask

  function automatic string polarity_name(input int inverted);
    if (inverted)
      return "inverted";
    return "true";
  endfunction

  initial begin
    string path;
    logic [30:0] state [CHAINS];
    int passed;
    int failed;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    read_chains(path);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + SLACK_BITS + COMPARED_BITS;
    if (longest == 0 || cycles > MAX_CYCLES) begin
      $fatal(1, "longest chain of %0d flops does not fit %0d shift cycles", longest, MAX_CYCLES);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 31'h1234567 + 31'(chain) * 31'h0F0F0F1;
    end

    // shift
    // The bit put on scan_in after edge c is taken by the first flop at edge c + 1, so a
    // chain of n flops gives it back on scan_out after edge c + n.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        output_bits[chain][cycle] = scan_out[chain];
        input_bits[chain][cycle] = state[chain][30];
        scan_in[chain] = state[chain][30];
        state[chain] = prbs_step(state[chain]);
      end
    end

    // Each SDFH passes its bit on through QN, so a chain of n flops inverts n times. A
    // lockup latch, open while clk is low, adds no cycle.
    passed = 0;
    failed = 0;
    $display("chain  flops  lockups  expected      measured      result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int lag;
      int inverted;
      int expected_inverted;
      bit pass;
      string measured;
      expected_inverted = length[chain] % 2;
      measure(chain, lag, inverted);
      pass = length[chain] > 0 && lag == length[chain] && inverted == expected_inverted;
      measured = "none";
      if (lag >= 0)
        measured = $sformatf("%0d %s", lag, polarity_name(inverted));
      $display("%5d  %5d  %7d  %-13s %-13s %s", chain, length[chain], lockups[chain],
               $sformatf("%0d %s", length[chain], polarity_name(expected_inverted)),
               measured, pass ? "pass" : "FAIL");
      if (pass)
        passed++;
      else
        failed++;
    end
    $display("chains: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
