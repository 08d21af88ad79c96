// ----------------------------------------------------------------------
// frag_egress.sv
// Output register, skid entry, droop stall and frame count
// ----------------------------------------------------------------------

module frag_egress (
  input  logic         clk,
  input  logic         rst_n,

  // from the aligner
  input  logic         push_valid,
  input  logic [127:0] push_data,
  input  logic         push_last,
  input  logic [3:0]   push_bytes,
  output logic         room,

  // fragment stream
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [3:0]   out_bytes,
  output logic         out_last,

  input  logic         stall,
  output logic         sts_fragment
);

  // ----------------------------------------------------------------------
  // Droop stall
  // ----------------------------------------------------------------------

  logic stall_q;
  logic stall_held;
  logic blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q    <= 1'b0;
      stall_held <= 1'b0;
    end else begin
      stall_q    <= stall;
      stall_held <= stall_q;
    end
  end

  assign blocked = stall_q || stall_held;

  // ----------------------------------------------------------------------
  // Output register and skid entry
  // ----------------------------------------------------------------------

  // out_ready steers only these registers. The output word cannot hold
  // until its transfer otherwise, because out_data comes from a register.
  logic         held;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;
  logic [3:0]   skid_bytes;
  logic         taken;
  logic         load_output;
  logic         held_next;

  assign room        = !(held && skid_valid);
  assign taken       = out_valid && out_ready;
  assign load_output = !held || taken;
  assign held_next   = load_output ? (skid_valid || push_valid) : 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held       <= 1'b0;
      skid_valid <= 1'b0;
      out_valid  <= 1'b0;
      out_last   <= 1'b0;
      out_bytes  <= 4'd0;
    end else begin
      held      <= held_next;
      out_valid <= held_next && !blocked;
      if (load_output && skid_valid) begin
        out_last  <= skid_last;
        out_bytes <= skid_bytes;
      end else if (load_output && push_valid) begin
        out_last  <= push_last;
        out_bytes <= push_bytes;
      end
      if (load_output) begin
        skid_valid <= skid_valid && push_valid;
      end else if (push_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_output) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (push_valid) begin
        out_data <= push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((load_output && skid_valid && push_valid) || (!load_output && push_valid)) begin
      skid_data  <= push_data;
      skid_last  <= push_last;
      skid_bytes <= push_bytes;
    end
  end

  // ----------------------------------------------------------------------
  // Frame count
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_fragment <= 1'b0;
    end else begin
      sts_fragment <= taken && out_last;
    end
  end

endmodule
