// AXI4-Lite slave, clk-domain registers and memory BIST

module iso_control
  import columnar_iso_pkg::*;
(
  input  logic                      clk,
  input  logic                      axi_clk,
  input  logic                      rst_n,
  input  logic                      axi_rst_n,
  input  logic                      scan_en,

  // AXI4-Lite
  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  input  logic [11:0]               s_axi_awaddr,
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  input  logic [31:0]               s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  output logic [1:0]                s_axi_bresp,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  input  logic [11:0]               s_axi_araddr,
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,
  output logic [31:0]               s_axi_rdata,
  output logic [1:0]                s_axi_rresp,

  // configuration
  output logic                      cfg_density_mode,
  output logic [7:0]                cfg_loose,
  output logic [7:0]                cfg_tight,
  output logic [255:0]              cfg_area,
  output logic                      cfg_live,

  // engine events
  input  logic                      engine_claim,
  input  logic                      bist_start_level,
  input  logic [ERRORS-1:0]         error_pulse,
  input  logic                      event_accepted,

  // BIST
  output logic                      bist_running,
  output logic                      bist_read_enable,
  output logic [5:0]                bist_read_address,
  output logic                      bist_write_enable,
  output logic [5:0]                bist_write_address,
  output logic [63:0]               bist_write_data,
  input  logic [(BANKS+1)*64-1:0]   bist_rdata,
  output logic                      bist_done,
  output logic                      bist_pass
);

  logic          request_valid;
  logic          request_write;
  logic [7:0]    request_address;
  logic [5:0]    request_data;
  logic [1:0]    request_strobe;
  logic          acknowledge;
  logic          acknowledge_error;
  logic [31:0]   acknowledge_data;
  logic          register_start;
  logic [BANKS:0] bist_fail;

  iso_axi_slave u_axi_slave (
    .axi_clk          (axi_clk),
    .axi_rst_n        (axi_rst_n),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .cfg_density_mode (cfg_density_mode),
    .cfg_loose        (cfg_loose),
    .cfg_tight        (cfg_tight),
    .cfg_area         (cfg_area),
    .cfg_live         (cfg_live),
    .request_valid    (request_valid),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .request_strobe   (request_strobe),
    .acknowledge      (acknowledge),
    .acknowledge_error(acknowledge_error),
    .acknowledge_data (acknowledge_data)
  );

  iso_core_registers u_core_registers (
    .clk              (clk),
    .rst_n            (rst_n),
    .request_valid    (request_valid),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .request_strobe   (request_strobe),
    .acknowledge      (acknowledge),
    .acknowledge_error(acknowledge_error),
    .acknowledge_data (acknowledge_data),
    .error_pulse      (error_pulse),
    .event_accepted   (event_accepted),
    .engine_claim     (engine_claim),
    .bist_running     (bist_running),
    .bist_done        (bist_done),
    .bist_pass        (bist_pass),
    .bist_fail        (bist_fail),
    .register_start   (register_start)
  );

  iso_bist u_bist (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .engine_claim  (engine_claim),
    .start_level   (bist_start_level),
    .register_start(register_start),
    .running       (bist_running),
    .done          (bist_done),
    .pass          (bist_pass),
    .fail          (bist_fail),
    .read_enable   (bist_read_enable),
    .read_address  (bist_read_address),
    .write_enable  (bist_write_enable),
    .write_address (bist_write_address),
    .write_data    (bist_write_data),
    .read_data     (bist_rdata)
  );

endmodule
