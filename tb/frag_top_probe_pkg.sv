// ----------------------------------------------------------------------
// frag_top_probe_pkg.sv
// Slice port values that the top bench's probe build fills
// ----------------------------------------------------------------------

package frag_top_probe_pkg;

  // Set by tb/frag_top_probe.sv where it is bound into the bench; the
  // values are those of the cycle that ends at the next rising edge
  bit         present   = 1'b0;
  logic [7:0] out_valid = '0;
  logic [7:0] out_ready = '0;
  logic [7:0] out_last  = '0;

endpackage
