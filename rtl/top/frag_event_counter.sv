// ----------------------------------------------------------------------
// frag_event_counter.sv
// 32-bit event counter with registered byte carries
// ----------------------------------------------------------------------

module frag_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_pulse,
  output logic [31:0] count
);

  logic [2:0] byte_full;
  logic [3:0] carry;

  // Each byte steps when every byte below it reads 0xFF, which is kept in a
  // register, so no carry ripples through more than one byte in a cycle.
  assign carry[0] = event_pulse;
  assign carry[1] = event_pulse & byte_full[0];
  assign carry[2] = event_pulse & byte_full[0] & byte_full[1];
  assign carry[3] = event_pulse & byte_full[0] & byte_full[1] & byte_full[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= '0;
      byte_full <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (carry[k]) begin
          count[8*k +: 8] <= count[8*k +: 8] + 8'd1;
        end
      end
      for (int k = 0; k < 3; k++) begin
        if (carry[k]) begin
          byte_full[k] <= count[8*k +: 8] == 8'hFE;
        end
      end
    end
  end

endmodule
