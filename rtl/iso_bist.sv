// March C- memory test of all SRAMs in parallel, run once with a background of zeros and
// once with a checkerboard. One operation is issued per cycle on the common BIST port, so
// a read and a write never reach an SRAM on one edge. Each SRAM's read data is compared
// two cycles after its read, in two register stages, into a sticky fail bit per SRAM.

module iso_bist
  import columnar_iso_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // start
  input  logic                      engine_claim,
  input  logic                      start_level,
  input  logic                      register_start,

  // status
  output logic                      running,
  output logic                      done,
  output logic                      pass,
  output logic [BANKS:0]            fail,

  // common SRAM port
  output logic                      read_enable,
  output logic [5:0]                read_address,
  output logic                      write_enable,
  output logic [5:0]                write_address,
  output logic [63:0]               write_data,
  input  logic [(BANKS+1)*64-1:0]   read_data
);

  localparam int MEMORIES = BANKS + 1;
  localparam int GROUPS = 8;

  // start rules
  logic armed;
  logic pin_start;
  logic start;
  logic finish;

  assign pin_start = start_level & armed & ~engine_claim & ~running;
  assign start = pin_start | register_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end else if (pin_start) begin
      armed <= 1'b0;
    end else if (~start_level) begin
      armed <= 1'b1;
    end
  end

  logic run_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_state <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
    end else if (start) begin
      run_state <= 1'b1;
      done <= 1'b0;
      pass <= 1'b0;
    end else if (finish) begin
      run_state <= 1'b0;
      done <= 1'b1;
      pass <= ~(|fail);
    end
  end

  // The BIST select leaves the run flop through a kept buffer. The bist mode's case
  // analysis names its output pin, which synthesis cannot rename.
  iso_mode_buffer u_select_buffer (
    .select_in (run_state),
    .select_out(running)
  );

  // The sequencer and compare pipeline clock only during a run, and under rst_n so that
  // their synchronous reset still acts.
  logic gated_clk;

  iso_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (running | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // sequencer state: background, March element, address, second operation of the element
  logic [1:0] background;
  logic [2:0] element;
  logic [5:0] address;
  logic       second;
  logic       issuing;

  assign issuing = ~background[1];

  // operation decode
  logic op_read;
  logic op_invert;
  logic op_down;
  logic op_advance;
  logic op_last;

  always_comb begin
    op_down = (element == 3'd3) | (element == 3'd4);
    op_read = 1'b0;
    op_invert = 1'b0;
    op_advance = 1'b1;
    unique case (element)
      3'd0: begin
        op_read = 1'b0;
      end
      3'd1,
      3'd3: begin
        op_read = ~second;
        op_invert = second;
        op_advance = second;
      end
      3'd2,
      3'd4: begin
        op_read = ~second;
        op_invert = ~second;
        op_advance = second;
      end
      default: begin
        op_read = 1'b1;
      end
    endcase
    op_last = background[0] & (element == 3'd5) & (&address);
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n | finish) begin
      background <= '0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (issuing) begin
      second <= ~op_advance;
      if (op_advance) begin
        address <= address + 6'd1;
        if (&address) begin
          if (element == 3'd5) begin
            element <= '0;
            background <= background + 2'd1;
          end else begin
            element <= element + 3'd1;
          end
        end
      end
    end
  end

  // issued operation, registered
  logic op_even;
  logic op_odd;
  logic last_issued;
  logic [5:0] op_address;

  always_ff @(posedge gated_clk) begin
    if (!rst_n | ~issuing) begin
      read_enable <= 1'b0;
      write_enable <= 1'b0;
      last_issued <= 1'b0;
    end else begin
      read_enable <= op_read;
      write_enable <= ~op_read;
      last_issued <= op_last;
    end
  end

  // checkerboard 0x5555... sets the even bits
  always_ff @(posedge gated_clk) begin
    op_address <= op_down ? ~address : address;
    op_even <= op_invert ^ background[0];
    op_odd <= op_invert;
  end

  assign read_address = op_address;
  assign write_address = op_address;
  assign write_data = {32{op_odd, op_even}};

  // expected data, aligned with the read data two cycles after the read
  logic check_delayed;
  logic check_aligned;
  logic even_delayed;
  logic even_aligned;
  logic odd_delayed;
  logic odd_aligned;
  logic last_delayed;
  logic last_aligned;
  logic last_compared;
  logic last_recorded;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      check_delayed <= 1'b0;
      check_aligned <= 1'b0;
      last_delayed <= 1'b0;
      last_aligned <= 1'b0;
      last_compared <= 1'b0;
      last_recorded <= 1'b0;
    end else begin
      check_delayed <= read_enable;
      check_aligned <= check_delayed;
      last_delayed <= last_issued;
      last_aligned <= last_delayed;
      last_compared <= last_aligned;
      last_recorded <= last_compared;
    end
  end

  always_ff @(posedge gated_clk) begin
    even_delayed <= op_even;
    even_aligned <= even_delayed;
    odd_delayed <= op_odd;
    odd_aligned <= odd_delayed;
  end

  assign finish = last_recorded;

  // comparators, first stage per byte group
  logic [63:0]       expected;
  logic [GROUPS-1:0] mismatch [MEMORIES];

  assign expected = {32{odd_aligned, even_aligned}};

  always_ff @(posedge gated_clk) begin
    for (int m = 0; m < MEMORIES; m++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (!rst_n | ~check_aligned) begin
          mismatch[m][g] <= 1'b0;
        end else begin
          mismatch[m][g] <= |(read_data[64 * m + 8 * g +: 8] ^ expected[8 * g +: 8]);
        end
      end
    end
  end

  // sticky fail per SRAM
  always_ff @(posedge clk) begin
    for (int m = 0; m < MEMORIES; m++) begin
      if (!rst_n | start) begin
        fail[m] <= 1'b0;
      end else if (|mismatch[m]) begin
        fail[m] <= 1'b1;
      end
    end
  end

endmodule
