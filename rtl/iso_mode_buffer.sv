// Kept buffer on a mode select, so that constraints can name a fixed pin

module iso_mode_buffer (
  input  logic select_in,
  output logic select_out
);

  BUFx2_ASAP7_75t_L u_cell (
    .A(select_in),
    .Y(select_out)
  );

endmodule
