// One flag per grid bin, set by each deposit write and cleared at an accepted first word.
// A read returns the flag of the bin that each bank reads, one edge after the bank's
// address register, so it arrives with the SRAM read data. A clear flag means the bin
// reads as zero, so the SRAMs never need clearing.

module iso_occupancy (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [15:0] set_enable,
  input  logic [5:0]  set_address,
  input  logic [95:0] read_address,
  output logic [15:0] occupied
);

  logic [63:0] map [16];
  logic        map_enable;
  logic        map_clk;
  logic [63:0] set_row;

  assign map_enable = clear | (|set_enable);

  iso_clock_gate u_map_gate (
    .clk        (clk),
    .enable     (map_enable),
    .test_enable(scan_en),
    .gated_clk  (map_clk)
  );

  // address decode
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      set_row[i] = set_address == 6'(i);
    end
  end

  // flag map
  always_ff @(posedge map_clk) begin
    for (int b = 0; b < 16; b++) begin
      if (clear) begin
        map[b] <= '0;
      end
      else if (set_enable[b]) begin
        map[b] <= map[b] | set_row;
      end
    end
  end

  // read per bank
  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      occupied[b] <= map[b][read_address[6*b +: 6]];
    end
  end

endmodule
