// ----------------------------------------------------------------------
// fakeram7_256x256.v
// Simulation model of the 256x256 single-port SRAM
// ----------------------------------------------------------------------

// A write replaces the row. Read data is the row before the write and
// holds while the macro is not enabled.
module fakeram7_256x256 (
  output reg  [255:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [255:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [255:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
