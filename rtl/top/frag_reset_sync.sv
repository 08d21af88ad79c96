// ----------------------------------------------------------------------
// frag_reset_sync.sv
// Reset synchronizer on the core clock
// ----------------------------------------------------------------------

module frag_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  frag_sync u_sync (
    .clk (clk),
    .d   (async_rst_n),
    .q   (rst_n)
  );

endmodule
