// ----------------------------------------------------------------------
// reset_sync.sv : domain reset synchronizer with test bypass
// ----------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n,
  output logic in_reset
);

  logic rst_sync_n;

  sync_cell u_sync (
    .clk (clk),
    .d   (rst_pin_n),
    .q   (rst_sync_n)
  );

  // Test mode hands the raw pin to the domain, so scan controls every reset.
  // The bypass is a kit multiplexer, because synthesis built it with a
  // consensus term that kept the asynchronous pin in the functional cone.
  sky130_fd_sc_hd__mux2_1 u_bypass (
    .A0 (rst_sync_n),
    .A1 (rst_pin_n),
    .S  (test_mode),
    .X  (rst_n)
  );

  // registered reset state, seen by the other domains
  always_ff @(posedge clk) begin
    in_reset <= ~rst_n;
  end

endmodule
