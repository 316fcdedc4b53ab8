// AXI4-Lite slave and configuration registers on axi_clk.
// Each channel is captured into a holding register at its handshake, and one access at a
// time is then served from the held addresses, a complete write ahead of a read. An access
// to the clk-domain registers becomes a request that the core answers on the clk edge
// between two axi_clk edges, so its acknowledge is always seen on the next axi_clk edge.

module iso_axi_slave (
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  // write address
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,

  // write data
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,

  // write response
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,

  // read address
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,

  // read data
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // configuration
  output logic         cfg_density_mode,
  output logic [7:0]   cfg_loose,
  output logic [7:0]   cfg_tight,
  output logic [255:0] cfg_area,
  output logic         cfg_live,

  // request to the clk-domain registers
  output logic         request_valid,
  output logic         request_write,
  output logic [7:0]   request_address,
  output logic [5:0]   request_data,
  output logic [1:0]   request_strobe,
  input  logic         acknowledge,
  input  logic         acknowledge_error,
  input  logic [31:0]  acknowledge_data
);

  localparam logic [31:0] IDENTIFIER = 32'hC150_0001;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // word addresses
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_DENSITY_MODE = 10'h001;
  localparam logic [9:0] WORD_THRESHOLDS = 10'h002;
  localparam logic [9:0] WORD_AREA_FIRST = 10'h004;
  localparam int AREA_REGISTERS = 8;

  // handshakes
  logic aw_handshake;
  logic w_handshake;
  logic ar_handshake;
  logic b_handshake;
  logic r_handshake;

  assign aw_handshake = s_axi_awvalid & s_axi_awready;
  assign w_handshake = s_axi_wvalid & s_axi_wready;
  assign ar_handshake = s_axi_arvalid & s_axi_arready;
  assign b_handshake = s_axi_bvalid & s_axi_bready;
  assign r_handshake = s_axi_rvalid & s_axi_rready;

  // channel holding registers
  logic        write_address_full;
  logic        write_data_full;
  logic        read_address_full;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [9:0]  read_address;
  logic        write_address_full_next;
  logic        write_data_full_next;
  logic        read_address_full_next;

  assign write_address_full_next = (write_address_full | aw_handshake) & ~b_handshake;
  assign write_data_full_next = (write_data_full | w_handshake) & ~b_handshake;
  assign read_address_full_next = (read_address_full | ar_handshake) & ~r_handshake;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_address_full <= 1'b0;
      write_data_full <= 1'b0;
      read_address_full <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      write_address_full <= write_address_full_next;
      write_data_full <= write_data_full_next;
      read_address_full <= read_address_full_next;
      s_axi_awready <= ~write_address_full_next;
      s_axi_wready <= ~write_data_full_next;
      s_axi_arready <= ~read_address_full_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_handshake) begin
      write_address <= s_axi_awaddr[11:2];
    end
    if (w_handshake) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (ar_handshake) begin
      read_address <= s_axi_araddr[11:2];
    end
  end

  // access selection, write first
  logic       core_pending;
  logic       write_waiting;
  logic       read_waiting;
  logic       serve_write;
  logic       serve_read;
  logic [9:0] access_address;

  assign core_pending = request_valid;
  assign write_waiting = write_address_full & write_data_full & ~s_axi_bvalid;
  assign read_waiting = read_address_full & ~s_axi_rvalid;
  assign serve_write = ~core_pending & write_waiting;
  assign serve_read = ~core_pending & ~write_waiting & read_waiting;
  assign access_address = write_waiting ? write_address : read_address;

  // address decode
  logic                      select_id;
  logic                      select_density_mode;
  logic                      select_thresholds;
  logic [AREA_REGISTERS-1:0] select_area;
  logic                      select_core;
  logic                      local_mapped;

  assign select_id = access_address == WORD_ID;
  assign select_density_mode = access_address == WORD_DENSITY_MODE;
  assign select_thresholds = access_address == WORD_THRESHOLDS;

  always_comb begin
    for (int n = 0; n < AREA_REGISTERS; n++) begin
      select_area[n] = access_address == WORD_AREA_FIRST + 10'(n);
    end
  end

  // 0x100 to 0x1FC and 0x200 to 0x2FC belong to the clk domain, which decodes them itself
  assign select_core = (access_address[9:6] == 4'b0001) | (access_address[9:6] == 4'b0010);
  assign local_mapped = select_id | select_density_mode | select_thresholds | (|select_area);

  // configuration registers
  logic [7:0] area [32];

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      cfg_density_mode <= 1'b0;
      cfg_loose <= 8'h40;
      cfg_tight <= 8'h20;
      for (int i = 0; i < 32; i++) begin
        area[i] <= 8'h40;
      end
    end else if (serve_write) begin
      if (select_density_mode & write_strobe[0]) begin
        cfg_density_mode <= write_data[0];
      end
      if (select_thresholds & write_strobe[0]) begin
        cfg_loose <= write_data[7:0];
      end
      if (select_thresholds & write_strobe[1]) begin
        cfg_tight <= write_data[15:8];
      end
      for (int n = 0; n < AREA_REGISTERS; n++) begin
        for (int b = 0; b < 4; b++) begin
          if (select_area[n] & write_strobe[b]) begin
            area[4 * n + b] <= write_data[8 * b +: 8];
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      cfg_area[8 * i +: 8] = area[i];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      cfg_live <= 1'b0;
    end else begin
      cfg_live <= 1'b1;
    end
  end

  // local read data
  logic [31:0] local_read_data;

  always_comb begin
    local_read_data = '0;
    if (select_id) begin
      local_read_data = IDENTIFIER;
    end
    if (select_density_mode) begin
      local_read_data[0] = cfg_density_mode;
    end
    if (select_thresholds) begin
      local_read_data[15:0] = {cfg_tight, cfg_loose};
    end
    for (int n = 0; n < AREA_REGISTERS; n++) begin
      if (select_area[n]) begin
        local_read_data = cfg_area[32 * n +: 32];
      end
    end
  end

  // request to the clk domain
  logic core_done;

  assign core_done = core_pending & acknowledge;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      request_valid <= 1'b0;
    end else if ((serve_write | serve_read) & select_core) begin
      request_valid <= 1'b1;
    end else if (core_done) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (~core_pending) begin
      request_write <= write_waiting;
      request_address <= access_address[7:0];
      request_data <= write_data[5:0];
      request_strobe <= write_strobe[1:0];
    end
  end

  // write response
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESPONSE_OKAY;
    end else if (b_handshake) begin
      s_axi_bvalid <= 1'b0;
    end else if (serve_write & ~select_core) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= local_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end else if (core_done & request_write) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= acknowledge_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end
  end

  // read response
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESPONSE_OKAY;
      s_axi_rdata <= '0;
    end else if (r_handshake) begin
      s_axi_rvalid <= 1'b0;
    end else if (serve_read & ~select_core) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= local_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
      s_axi_rdata <= local_read_data;
    end else if (core_done & ~request_write) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= acknowledge_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
      s_axi_rdata <= acknowledge_error ? 32'd0 : acknowledge_data;
    end
  end

endmodule
