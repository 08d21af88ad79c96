// ----------------------------------------------------------------------
// scan_shift_tb.sv
// Scan shift through every chain of a netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// The level under test is named at compile time (SCAN_TOP), and only its
// clock, reset and scan ports are connected.
`ifndef SCAN_TOP
`define SCAN_TOP frag_slice
`endif

module scan_shift_tb #(
  parameter int CHAINS     = 20,
  parameter int MAX_LENGTH = 350,
  parameter int SCAN_FLOPS = 0,
  parameter int SEED       = 1
);

  // Chains are measured up to twice the limit, so that one that is too
  // long is reported with its length rather than as lost.
  localparam int  SEARCH  = 2 * MAX_LENGTH;
  localparam int  COMPARE = 256;
  localparam int  CYCLES  = SEARCH + COMPARE;
  localparam real PERIOD  = 10.0;

  // ----------------------------------------------------------------------
  // Level under test
  // ----------------------------------------------------------------------

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `SCAN_TOP dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // ----------------------------------------------------------------------
  // Pattern source
  // ----------------------------------------------------------------------

  logic [31:0] state = 32'h9e37_79b9 ^ SEED;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // ----------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------

  // Bit t of a chain is driven and the output read at the falling edge
  // before rising edge t, so a chain of length L returns bit t - L at
  // read t, inverted when L is odd (each scan flop drives QN).
  logic [CHAINS-1:0] sent     [CYCLES];
  logic [CHAINS-1:0] received [CYCLES];

  int lengths   [CHAINS];
  bit inverted  [CHAINS];
  int total;
  int failures;

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      received[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = xorshift(state);
        sent[cycle][chain] = state[31];
      end
      scan_in = sent[cycle];
    end

    // length and polarity of each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain]  = 0;
      inverted[chain] = 1'b0;
      for (int length = 1; length <= SEARCH; length++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          if (lengths[chain] == 0 && returns(chain, length, polarity[0])) begin
            lengths[chain]  = length;
            inverted[chain] = polarity[0];
          end
        end
      end
    end

    // verdict by chain
    total    = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total += lengths[chain];
      if (lengths[chain] == 0) begin
        failures++;
        $display("scan_shift: chain %0d FAIL pattern not returned within %0d shifts", chain, SEARCH);
      end else if (inverted[chain] != lengths[chain][0]) begin
        failures++;
        $display("scan_shift: chain %0d length %0d FAIL returned %0s, expected %0s",
                 chain, lengths[chain], inverted[chain] ? "inverted" : "true",
                 lengths[chain][0] ? "inverted" : "true");
      end else if (lengths[chain] > MAX_LENGTH) begin
        failures++;
        $display("scan_shift: chain %0d length %0d FAIL longer than %0d", chain, lengths[chain], MAX_LENGTH);
      end else begin
        $display("scan_shift: chain %0d length %0d %0s PASS", chain, lengths[chain],
                 inverted[chain] ? "inverted" : "true");
      end
    end

    // all flops on a chain
    if (total != SCAN_FLOPS) begin
      failures++;
      $display("scan_shift: total %0d of %0d scan flops FAIL", total, SCAN_FLOPS);
    end else begin
      $display("scan_shift: total %0d of %0d scan flops PASS", total, SCAN_FLOPS);
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d scan flops", CHAINS, total);
    end else begin
      $display("SCAN SHIFT FAIL: %0d failures", failures);
      $error("scan shift failed");
    end
    $finish;
  end

  // Whether a chain gives back every bit sent, delayed by length
  function automatic bit returns(int chain, int length, bit polarity);
    for (int cycle = length; cycle < CYCLES; cycle++) begin
      if (received[cycle][chain] !== (sent[cycle - length][chain] ^ polarity)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

endmodule
