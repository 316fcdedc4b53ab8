// One flag per grid bin, set by each deposit write and cleared after an accepted first word.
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

  logic [63:0] set_row;

  // address decode
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      set_row[i] = set_address == 6'(i);
    end
  end

  // flag map, one group per bank
  for (genvar b = 0; b < 16; b++) begin : bank
    logic        clear_command;
    logic        map_enable;
    logic        map_clk;
    logic [63:0] map;

    // Each bank registers its own copy of the clear, one edge after the accept and well
    // before the event's first deposit read. Keep stops synthesis from merging the copies.
    (* keep *) always_ff @(posedge clk) begin
      clear_command <= clear;
    end

    assign map_enable = clear_command | set_enable[b];

    iso_clock_gate u_map_gate (
      .clk        (clk),
      .enable     (map_enable),
      .test_enable(scan_en),
      .gated_clk  (map_clk)
    );

    // The gate opens only for a clear or a set of this bank, so a set needs no other enable.
    always_ff @(posedge map_clk) begin
      if (clear_command) begin
        map <= '0;
      end
      else begin
        map <= map | set_row;
      end
    end

    // read
    always_ff @(posedge clk) begin
      occupied[b] <= map[read_address[6*b +: 6]];
    end
  end

endmodule
