// Input registers, BIST port select and test bypass around one SRAM.
// The functional or BIST port is chosen ahead of the registers, so the SRAM acts one
// edge after a request. In test mode the SRAM enables are held low and the read data
// is replaced by the registered write data, which keeps the logic on both sides under scan.

module iso_bank_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        bist_select,
  input  logic        func_read_enable,
  input  logic [5:0]  func_read_address,
  input  logic        func_write_enable,
  input  logic [5:0]  func_write_address,
  input  logic [63:0] func_write_data,
  input  logic        bist_read_enable,
  input  logic [5:0]  bist_read_address,
  input  logic        bist_write_enable,
  input  logic [5:0]  bist_write_address,
  input  logic [63:0] bist_write_data,
  output logic [5:0]  read_address_registered,
  output logic [63:0] read_data
);

  logic        read_enable_q;
  logic [5:0]  read_address_q;
  logic        write_enable_q;
  logic [5:0]  write_address_q;
  logic [63:0] write_data_q;
  logic [63:0] sram_read_data;

  // request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
    end
    else begin
      read_enable_q <= bist_select ? bist_read_enable : func_read_enable;
      write_enable_q <= bist_select ? bist_write_enable : func_write_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= bist_select ? bist_read_address : func_read_address;
  end

  // The grid banks share one write port, so synthesis would merge their equal write
  // registers into one set far from most SRAMs. Keep holds one set in every collar.
  (* keep *) always_ff @(posedge clk) begin
    write_address_q <= bist_select ? bist_write_address : func_write_address;
    write_data_q <= bist_select ? bist_write_data : func_write_data;
  end

  assign read_address_registered = read_address_q;

  iso_sram u_sram (
    .clk          (clk),
    .read_enable  (read_enable_q & ~test_mode),
    .read_address (read_address_q),
    .read_data    (sram_read_data),
    .write_enable (write_enable_q & ~test_mode),
    .write_address(write_address_q),
    .write_data   (write_data_q)
  );

  // test bypass
  assign read_data = test_mode ? write_data_q : sram_read_data;

endmodule
