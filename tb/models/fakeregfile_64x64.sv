// Simulation model of the kit's fakeregfile_64x64 two-port register file

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  // Same-edge detection compares times, so they must not round to the bench's unit.
  timeunit 1ps;
  timeprecision 1ps;

  logic [63:0] memory [64];
  logic [63:0] stuck;
  time         read_time;
  time         write_time;
  logic [5:0]  read_address;
  logic [5:0]  write_address;
  logic        armed = 1'b0;

  function automatic bit name_contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // BIST_FAIL bit of this SRAM: the grid bank number, or 16 for the candidate SRAM
  function automatic int sram_number(string text);
    string key = "grid_bank[";
    int number = 0;
    for (int i = 0; i + key.len() <= text.len(); i++) begin
      if (text.substr(i, i + key.len() - 1) == key) begin
        for (int j = i + key.len(); j < text.len() && text[j] >= "0" && text[j] <= "9"; j++) begin
          number = 10 * number + (text[j] - "0");
        end
        return number;
      end
    end
    return 16;
  endfunction

  // Random content and a stuck-at-one read bit in each SRAM whose path contains
  // +sram_stuck. The bit is sram_stuck_bit + sram_stuck_step * (BIST_FAIL bit) modulo 64,
  // so that one run can give every SRAM its fault in a different byte.
  initial begin
    string pattern;
    string path;
    int bit_base;
    int bit_step;
    path = $sformatf("%m");
    stuck = '0;
    if (!$value$plusargs("sram_stuck_bit=%d", bit_base))
      bit_base = 0;
    if (!$value$plusargs("sram_stuck_step=%d", bit_step))
      bit_step = 0;
    if ($value$plusargs("sram_stuck=%s", pattern) && name_contains(path, pattern)) begin
      stuck[(bit_base + bit_step * sram_number(path)) % 64] = 1'b1;
    end
    for (int i = 0; i < 64; i++) begin
      memory[i] = {$urandom, $urandom};
    end
    read_time = '1;
    write_time = '1;
  end

  // write port
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time = $time;
      write_address = waddr_in;
      if (read_time == $time && read_address == waddr_in) begin
        if (armed)
          $error("fakeregfile_64x64 %m: read and write of address %0d on one edge", waddr_in);
        rdata_out <= 'x;
      end
    end
  end

  // Collisions are flagged from the first edge on which both ports are idle. Before that
  // the collar's registers still hold their power-up values, and reset has not acted.
  always @(posedge rclk) begin
    if (ren_in === 1'b0 && wen_in === 1'b0)
      armed <= 1'b1;
  end

  // read port
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      read_time = $time;
      read_address = raddr_in;
      if (write_time == $time && write_address == raddr_in) begin
        if (armed)
          $error("fakeregfile_64x64 %m: read and write of address %0d on one edge", raddr_in);
        rdata_out <= 'x;
      end
      else begin
        rdata_out <= memory[raddr_in] | stuck;
      end
    end
  end

endmodule
