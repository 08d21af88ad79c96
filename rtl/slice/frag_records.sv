// ----------------------------------------------------------------------
// frag_records.sv
// Packet record array with three read ports
// ----------------------------------------------------------------------

module frag_records (
  input  logic        clk,

  // push from the ingress
  input  logic        push_valid,
  input  logic [4:0]  push_index,
  input  logic [9:0]  push_last_index,
  input  logic [3:0]  push_last_bytes,
  input  logic        push_drop,
  input  logic        push_has_id,
  input  logic        push_csum_enable,
  input  logic [7:0]  push_csum_half,

  // inner checksum, written after the push
  input  logic        csum_valid,
  input  logic [4:0]  csum_index,
  input  logic [15:0] csum_value,

  // ring reader
  input  logic [4:0]  reader_index,
  output logic [9:0]  reader_last_index,
  output logic        reader_drop,

  // planner
  input  logic [4:0]  plan_index,
  output logic [9:0]  plan_last_index,
  output logic [3:0]  plan_last_bytes,
  output logic        plan_drop,
  output logic        plan_has_id,
  output logic        plan_csum_enable,
  output logic [7:0]  plan_csum_half,
  output logic [15:0] plan_csum,
  output logic        plan_csum_ready
);

  logic [9:0]  last_index  [32];
  logic [3:0]  last_bytes  [32];
  logic        drop        [32];
  logic        has_id      [32];
  logic        csum_enable [32];
  logic [7:0]  csum_half   [32];
  logic [15:0] csum        [32];
  logic        csum_ready  [32];

  // ----------------------------------------------------------------------
  // Writes
  // ----------------------------------------------------------------------

  // A checksum arrives two cycles after its push, and an index is reused
  // only 32 packets later, so the two writes never meet on one entry.
  always_ff @(posedge clk) begin
    if (push_valid) begin
      last_index[push_index]  <= push_last_index;
      last_bytes[push_index]  <= push_last_bytes;
      drop[push_index]        <= push_drop;
      has_id[push_index]      <= push_has_id;
      csum_enable[push_index] <= push_csum_enable;
      csum_half[push_index]   <= push_csum_half;
    end
    if (csum_valid) begin
      csum[csum_index] <= csum_value;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (push_valid && push_index == 5'(i)) begin
        csum_ready[i] <= !push_csum_enable;
      end else if (csum_valid && csum_index == 5'(i)) begin
        csum_ready[i] <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Reads
  // ----------------------------------------------------------------------

  assign reader_last_index = last_index[reader_index];
  assign reader_drop       = drop[reader_index];

  assign plan_last_index  = last_index[plan_index];
  assign plan_last_bytes  = last_bytes[plan_index];
  assign plan_drop        = drop[plan_index];
  assign plan_has_id      = has_id[plan_index];
  assign plan_csum_enable = csum_enable[plan_index];
  assign plan_csum_half   = csum_half[plan_index];
  assign plan_csum        = csum[plan_index];
  assign plan_csum_ready  = csum_ready[plan_index];

endmodule
