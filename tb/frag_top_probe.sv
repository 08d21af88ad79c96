// ----------------------------------------------------------------------
// frag_top_probe.sv
// Slice output ports inside the top, for the bench
// ----------------------------------------------------------------------

// Not a file of the sign-off bench, which sees the ports of frag_top only.
// Built together with tb/frag_top_tb.sv, it lets that bench check the
// slices' out_ ports inside the top (interface specification, sections 4.2,
// 4.7 and 5.1).

module frag_top_probe;

  initial begin
    frag_top_probe_pkg::present = 1'b1;
  end

  // Sampled in the middle of the cycle, after the registers have switched
  for (genvar s = 0; s < 8; s++) begin : lane
    always @(negedge frag_top_tb.clk) begin
      frag_top_probe_pkg::out_valid[s] = frag_top_tb.dut.u_slice[s].u_slice.out_valid;
      frag_top_probe_pkg::out_ready[s] = frag_top_tb.dut.u_slice[s].u_slice.out_ready;
      frag_top_probe_pkg::out_last[s]  = frag_top_tb.dut.u_slice[s].u_slice.out_last;
    end
  end

endmodule

bind frag_top_tb frag_top_probe u_probe ();
