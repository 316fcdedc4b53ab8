// Sixteen-bank adder tree for tile and cone sums
//
// The read words are registered as they arrive and masked by the request's bank enable
// and the bin's occupancy. Two lanes of four pipelined adder levels follow: the neutral
// lane, and a second lane that adds the pileup sums of a tile or the primary sums of a
// cone. A tile sum takes one more stage to add the two lanes.

module iso_adder_tree
  import columnar_iso_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                request_tile,
  input  logic [BANKS-1:0]    request_enable,
  input  logic [BANKS*48-1:0] grid_rdata,
  input  logic [BANKS-1:0]    grid_occupied,
  output logic                tile_valid,
  output logic [20:0]         tile_sum,
  output logic [19:0]         cone_neutral,
  output logic [19:0]         cone_primary
);

  logic [6:0]       tile_pending;
  logic [BANKS-1:0] enable_pending [2];
  logic             tile_select_pending [2];
  logic [BANKS-1:0] take_neutral;
  logic [BANKS-1:0] take_pileup;
  logic [BANKS-1:0] take_primary;
  logic [47:0]      word [BANKS];
  logic [BANKS-1:0] occupied;
  logic [15:0]      neutral_in [BANKS];
  logic [15:0]      other_in [BANKS];
  logic [16:0]      neutral_l1 [8];
  logic [16:0]      other_l1 [8];
  logic [17:0]      neutral_l2 [4];
  logic [17:0]      other_l2 [4];
  logic [18:0]      neutral_l3 [2];
  logic [18:0]      other_l3 [2];

  // request tags, aligned with the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_pending <= '0;
      tile_valid <= 1'b0;
    end else begin
      tile_pending <= {tile_pending[5:0], request_tile};
      tile_valid <= tile_pending[6];
    end
  end

  always_ff @(posedge clk) begin
    enable_pending[0] <= request_enable;
    enable_pending[1] <= enable_pending[0];
    tile_select_pending[0] <= request_tile;
    tile_select_pending[1] <= tile_select_pending[0];
    take_neutral <= enable_pending[1];
    take_pileup <= enable_pending[1] & {BANKS{tile_select_pending[1]}};
    take_primary <= enable_pending[1] & {BANKS{!tile_select_pending[1]}};
  end

  // read data register
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      word[b] <= grid_rdata[48*b +: 48];
    end
    occupied <= grid_occupied;
  end

  // masking
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      neutral_in[b] = word[b][47:32] & {16{take_neutral[b] && occupied[b]}};
      other_in[b] = (word[b][31:16] & {16{take_pileup[b] && occupied[b]}}) | (word[b][15:0] & {16{take_primary[b] && occupied[b]}});
    end
  end

  // adder levels
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      neutral_l1[i] <= 17'(neutral_in[2*i]) + 17'(neutral_in[2*i+1]);
      other_l1[i] <= 17'(other_in[2*i]) + 17'(other_in[2*i+1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      neutral_l2[i] <= 18'(neutral_l1[2*i]) + 18'(neutral_l1[2*i+1]);
      other_l2[i] <= 18'(other_l1[2*i]) + 18'(other_l1[2*i+1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      neutral_l3[i] <= 19'(neutral_l2[2*i]) + 19'(neutral_l2[2*i+1]);
      other_l3[i] <= 19'(other_l2[2*i]) + 19'(other_l2[2*i+1]);
    end
  end

  // for a tile the second lane carries the pileup sum
  always_ff @(posedge clk) begin
    cone_neutral <= 20'(neutral_l3[0]) + 20'(neutral_l3[1]);
    cone_primary <= 20'(other_l3[0]) + 20'(other_l3[1]);
  end

  // tile sum
  always_ff @(posedge clk) begin
    tile_sum <= 21'(cone_neutral) + 21'(cone_primary);
  end

endmodule
