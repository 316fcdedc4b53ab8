// Region density from the tile sums, median or mean
//
// Tile sums arrive one per cycle, eta-major, so a region is a run of TILES_PER_REGION
// consecutive sums. The median is kept by insertion: a sorted list holds the smallest
// TILES_PER_REGION / 2 sums seen so far in the region, and its last entry is the lower
// median once the region is complete. The mean is a running sum and a shift. Each
// density is stored in its region's register one cycle after the region's last tile.

module iso_density
  import columnar_iso_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   density_mode,
  input  logic                   tile_valid,
  input  logic [20:0]            tile_sum,
  output logic [REGIONS*21-1:0]  region_density
);

  localparam int KEPT = TILES_PER_REGION / 2;
  localparam int SHIFT = TILES_PER_REGION_LOG2;

  logic [5:0]           tile_count;
  logic [SHIFT-1:0]     position;
  logic                 region_first;
  logic                 region_last;
  logic                 region_done;
  logic [5-SHIFT:0]     done_region;
  logic                 collector_clk;
  logic                 density_clk;
  logic [20:0]          kept [KEPT];
  logic [20:0]          held [KEPT];
  logic [KEPT-1:0]      below;
  logic [20:0]          kept_next [KEPT];
  logic [25:0]          region_total;

  // tile position in its region
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_count <= '0;
      region_done <= 1'b0;
    end else begin
      tile_count <= tile_count + 6'(tile_valid);
      region_done <= tile_valid && region_last;
    end
  end

  assign position = tile_count[SHIFT-1:0];
  assign region_first = position == '0;
  assign region_last = position == '1;

  always_ff @(posedge clk) begin
    done_region <= tile_count[5:SHIFT];
  end

  // collector clock, running only while tile sums arrive
  iso_clock_gate u_collector_gate (
    .clk        (clk),
    .enable     (tile_valid),
    .test_enable(scan_en),
    .gated_clk  (collector_clk)
  );

  // Entries read as all ones at a region's first tile, which empties the list in the same
  // cycle. A tile sum is at most 32 * 0xFFFF, so it never reaches all ones.
  always_comb begin
    for (int i = 0; i < KEPT; i++) begin
      held[i] = kept[i] | {21{region_first}};
      below[i] = tile_sum < held[i];
    end
  end

  // insertion into the sorted list
  always_comb begin
    kept_next[0] = below[0] ? tile_sum : held[0];
    for (int i = 1; i < KEPT; i++) begin
      if (!below[i]) begin
        kept_next[i] = held[i];
      end else if (below[i-1]) begin
        kept_next[i] = held[i-1];
      end else begin
        kept_next[i] = tile_sum;
      end
    end
  end

  always_ff @(posedge collector_clk) begin
    for (int i = 0; i < KEPT; i++) begin
      kept[i] <= kept_next[i];
    end
    region_total <= region_first ? 26'(tile_sum) : region_total + 26'(tile_sum);
  end

  // region densities
  iso_clock_gate u_density_gate (
    .clk        (clk),
    .enable     (region_done),
    .test_enable(scan_en),
    .gated_clk  (density_clk)
  );

  always_ff @(posedge density_clk) begin
    for (int r = 0; r < REGIONS; r++) begin
      if (done_region == (5-SHIFT+1)'(r)) begin
        region_density[21*r +: 21] <= density_mode ? region_total[SHIFT +: 21] : kept[KEPT-1];
      end
    end
  end

endmodule
