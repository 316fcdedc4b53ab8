// Pileup-corrected isolation engine of one barrel phi sector.
// Objects are deposited into a 32 x 32 eta-phi grid held in sixteen SRAM banks, and the
// readout then forms tile densities and candidate cones from the same banks. The grid
// ports go to the deposit pipeline during an event's deposit phase and to the readout
// after it, and every SRAM sits in a collar with its BIST port and test bypass.

module columnar_iso
  import columnar_iso_pkg::*;
(
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        vtx_valid,
  input  logic [31:0] vtx_data,
  input  logic        obj_valid,
  input  logic [63:0] obj_data,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_pass,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // input stage
  logic        core_rst_n;
  logic        event_accept;
  logic        event_drop;
  logic        engine_claim;
  logic        event_start;
  logic [5:0]  error_pulse;
  logic [6:0]  cand_count;
  logic        bist_start_level;
  logic        vertex_write;
  logic [5:0]  vertex_index;
  logic [8:0]  vertex_weight;
  logic        word_track;
  logic        word_neutral;
  logic        word_candidate;
  logic [4:0]  word_eta;
  logic [4:0]  word_phi;
  logic [15:0] word_pt;
  logic [5:0]  word_vertex;
  logic        word_charged;
  logic [5:0]  word_cand_index;
  logic [8:0]  word_weight;

  // configuration
  logic         cfg_density_mode;
  logic [7:0]   cfg_loose;
  logic [7:0]   cfg_tight;
  logic [255:0] cfg_area;
  logic         cfg_live;
  logic         copy_density_mode;
  logic [7:0]   copy_loose;
  logic [7:0]   copy_tight;
  logic [255:0] copy_area;

  // deposit
  logic [15:0] deposit_read_enable;
  logic [5:0]  deposit_read_address;
  logic [15:0] deposit_write_enable;
  logic [5:0]  deposit_write_address;
  logic [47:0] deposit_write_data;
  logic        cand_write_enable;
  logic [5:0]  cand_write_address;
  logic [63:0] cand_write_data;

  // readout
  logic        engine_busy;
  logic [15:0] readout_read_enable;
  logic [95:0] readout_read_address;
  logic        cand_read_enable;
  logic [5:0]  cand_read_address;

  // BIST
  logic        bist_running;
  logic        bist_read_enable;
  logic [5:0]  bist_read_address;
  logic        bist_write_enable;
  logic [5:0]  bist_write_address;
  logic [63:0] bist_write_data;

  // SRAM read side
  logic [1087:0] sram_rdata;
  logic [767:0]  grid_rdata;
  logic [15:0]   grid_occupied;
  logic [95:0]   grid_read_address_registered;

  assign scan_out = '0;

  iso_input_stage u_input_stage (
    .clk             (clk),
    .rst_n           (rst_n),
    .obj_valid       (obj_valid),
    .obj_data        (obj_data),
    .vtx_valid       (vtx_valid),
    .vtx_data        (vtx_data),
    .bist_start      (bist_start),
    .engine_busy     (engine_busy),
    .bist_running    (bist_running),
    .core_rst_n      (core_rst_n),
    .event_accept    (event_accept),
    .event_drop      (event_drop),
    .engine_claim    (engine_claim),
    .event_start     (event_start),
    .error_pulse     (error_pulse),
    .cand_count      (cand_count),
    .bist_start_level(bist_start_level),
    .vertex_write    (vertex_write),
    .vertex_index    (vertex_index),
    .vertex_weight   (vertex_weight),
    .word_track      (word_track),
    .word_neutral    (word_neutral),
    .word_candidate  (word_candidate),
    .word_eta        (word_eta),
    .word_phi        (word_phi),
    .word_pt         (word_pt),
    .word_vertex     (word_vertex),
    .word_charged    (word_charged),
    .word_cand_index (word_cand_index)
  );

  iso_weight_table u_weight_table (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .write_enable(vertex_write),
    .write_index (vertex_index),
    .write_weight(vertex_weight),
    .swap        (event_accept),
    .drop        (event_drop),
    .read_index  (word_vertex),
    .read_weight (word_weight)
  );

  iso_config_copy u_config_copy (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .event_accept     (event_accept),
    .cfg_live         (cfg_live),
    .cfg_density_mode (cfg_density_mode),
    .cfg_loose        (cfg_loose),
    .cfg_tight        (cfg_tight),
    .cfg_area         (cfg_area),
    .copy_density_mode(copy_density_mode),
    .copy_loose       (copy_loose),
    .copy_tight       (copy_tight),
    .copy_area        (copy_area)
  );

  iso_deposit u_deposit (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .word_track        (word_track),
    .word_neutral      (word_neutral),
    .word_candidate    (word_candidate),
    .word_eta          (word_eta),
    .word_phi          (word_phi),
    .word_pt           (word_pt),
    .word_charged      (word_charged),
    .word_cand_index   (word_cand_index),
    .word_weight       (word_weight),
    .grid_rdata        (grid_rdata),
    .grid_occupied     (grid_occupied),
    .grid_read_enable  (deposit_read_enable),
    .grid_read_address (deposit_read_address),
    .grid_write_enable (deposit_write_enable),
    .grid_write_address(deposit_write_address),
    .grid_write_data   (deposit_write_data),
    .cand_write_enable (cand_write_enable),
    .cand_write_address(cand_write_address),
    .cand_write_data   (cand_write_data)
  );

  iso_occupancy u_occupancy (
    .clk         (clk),
    .scan_en     (scan_en),
    .clear       (event_accept),
    .set_enable  (deposit_write_enable),
    .set_address (deposit_write_address),
    .read_address(grid_read_address_registered),
    .occupied    (grid_occupied)
  );

  // grid banks
  // The readout reads only after the last deposit write, so it takes a bank's read port
  // whenever it asks for it.
  for (genvar b = 0; b < BANKS; b++) begin : grid_bank
    logic       read_enable;
    logic [5:0] read_address;

    assign read_enable = readout_read_enable[b] | deposit_read_enable[b];
    assign read_address = readout_read_enable[b] ? readout_read_address[6*b +: 6] : deposit_read_address;

    iso_bank_collar u_collar (
      .clk                    (clk),
      .rst_n                  (core_rst_n),
      .test_mode              (test_mode),
      .bist_select            (bist_running),
      .func_read_enable       (read_enable),
      .func_read_address      (read_address),
      .func_write_enable      (deposit_write_enable[b]),
      .func_write_address     (deposit_write_address),
      .func_write_data        ({16'd0, deposit_write_data}),
      .bist_read_enable       (bist_read_enable),
      .bist_read_address      (bist_read_address),
      .bist_write_enable      (bist_write_enable),
      .bist_write_address     (bist_write_address),
      .bist_write_data        (bist_write_data),
      .read_address_registered(grid_read_address_registered[6*b +: 6]),
      .read_data              (sram_rdata[64*b +: 64])
    );

    assign grid_rdata[48*b +: 48] = sram_rdata[64*b +: 48];
  end

  // candidate SRAM
  iso_bank_collar u_cand_collar (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .test_mode              (test_mode),
    .bist_select            (bist_running),
    .func_read_enable       (cand_read_enable),
    .func_read_address      (cand_read_address),
    .func_write_enable      (cand_write_enable),
    .func_write_address     (cand_write_address),
    .func_write_data        (cand_write_data),
    .bist_read_enable       (bist_read_enable),
    .bist_read_address      (bist_read_address),
    .bist_write_enable      (bist_write_enable),
    .bist_write_address     (bist_write_address),
    .bist_write_data        (bist_write_data),
    .read_address_registered(),
    .read_data              (sram_rdata[64*BANKS +: 64])
  );

  iso_readout u_readout (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .event_start      (event_start),
    .cand_count       (cand_count),
    .bist_running     (bist_running),
    .cfg_density_mode (copy_density_mode),
    .cfg_loose        (copy_loose),
    .cfg_tight        (copy_tight),
    .cfg_area         (copy_area),
    .grid_rdata       (grid_rdata),
    .grid_occupied    (grid_occupied),
    .cand_rdata       (sram_rdata[64*BANKS +: 64]),
    .grid_read_enable (readout_read_enable),
    .grid_read_address(readout_read_address),
    .cand_read_enable (cand_read_enable),
    .cand_read_address(cand_read_address),
    .engine_busy      (engine_busy),
    .res_valid        (res_valid),
    .res_data         (res_data)
  );

  iso_control u_control (
    .clk               (clk),
    .axi_clk           (axi_clk),
    .rst_n             (core_rst_n),
    .axi_rst_n         (axi_rst_n),
    .scan_en           (scan_en),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .cfg_density_mode  (cfg_density_mode),
    .cfg_loose         (cfg_loose),
    .cfg_tight         (cfg_tight),
    .cfg_area          (cfg_area),
    .cfg_live          (cfg_live),
    .engine_claim      (engine_claim),
    .bist_start_level  (bist_start_level),
    .error_pulse       (error_pulse),
    .event_accepted    (event_start),
    .bist_running      (bist_running),
    .bist_read_enable  (bist_read_enable),
    .bist_read_address (bist_read_address),
    .bist_write_enable (bist_write_enable),
    .bist_write_address(bist_write_address),
    .bist_write_data   (bist_write_data),
    .bist_rdata        (sram_rdata),
    .bist_done         (bist_done),
    .bist_pass         (bist_pass)
  );

endmodule
