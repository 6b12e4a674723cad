module lde_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic rst_n_sync
);

  logic meta;
  logic sync;
  logic func_mode;

  always_ff @(posedge clk) begin
    meta <= rst_n_in;
    sync <= meta;
  end

  assign rst_n_sync = sync;

  // the port drives the reset directly in test mode, so scan controls it. The bypass is the kit's AND-OR cell, so
  // that synthesis keeps the port's term apart from the synchroniser's: with test_mode low the port's AND term is
  // constant and the port reaches nothing but the first stage
  assign func_mode = ~test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .Y(rst_n_out),
    .A1(test_mode),
    .A2(rst_n_in),
    .B1(func_mode),
    .B2(sync)
  );

endmodule
