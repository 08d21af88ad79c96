// ----------------------------------------------------------------------
// frag_egress.sv
// Output register, skid entry, droop stall and frame count
// ----------------------------------------------------------------------

module frag_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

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

  // The aligner pushes only while the skid entry is empty, and the skid
  // entry is full only while the output register is. out_ready then steers
  // just the last multiplexer ahead of each output register, between the
  // word that follows a transfer and the word that stays without one.
  logic         held;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;
  logic [3:0]   skid_bytes;
  logic         taken;
  logic         held_next;
  logic         skid_valid_next;
  logic [127:0] data_after;
  logic         last_after;
  logic [3:0]   bytes_after;
  logic [127:0] data_kept;
  logic         last_kept;
  logic [3:0]   bytes_kept;
  logic         fill;
  logic         held_if_ready;
  logic         skid_if_ready;
  logic [127:0] data_if_ready;
  logic         last_if_ready;
  logic [3:0]   bytes_if_ready;

  assign room  = !skid_valid;
  assign taken = out_valid && out_ready;
  assign fill  = push_valid && !held;

  assign data_after  = skid_valid ? skid_data  : push_data;
  assign last_after  = skid_valid ? skid_last  : push_last;
  assign bytes_after = skid_valid ? skid_bytes : push_bytes;
  assign data_kept   = fill ? push_data  : out_data;
  assign last_kept   = fill ? push_last  : out_last;
  assign bytes_kept  = fill ? push_bytes : out_bytes;

  // Each register chooses between its next value with and without a
  // transfer, so the out_ready pin meets a single multiplexer select.
  assign held_if_ready  = out_valid ? (skid_valid || push_valid) : (held || push_valid);
  assign skid_if_ready  = out_valid ? 1'b0 : (skid_valid || (push_valid && held));
  assign data_if_ready  = out_valid ? data_after : data_kept;
  assign last_if_ready  = out_valid ? last_after : last_kept;
  assign bytes_if_ready = out_valid ? bytes_after : bytes_kept;

  assign held_next       = out_ready ? held_if_ready : (held || push_valid);
  assign skid_valid_next = out_ready ? skid_if_ready : (skid_valid || (push_valid && held));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held       <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      held       <= held_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= held_next && !blocked;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_last  <= 1'b0;
      out_bytes <= 4'd0;
    end else begin
      out_last  <= out_ready ? last_if_ready : last_kept;
      out_bytes <= out_ready ? bytes_if_ready : bytes_kept;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= out_ready ? data_if_ready : data_kept;
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      skid_data  <= push_data;
      skid_last  <= push_last;
      skid_bytes <= push_bytes;
    end
  end

  // ----------------------------------------------------------------------
  // Frame count
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      sts_fragment <= 1'b0;
    end else begin
      sts_fragment <= taken && out_last;
    end
  end

endmodule
