// Event copy of the configuration registers, taken at an accepted first word

module iso_config_copy (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         event_accept,
  input  logic         cfg_live,
  input  logic         cfg_density_mode,
  input  logic [7:0]   cfg_loose,
  input  logic [7:0]   cfg_tight,
  input  logic [255:0] cfg_area,
  output logic         copy_density_mode,
  output logic [7:0]   copy_loose,
  output logic [7:0]   copy_tight,
  output logic [255:0] copy_area
);

  logic copy_enable;
  logic copy_clk;

  // A copy during an AXI reset would take reset values, so the old copy is kept.
  assign copy_enable = (event_accept & cfg_live) | ~rst_n;

  iso_clock_gate u_copy_gate (
    .clk        (clk),
    .enable     (copy_enable),
    .test_enable(scan_en),
    .gated_clk  (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n) begin
      copy_density_mode <= 1'b0;
      copy_loose <= 8'h40;
      copy_tight <= 8'h20;
      copy_area <= {32{8'h40}};
    end
    else begin
      copy_density_mode <= cfg_density_mode;
      copy_loose <= cfg_loose;
      copy_tight <= cfg_tight;
      copy_area <= cfg_area;
    end
  end

endmodule
