// Cone window of one candidate mapped onto the grid banks
//
// The window starts at (eta - 1, phi - 1). Bank b holds the window bin whose eta is
// b / 4 and whose phi is b % 4 modulo 4, so each bank finds its own row and column
// inside the window from the origin alone. The count of in-sector cone bins is formed
// from the row and column ranges rather than by counting the bank enables, which keeps
// it off the enable logic.

module iso_cone_address
  import columnar_iso_pkg::*;
(
  input  logic [4:0]         eta,
  input  logic [4:0]         phi,
  output logic [BANKS*6-1:0] bank_address,
  output logic [BANKS-1:0]   bank_in_sector,
  output logic [BANKS-1:0]   bank_mask,
  output logic [3:0]         count
);

  logic [3:0] row_in_sector;
  logic [3:0] column_in_sector;
  logic [2:0] full_width;
  logic [1:0] middle_width;
  logic [1:0] middle_rows;
  logic [1:0] edge_rows;

  // bank positions
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0] row;
      logic [1:0] column;
      logic [3:0] block_eta;
      logic [3:0] block_phi;
      row = 2'(b / 4) - eta[1:0] + 2'd1;
      column = 2'(b % 4) - phi[1:0] + 2'd1;
      block_eta = 4'(({1'b0, eta} + 6'(row) - 6'd1) >> 2);
      block_phi = 4'(({1'b0, phi} + 6'(column) - 6'd1) >> 2);
      bank_address[6*b +: 6] = {block_eta[2:0], block_phi[2:0]};
      bank_in_sector[b] = !block_eta[3] && !block_phi[3];
      bank_mask[b] = !((row[1] == row[0]) && (column[1] == column[0]));
    end
  end

  // in-sector count
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      row_in_sector[i] = (6'(eta) + 6'(i)) >= 6'd1 && (6'(eta) + 6'(i)) <= 6'd32;
      column_in_sector[i] = (6'(phi) + 6'(i)) >= 6'd1 && (6'(phi) + 6'(i)) <= 6'd32;
    end
  end

  // rows 1 and 2 cover the full width, rows 0 and 3 only the middle columns
  assign full_width = 3'(column_in_sector[0]) + 3'(column_in_sector[1]) + 3'(column_in_sector[2]) + 3'(column_in_sector[3]);
  assign middle_width = 2'(column_in_sector[1]) + 2'(column_in_sector[2]);
  assign middle_rows = 2'(row_in_sector[1]) + 2'(row_in_sector[2]);
  assign edge_rows = 2'(row_in_sector[0]) + 2'(row_in_sector[3]);
  assign count = 4'(middle_rows) * 4'(full_width) + 4'(edge_rows) * 4'(middle_width);

endmodule
