// Error, event and BIST registers in the clk domain, reached from the AXI slave.
// A request is raised on an axi_clk edge, so the first clk edge that sees it lies between
// two axi_clk edges. The access is made on that edge and the one-cycle acknowledge is then
// sampled by the next axi_clk edge, with the read data held until the next access.

module iso_core_registers
  import columnar_iso_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // request from the AXI slave
  input  logic              request_valid,
  input  logic              request_write,
  input  logic [7:0]        request_address,
  input  logic [5:0]        request_data,
  input  logic [1:0]        request_strobe,
  output logic              acknowledge,
  output logic              acknowledge_error,
  output logic [31:0]       acknowledge_data,

  // events
  input  logic [ERRORS-1:0] error_pulse,
  input  logic              event_accepted,

  // BIST
  input  logic              engine_claim,
  input  logic              bist_running,
  input  logic              bist_done,
  input  logic              bist_pass,
  input  logic [BANKS:0]    bist_fail,
  output logic              register_start
);

  // word addresses below 0x300, bits 9:2
  localparam logic [7:0] WORD_ERROR_STATUS = 8'h40;
  localparam logic [7:0] WORD_EVENT_COUNT = 8'h41;
  localparam logic [7:0] WORD_ERROR_COUNT_FIRST = 8'h42;
  localparam logic [7:0] WORD_BIST_CONTROL = 8'h80;
  localparam logic [7:0] WORD_BIST_STATUS = 8'h81;
  localparam logic [7:0] WORD_BIST_FAIL = 8'h82;

  // request decode
  logic              take;
  logic              write_take;
  logic              select_error_status;
  logic              select_event_count;
  logic [ERRORS-1:0] select_error_count;
  logic              select_bist_control;
  logic              select_bist_status;
  logic              select_bist_fail;
  logic              mapped;

  assign take = request_valid & ~acknowledge;
  assign write_take = take & request_write;

  assign select_error_status = request_address == WORD_ERROR_STATUS;
  assign select_event_count = request_address == WORD_EVENT_COUNT;
  assign select_bist_control = request_address == WORD_BIST_CONTROL;
  assign select_bist_status = request_address == WORD_BIST_STATUS;
  assign select_bist_fail = request_address == WORD_BIST_FAIL;

  always_comb begin
    for (int b = 0; b < ERRORS; b++) begin
      select_error_count[b] = request_address == WORD_ERROR_COUNT_FIRST + 8'(b);
    end
  end

  assign mapped = select_error_status | select_event_count | (|select_error_count) | select_bist_control | select_bist_status | select_bist_fail;

  // BIST start by register
  logic start_write;
  logic idle;

  assign start_write = write_take & select_bist_control & request_strobe[0] & request_data[0];
  assign idle = ~engine_claim & ~bist_running;
  assign register_start = start_write & idle;

  // acknowledge
  logic              refused;
  logic [31:0]       read_data;
  logic [ERRORS-1:0] error_status;
  logic [15:0]       event_count;
  logic [15:0]       error_count [ERRORS];

  assign refused = ~mapped | (start_write & ~idle);

  always_comb begin
    read_data = '0;
    if (select_error_status) begin
      read_data[ERRORS-1:0] = error_status;
    end
    if (select_event_count) begin
      read_data[15:0] = event_count;
    end
    for (int b = 0; b < ERRORS; b++) begin
      if (select_error_count[b]) begin
        read_data[15:0] = error_count[b];
      end
    end
    if (select_bist_status) begin
      read_data[2:0] = {bist_pass, bist_done, bist_running};
    end
    if (select_bist_fail) begin
      read_data[BANKS:0] = bist_fail;
    end
  end

  // The acknowledge has no reset, so that an access made while rst_n is low is still
  // answered, with an error. It returns to zero one cycle after any pulse.
  always_ff @(posedge clk) begin
    acknowledge <= take;
    acknowledge_error <= ~rst_n | (take & refused);
    if (take) begin
      acknowledge_data <= read_data;
    end
  end

  // error status, write one to clear
  logic [ERRORS-1:0] status_clear;

  assign status_clear = {ERRORS{write_take & select_error_status & request_strobe[0]}} & request_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_status <= '0;
    end else begin
      error_status <= (error_status & ~status_clear) | error_pulse;
    end
  end

  // error counters, cleared by any write
  logic [ERRORS-1:0] count_clear;

  always_comb begin
    for (int b = 0; b < ERRORS; b++) begin
      count_clear[b] = write_take & select_error_count[b] & (|request_strobe);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < ERRORS; b++) begin
      if (!rst_n) begin
        error_count[b] <= '0;
      end else if (count_clear[b]) begin
        error_count[b] <= {15'd0, error_pulse[b]};
      end else if (error_pulse[b] & ~(&error_count[b])) begin
        error_count[b] <= error_count[b] + 16'd1;
      end
    end
  end

  // accepted events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_count <= '0;
    end else if (event_accepted & ~(&event_count)) begin
      event_count <= event_count + 16'd1;
    end
  end

endmodule
