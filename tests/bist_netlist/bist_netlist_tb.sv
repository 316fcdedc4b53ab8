// BIST runs on the routed netlist, started from the pin and from BIST_CONTROL
`timescale 1ns / 1ps

module bist_netlist_tb;

  localparam int RESET_CYCLES = 8;
  localparam int START_DELAY = 4;
  localparam int BIST_BOUND = 2000;
  localparam int AXI_TIMEOUT = 32;
  localparam int SRAMS = 17;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic res_valid;
  logic [63:0] res_data;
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
    .vtx_valid     (1'b0),
    .vtx_data      (32'd0),
    .obj_valid     (1'b0),
    .obj_data      (64'd0),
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

  // SRAM names by BIST_FAIL bit
  function automatic string sram_name(input int number);
    if (number == SRAMS - 1)
      return "u_cand_collar.u_sram.u_macro";
    return $sformatf("grid_bank[%0d].u_collar.u_sram.u_macro", number);
  endfunction

  function automatic string failing_srams(input logic [31:0] fail);
    string names;
    names = "";
    for (int number = 0; number < SRAMS; number++) begin
      if (fail[number] === 1'b1)
        names = {names, " ", sram_name(number)};
    end
    if (names == "")
      return " none";
    return names;
  endfunction

  // Stuck read bits that the SRAM model took from its instance path, by BIST_FAIL bit.
  // The netlist names each SRAM with an escaped identifier, so every path is spelled out.
  function automatic logic [63:0] stuck_bits(input int number);
    case (number)
      0: return dut.\grid_bank[0].u_collar.u_sram.u_macro .stuck;
      1: return dut.\grid_bank[1].u_collar.u_sram.u_macro .stuck;
      2: return dut.\grid_bank[2].u_collar.u_sram.u_macro .stuck;
      3: return dut.\grid_bank[3].u_collar.u_sram.u_macro .stuck;
      4: return dut.\grid_bank[4].u_collar.u_sram.u_macro .stuck;
      5: return dut.\grid_bank[5].u_collar.u_sram.u_macro .stuck;
      6: return dut.\grid_bank[6].u_collar.u_sram.u_macro .stuck;
      7: return dut.\grid_bank[7].u_collar.u_sram.u_macro .stuck;
      8: return dut.\grid_bank[8].u_collar.u_sram.u_macro .stuck;
      9: return dut.\grid_bank[9].u_collar.u_sram.u_macro .stuck;
      10: return dut.\grid_bank[10].u_collar.u_sram.u_macro .stuck;
      11: return dut.\grid_bank[11].u_collar.u_sram.u_macro .stuck;
      12: return dut.\grid_bank[12].u_collar.u_sram.u_macro .stuck;
      13: return dut.\grid_bank[13].u_collar.u_sram.u_macro .stuck;
      14: return dut.\grid_bank[14].u_collar.u_sram.u_macro .stuck;
      15: return dut.\grid_bank[15].u_collar.u_sram.u_macro .stuck;
      default: return dut.\u_cand_collar.u_sram.u_macro .stuck;
    endcase
  endfunction

  task automatic report_stuck_bits();
    for (int number = 0; number < SRAMS; number++) begin
      logic [63:0] stuck;
      stuck = stuck_bits(number);
      for (int position = 0; position < 64; position++) begin
        if (stuck[position])
          $display("stuck read bit %0d in %s", position, sram_name(number));
      end
    end
  endtask

  // AXI4-Lite master, one access at a time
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

  // Verdicts, each under a fixed name that the bad-input run looks for
  int passed = 0;
  int failed = 0;

  task automatic judge(input bit pass, input string name, input string detail);
    $display("%s  %-22s %s", pass ? "pass" : "FAIL", name, detail);
    if (pass)
      passed++;
    else
      failed++;
  endtask

  // Waits at most BIST_BOUND cycles for bist_done, counted at the falling edge of clk
  task automatic wait_done(output int cycles);
    cycles = 0;
    while (cycles < BIST_BOUND) begin
      @(negedge clk);
      cycles++;
      if (bist_done === 1'b1)
        break;
    end
  endtask

  // Status and result registers after a run, the pins still holding its outcome
  task automatic check_registers(input string run);
    logic [31:0] data;
    logic [1:0] response;
    bit timed_out;

    axi_read(12'h204, data, response, timed_out);
    judge(!timed_out && response === 2'b00 && data[1:0] === 2'b10, {run, "_status_done"},
          $sformatf("BIST_STATUS 0x%08h, response %0d, expected done 1 and running 0", data,
                    response));
    judge(!timed_out && data[2] === 1'b1, {run, "_status_pass"},
          $sformatf("BIST_STATUS pass bit %b", data[2]));

    axi_read(12'h208, data, response, timed_out);
    judge(!timed_out && response === 2'b00, {run, "_fail_read"},
          $sformatf("BIST_FAIL read, response %0d", response));
    judge(data === 32'd0, {run, "_fail_register"},
          $sformatf("BIST_FAIL 0x%08h, failing:%s", data, failing_srams(data)));
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] response;
    bit timed_out;
    int cycles;
    int runs;
    string pattern;

    if (!$value$plusargs("runs=%d", runs))
      runs = 2;
    // The SRAM models pick their stuck bits at time 0, so the report waits a little.
    if ($value$plusargs("sram_stuck=%s", pattern)) begin
      #0.1;
      report_stuck_bits();
    end

    // reset of both domains
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (START_DELAY) @(negedge clk);
    judge(bist_done === 1'b0 && bist_pass === 1'b0, "pin_idle",
          $sformatf("bist_done %b, bist_pass %b after reset", bist_done, bist_pass));

    // Run 1 from the pin. The count starts in the cycle with bist_start on the port and
    // ends in the first cycle with bist_done high.
    bist_start = 1'b1;
    wait_done(cycles);
    $display("bist_cycles: %0d", cycles);
    judge(bist_done === 1'b1 && cycles < BIST_BOUND, "pin_done",
          $sformatf("bist_done %b after %0d cycles, bound %0d", bist_done, cycles, BIST_BOUND));
    judge(bist_pass === 1'b1, "pin_pass", $sformatf("bist_pass %b", bist_pass));
    check_registers("pin");
    bist_start = 1'b0;

    // Run 2 from BIST_CONTROL
    if (runs > 1) begin
      repeat (START_DELAY) @(negedge clk);
      axi_write(12'h200, 32'd1, response, timed_out);
      judge(!timed_out && response === 2'b00, "axi_start",
            $sformatf("BIST_CONTROL write, response %0d", response));
      axi_read(12'h204, data, response, timed_out);
      judge(!timed_out && data[2:0] === 3'b001 && bist_done === 1'b0, "axi_running",
            $sformatf("BIST_STATUS 0x%08h, bist_done %b", data, bist_done));
      wait_done(cycles);
      $display("axi run: bist_done high %0d cycles after the BIST_STATUS read", cycles);
      judge(bist_done === 1'b1 && cycles < BIST_BOUND, "axi_done",
            $sformatf("bist_done %b, bound %0d", bist_done, BIST_BOUND));
      judge(bist_pass === 1'b1, "axi_pass", $sformatf("bist_pass %b", bist_pass));
      check_registers("axi");
    end

    $display("checks: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
