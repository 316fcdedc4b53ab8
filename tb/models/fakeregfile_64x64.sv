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
  logic        stuck;
  time         read_time;
  time         write_time;
  logic [5:0]  read_address;
  logic [5:0]  write_address;

  function automatic bit name_contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // random content and stuck-at option
  initial begin
    string pattern;
    string path;
    path = $sformatf("%m");
    stuck = 1'b0;
    if ($value$plusargs("sram_stuck=%s", pattern)) begin
      stuck = name_contains(path, pattern);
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
        $error("fakeregfile_64x64 %m: read and write of address %0d on one edge", waddr_in);
        rdata_out <= 'x;
      end
    end
  end

  // read port
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      read_time = $time;
      read_address = raddr_in;
      if (write_time == $time && write_address == raddr_in) begin
        $error("fakeregfile_64x64 %m: read and write of address %0d on one edge", raddr_in);
        rdata_out <= 'x;
      end
      else begin
        rdata_out <= memory[raddr_in] | {63'd0, stuck};
      end
    end
  end

endmodule
