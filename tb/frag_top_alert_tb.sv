// ----------------------------------------------------------------------
// frag_top_alert_tb.sv
// Alert to stall latency at every slice output
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module frag_top_alert_tb;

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
  logic [1:0]             mac_ready = 2'b00;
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
  int  limit = 4;
  int  failures = 0;
  int  cycle = 0;

  always #(period_ns / 2.0) clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // ----------------------------------------------------------------------
  // One 64-byte uncut IPv4 frame into every slice
  // ----------------------------------------------------------------------

  // Link header of 14 bytes, IPv4 header of 20 with total length 50, no
  // inner checksum, MTU 1,500
  localparam logic [63:0] DESCRIPTOR = {18'd0, 14'd1500, 5'd0, 2'd0, 1'b0, 8'd0, 8'd0, 1'b0, 1'b0, 6'd14};

  function automatic logic [127:0] frame_word(input int index);
    logic [7:0] bytes [64];
    logic [127:0] word;
    for (int b = 0; b < 64; b++) begin
      bytes[b] = 8'(b * 7 + 3);
    end
    bytes[12] = 8'h08;
    bytes[13] = 8'h00;
    bytes[14] = 8'h45;
    bytes[15] = 8'h00;
    bytes[16] = 8'h00;
    bytes[17] = 8'd50;
    bytes[20] = 8'h00;
    bytes[21] = 8'h00;
    for (int b = 0; b < 16; b++) begin
      word[8*b +: 8] = bytes[16*index + b];
    end
    return word;
  endfunction

  task automatic send_frames();
    for (int index = 0; index < 4; index++) begin
      for (int s = 0; s < SLICES; s++) begin
        enc_data[128*s +: 128] = frame_word(index);
        enc_desc[64*s +: 64] = DESCRIPTOR;
        enc_bytes[4*s +: 4] = 4'd0;
        enc_last[s] = (index == 3);
      end
      enc_valid = '1;
      @(posedge clk);
      while (enc_ready !== '1) begin
        @(posedge clk);
      end
      #0.1;
    end
    enc_valid = '0;
    enc_last = '0;
  endtask

  // ----------------------------------------------------------------------
  // Alert latency at every slice's out_valid
  // ----------------------------------------------------------------------

  logic [SLICES-1:0] slice_out_valid;

  for (genvar g = 0; g < SLICES; g++) begin : probe
    assign slice_out_valid[g] = dut.u_slice[g].u_slice.out_valid;
  end

  initial begin
    int switch_cycle;
    int latency [SLICES];
    bit seen [SLICES];

    void'($value$plusargs("limit=%d", limit));

    repeat (12) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (6) @(posedge clk);
    #0.1;

    // every slice holds a word offered behind the blocked MAC ports: its
    // frame buffer takes 16 one-row frames in the SRAMs and one in each row
    // register, and each port's output stage four more
    repeat (24) send_frames();
    repeat (40) @(posedge clk);
    for (int s = 0; s < SLICES; s++) begin
      if (slice_out_valid[s] !== 1'b1) begin
        $display("alert_latency: slice %0d offers no word before the alert", s);
        failures++;
      end
      seen[s] = 1'b0;
    end

    // the sensor's alert switches just after edge 0
    @(negedge clk);
    droop_temp_sensor_pkg::alert_level = 1'b1;
    @(posedge clk);
    switch_cycle = cycle;
    for (int edge_count = 1; edge_count <= 8; edge_count++) begin
      @(posedge clk);
      #0.1;
      for (int s = 0; s < SLICES; s++) begin
        if (!seen[s] && slice_out_valid[s] === 1'b0) begin
          seen[s] = 1'b1;
          latency[s] = edge_count;
        end
      end
    end

    for (int s = 0; s < SLICES; s++) begin
      if (!seen[s]) begin
        $display("alert_latency: slice %0d FAIL out_valid still high 8 cycles after the alert", s);
        failures++;
      end else if (latency[s] > limit) begin
        $display("alert_latency: slice %0d FAIL %0d cycles (limit %0d)", s, latency[s], limit);
        failures++;
      end else begin
        $display("alert_latency: slice %0d %0d cycles (limit %0d)", s, latency[s], limit);
      end
    end

    if (failures == 0) begin
      $display("ALERT LATENCY PASS");
    end else begin
      $display("ALERT LATENCY FAIL");
      $error("alert latency over its limit");
    end
    $finish;
  end

endmodule
