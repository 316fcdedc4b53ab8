// Tile and cone readout of the grid, density and isolation

module iso_readout
  import columnar_iso_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                event_start,
  input  logic [6:0]          cand_count,
  input  logic                bist_running,
  input  logic                cfg_density_mode,
  input  logic [7:0]          cfg_loose,
  input  logic [7:0]          cfg_tight,
  input  logic [255:0]        cfg_area,
  input  logic [BANKS*48-1:0] grid_rdata,
  input  logic [BANKS-1:0]    grid_occupied,
  input  logic [63:0]         cand_rdata,
  output logic [BANKS-1:0]    grid_read_enable,
  output logic [BANKS*6-1:0]  grid_read_address,
  output logic                cand_read_enable,
  output logic [5:0]          cand_read_address,
  output logic                engine_busy,
  output logic                res_valid,
  output logic [63:0]         res_data
);

  logic [4:0]                window_eta;
  logic [4:0]                window_phi;
  logic [BANKS*6-1:0]        window_address;
  logic [BANKS-1:0]          window_in_sector;
  logic [BANKS-1:0]          window_mask;
  logic [3:0]                window_count;
  logic                      tile_request;
  logic                      cone_request;
  logic [15:0]               cone_pt;
  logic [4:0]                cone_eta;
  logic [4:0]                cone_phi;
  logic [5:0]                cone_index;
  logic                      cone_charged;
  logic [15:0]               cone_share;
  logic [3:0]                cone_count;
  logic                      tile_valid;
  logic [20:0]               tile_sum;
  logic [19:0]               cone_neutral;
  logic [19:0]               cone_primary;
  logic [REGIONS*21-1:0]     region_density;
  logic                      result_valid;
  logic [63:0]               result_word;

  iso_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .event_start      (event_start),
    .cand_count       (cand_count),
    .engine_busy      (engine_busy),
    .cand_read_enable (cand_read_enable),
    .cand_read_address(cand_read_address),
    .cand_rdata       (cand_rdata),
    .window_eta       (window_eta),
    .window_phi       (window_phi),
    .window_address   (window_address),
    .window_enable    (window_in_sector & window_mask),
    .window_count     (window_count),
    .grid_read_enable (grid_read_enable),
    .grid_read_address(grid_read_address),
    .tile_request     (tile_request),
    .cone_request     (cone_request),
    .cone_pt          (cone_pt),
    .cone_eta         (cone_eta),
    .cone_phi         (cone_phi),
    .cone_index       (cone_index),
    .cone_charged     (cone_charged),
    .cone_share       (cone_share),
    .cone_count       (cone_count)
  );

  iso_cone_address u_cone_address (
    .eta           (window_eta),
    .phi           (window_phi),
    .bank_address  (window_address),
    .bank_in_sector(window_in_sector),
    .bank_mask     (window_mask),
    .count         (window_count)
  );

  iso_adder_tree u_adder_tree (
    .clk           (clk),
    .rst_n         (rst_n),
    .request_tile  (tile_request),
    .request_enable(grid_read_enable),
    .grid_rdata    (grid_rdata),
    .grid_occupied (grid_occupied),
    .tile_valid    (tile_valid),
    .tile_sum      (tile_sum),
    .cone_neutral  (cone_neutral),
    .cone_primary  (cone_primary)
  );

  iso_density u_density (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .density_mode  (cfg_density_mode),
    .tile_valid    (tile_valid),
    .tile_sum      (tile_sum),
    .region_density(region_density)
  );

  iso_isolation u_isolation (
    .clk           (clk),
    .rst_n         (rst_n),
    .cand_valid    (cone_request),
    .cand_pt       (cone_pt),
    .cand_eta      (cone_eta),
    .cand_phi      (cone_phi),
    .cand_index    (cone_index),
    .cand_charged  (cone_charged),
    .cand_share    (cone_share),
    .cand_count    (cone_count),
    .cone_neutral  (cone_neutral),
    .cone_primary  (cone_primary),
    .region_density(region_density),
    .cfg_area      (cfg_area),
    .cfg_loose     (cfg_loose),
    .cfg_tight     (cfg_tight),
    .result_valid  (result_valid),
    .result_word   (result_word)
  );

  iso_output_stage u_output_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_running(bist_running),
    .result_valid(result_valid),
    .result_word (result_word),
    .res_valid   (res_valid),
    .res_data    (res_data)
  );

endmodule
