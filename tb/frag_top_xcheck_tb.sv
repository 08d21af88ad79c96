// ----------------------------------------------------------------------
// frag_top_xcheck_tb.sv
// Four-state check of control outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module frag_top_xcheck_tb;

  localparam int SLICES      = 8;
  localparam int SCAN_CHAINS = 20 * SLICES + 88;

  // ----------------------------------------------------------------------
  // Ports of the design
  // ----------------------------------------------------------------------

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   axi_rst_n = 1'b0;
  logic [SLICES-1:0]      enc_valid = '0;
  logic [SLICES-1:0]      enc_ready;
  logic [128*SLICES-1:0]  enc_data = '0;
  logic [64*SLICES-1:0]   enc_desc = '0;
  logic [4*SLICES-1:0]    enc_bytes = '0;
  logic [SLICES-1:0]      enc_last = '0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   scan_en = 1'b0;
  logic [1:0]             mac_valid;
  logic [1:0]             mac_ready = 2'b11;
  logic [1023:0]          mac_data;
  logic [127:0]           mac_keep;
  logic [1:0]             mac_last;
  logic                   axi_phase;
  logic                   s_axi_awvalid = 1'b0;
  logic                   s_axi_awready;
  logic [11:0]            s_axi_awaddr = '0;
  logic                   s_axi_wvalid = 1'b0;
  logic                   s_axi_wready;
  logic [31:0]            s_axi_wdata = '0;
  logic [3:0]             s_axi_wstrb = '0;
  logic                   s_axi_bvalid;
  logic                   s_axi_bready = 1'b1;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_arvalid = 1'b0;
  logic                   s_axi_arready;
  logic [11:0]            s_axi_araddr = '0;
  logic                   s_axi_rvalid;
  logic                   s_axi_rready = 1'b1;
  logic [31:0]            s_axi_rdata;
  logic [1:0]             s_axi_rresp;

  frag_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .enc_valid     (enc_valid),
    .enc_ready     (enc_ready),
    .enc_data      (enc_data),
    .enc_desc      (enc_desc),
    .enc_bytes     (enc_bytes),
    .enc_last      (enc_last),
    .scan_in       (scan_in),
    .mac_valid     (mac_valid),
    .mac_ready     (mac_ready),
    .mac_data      (mac_data),
    .mac_keep      (mac_keep),
    .mac_last      (mac_last),
    .scan_out      (scan_out),
    .axi_rst_n     (axi_rst_n),
    .axi_phase     (axi_phase),
    .scan_en       (scan_en),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // ----------------------------------------------------------------------
  // Clock and reset
  // ----------------------------------------------------------------------

  real period_ns = 0.941;
  int  reset_cycles = 8;
  int  failures = 0;

  always #(period_ns / 2.0) clk = ~clk;

  // Control outputs: handshakes, frame marks and the AXI phase
  task automatic check_controls(input int cycle);
    if ($isunknown(enc_ready) || $isunknown(mac_valid) || $isunknown(mac_last) ||
        $isunknown(axi_phase) || $isunknown(s_axi_awready) || $isunknown(s_axi_wready) ||
        $isunknown(s_axi_bvalid) || $isunknown(s_axi_arready) || $isunknown(s_axi_rvalid)) begin
      failures++;
      if (failures <= 5) begin
        $display("xcheck: unknown control output %0d cycles after reset: enc_ready=%b mac_valid=%b mac_last=%b axi_phase=%b awready=%b wready=%b bvalid=%b arready=%b rvalid=%b",
                 cycle, enc_ready, mac_valid, mac_last, axi_phase, s_axi_awready, s_axi_wready,
                 s_axi_bvalid, s_axi_arready, s_axi_rvalid);
      end
    end
  endtask

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));

    // both resets low from time zero for the minimum length
    repeat (reset_cycles) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // the synchronizers release the logic three edges later
    repeat (3) @(posedge clk);
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(negedge clk);
      check_controls(cycle);
    end

    if (failures == 0) begin
      $display("xcheck: no control output unknown in 64 cycles after a %0d-cycle reset", reset_cycles);
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output", failures);
      $error("unknown control output after reset");
    end
    $finish;
  end

endmodule
