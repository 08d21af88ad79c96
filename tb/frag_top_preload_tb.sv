// ----------------------------------------------------------------------
// frag_top_preload_tb.sv
// Status counter carries from a preload of their registers
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module frag_top_preload_tb;

  // ----------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------

  localparam int SLICES      = 8;
  localparam int SCAN_CHAINS = 20 * SLICES + 88;
  localparam int COUNTERS    = 1 + 3 * SLICES;
  localparam int MAX_WORDS   = 64;
  localparam int MAX_PACKETS = 32;

  // Events of one step, per slice and for the alert
  localparam int GOOD_FRAMES  = 2;
  localparam int DROPPED      = 3;
  localparam int ALERT_PULSES = 3;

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
  logic                   s_axi_bready = 1'b0;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_arvalid = 1'b0;
  logic                   s_axi_arready;
  logic [11:0]            s_axi_araddr = '0;
  logic                   s_axi_rvalid;
  logic                   s_axi_rready = 1'b0;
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
  // Run control
  // ----------------------------------------------------------------------

  real period_ns = 0.941;
  int  cycle = 0;
  int  errors = 0;
  int  max_errors = 10;
  int  watchdog_cycles = 40000;

  function automatic void fail(string message);
    errors++;
    if (errors <= max_errors) begin
      $display("MISMATCH cycle %0d: %s", cycle, message);
    end
    if (errors == max_errors) begin
      $display("BENCH FAIL: %0d mismatches, run stopped", errors);
      $error("frag_top_preload_tb: mismatches");
      $finish;
    end
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("BENCH FAIL: no +period_ns");
      $error("frag_top_preload_tb: no period");
      $finish;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    $display("BENCH FAIL: watchdog after %0d cycles", watchdog_cycles);
    $error("frag_top_preload_tb: watchdog");
    $finish;
  end

  // Inputs driven from the run change a fifth of a period after an edge
  task automatic settle();
    #(period_ns / 5.0);
  endtask

  // ----------------------------------------------------------------------
  // Counters set: per slice a 20-byte frame and a dropped one-word packet
  // ----------------------------------------------------------------------

  logic [127:0] in_words [MAX_WORDS];
  logic [255:0] pkt_rec  [MAX_PACKETS];

  function automatic int pkt_first_word(int p); return int'(pkt_rec[p][31:0]);  endfunction
  function automatic int pkt_words     (int p); return int'(pkt_rec[p][47:32]); endfunction
  function automatic int pkt_last_bytes(int p); return int'(pkt_rec[p][51:48]); endfunction
  function automatic int pkt_slice     (int p); return int'(pkt_rec[p][55:52]); endfunction
  function automatic bit pkt_dropped   (int p); return pkt_rec[p][58];          endfunction
  function automatic logic [63:0] pkt_desc(int p); return pkt_rec[p][127:64];   endfunction

  int good_packet [SLICES];
  int drop_packet [SLICES];

  task automatic load_packets();
    for (int p = 0; p < MAX_PACKETS; p++) begin
      pkt_rec[p] = '0;
    end
    $readmemh("tests/cases/top/counters_words.hex", in_words);
    $readmemh("tests/cases/top/counters_packets.hex", pkt_rec);
    for (int s = 0; s < SLICES; s++) begin
      good_packet[s] = -1;
      drop_packet[s] = -1;
    end
    for (int p = 0; p < MAX_PACKETS && pkt_words(p) != 0; p++) begin
      if (pkt_dropped(p)) begin
        drop_packet[pkt_slice(p)] = p;
      end else begin
        good_packet[pkt_slice(p)] = p;
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      if (good_packet[s] < 0 || drop_packet[s] < 0) begin
        $display("BENCH FAIL: counters set incomplete for slice %0d", s);
        $error("frag_top_preload_tb: packet set");
        $finish;
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Encapsulation stream drivers and MAC frame count
  // ----------------------------------------------------------------------

  int lane_queue [SLICES][$];
  int lane_packet [SLICES];
  int lane_word [SLICES];
  bit lane_busy [SLICES];
  int frames_out = 0;

  always @(posedge clk) begin : lanes
    for (int s = 0; s < SLICES; s++) begin
      if (enc_valid[s] && enc_ready[s] === 1'b1) begin
        if (lane_word[s] == pkt_words(lane_packet[s]) - 1) begin
          lane_busy[s] = 1'b0;
        end else begin
          lane_word[s]++;
        end
      end
      if (!lane_busy[s] && lane_queue[s].size() != 0) begin
        lane_packet[s] = lane_queue[s].pop_front();
        lane_word[s]   = 0;
        lane_busy[s]   = 1'b1;
      end
      if (lane_busy[s]) begin
        enc_valid[s]            <= 1'b1;
        enc_data[128*s +: 128]  <= in_words[pkt_first_word(lane_packet[s]) + lane_word[s]];
        enc_desc[64*s +: 64]    <= pkt_desc(lane_packet[s]);
        enc_bytes[4*s +: 4]     <= 4'(pkt_last_bytes(lane_packet[s]));
        enc_last[s]             <= lane_word[s] == pkt_words(lane_packet[s]) - 1;
      end else begin
        enc_valid[s] <= 1'b0;
        enc_last[s]  <= 1'b0;
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (mac_valid[p] === 1'b1 && mac_ready[p] && mac_last[p] === 1'b1) begin
        frames_out++;
      end
    end
  end

  function automatic bit lanes_idle();
    for (int s = 0; s < SLICES; s++) begin
      if (lane_busy[s] || lane_queue[s].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ----------------------------------------------------------------------
  // AXI4-Lite reads
  // ----------------------------------------------------------------------

  task automatic axi_edge();
    do begin
      @(posedge clk);
    end while (axi_phase !== 1'b1);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit taken;
    int steps;
    taken = 1'b0;
    steps = 0;
    data  = 'x;
    axi_edge();
    forever begin
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        taken = 1'b1;
      end
      if (s_axi_rready && s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        settle();
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b0;
        return;
      end
      if (steps > 100) begin
        fail($sformatf("AXI read of %03h not answered", address));
        settle();
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b0;
        return;
      end
      settle();
      s_axi_arvalid = !taken;
      s_axi_araddr  = address;
      s_axi_rready  = taken;
      steps++;
      axi_edge();
    end
  endtask

  // ----------------------------------------------------------------------
  // Status counters: addresses, names and the bench's expected values
  // ----------------------------------------------------------------------

  // Counter 0 is ALERT_COUNT, then SLICE_PACKETS, SLICE_FRAGMENTS and
  // SLICE_DROPS of each slice in turn
  function automatic logic [11:0] counter_address(int c);
    if (c == 0) begin
      return 12'h010;
    end
    return 12'(12'h100 + 16 * ((c - 1) / 3) + 4 * ((c - 1) % 3));
  endfunction

  function automatic string counter_name(int c);
    string kinds [3] = '{"SLICE_PACKETS", "SLICE_FRAGMENTS", "SLICE_DROPS"};
    if (c == 0) begin
      return "ALERT_COUNT";
    end
    return $sformatf("%s of slice %0d", kinds[(c - 1) % 3], (c - 1) / 3);
  endfunction

  function automatic int step_events(int c);
    if (c == 0) begin
      return ALERT_PULSES;
    end
    case ((c - 1) % 3)
      0:       return GOOD_FRAMES + DROPPED;
      1:       return GOOD_FRAMES;
      default: return DROPPED;
    endcase
  endfunction

  logic [31:0] expected [COUNTERS];

  task automatic check_counters(input string when);
    logic [31:0] data;
    for (int c = 0; c < COUNTERS; c++) begin
      axi_read(counter_address(c), data);
      if (data !== expected[c]) begin
        fail($sformatf("%s reads %08h %s, expected %08h", counter_name(c), data, when, expected[c]));
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // PRELOAD of the counter registers
  // ----------------------------------------------------------------------

  // Deposits count and byte_full of every status counter inside dut. Only
  // the bytes under preload_mask are written, and only the byte_full flags
  // of those bytes, so that a carry out of a byte the design stepped itself
  // still uses the flag that the design set.
  logic [31:0] preload_value [COUNTERS];
  logic [31:0] preload_mask = '0;
  logic        preload_strobe = 1'b0;

  function automatic logic [2:0] full_flags(logic [31:0] value);
    for (int k = 0; k < 3; k++) begin
      full_flags[k] = value[8*k +: 8] == 8'hFF;
    end
  endfunction

  function automatic logic [2:0] flag_mask(logic [31:0] mask);
    for (int k = 0; k < 3; k++) begin
      flag_mask[k] = mask[8*k];
    end
  endfunction

  function automatic logic [31:0] merged(logic [31:0] old_value, logic [31:0] new_value);
    return (old_value & ~preload_mask) | (new_value & preload_mask);
  endfunction

  function automatic logic [2:0] merged_flags(logic [2:0] old_flags, logic [31:0] new_value);
    return (old_flags & ~flag_mask(preload_mask)) | (full_flags(new_value) & flag_mask(preload_mask));
  endfunction

  always @(posedge preload_strobe) begin : preload_alert
    dut.u_regs.u_alert_count.byte_full = merged_flags(dut.u_regs.u_alert_count.byte_full, preload_value[0]);
    dut.u_regs.u_alert_count.count     = merged(dut.u_regs.u_alert_count.count, preload_value[0]);
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_preload
    always @(posedge preload_strobe) begin : preload_slice
      dut.u_regs.g_slice[s].u_packets.byte_full =
        merged_flags(dut.u_regs.g_slice[s].u_packets.byte_full, preload_value[1 + 3 * s]);
      dut.u_regs.g_slice[s].u_packets.count =
        merged(dut.u_regs.g_slice[s].u_packets.count, preload_value[1 + 3 * s]);
      dut.u_regs.g_slice[s].u_fragments.byte_full =
        merged_flags(dut.u_regs.g_slice[s].u_fragments.byte_full, preload_value[2 + 3 * s]);
      dut.u_regs.g_slice[s].u_fragments.count =
        merged(dut.u_regs.g_slice[s].u_fragments.count, preload_value[2 + 3 * s]);
      dut.u_regs.g_slice[s].u_drops.byte_full =
        merged_flags(dut.u_regs.g_slice[s].u_drops.byte_full, preload_value[3 + 3 * s]);
      dut.u_regs.g_slice[s].u_drops.count =
        merged(dut.u_regs.g_slice[s].u_drops.count, preload_value[3 + 3 * s]);
    end
  end

  // The PRELOAD is made between two edges while no event is in flight
  task automatic preload(input logic [31:0] mask);
    settle();
    preload_mask   = mask;
    preload_strobe = 1'b1;
    #(period_ns / 10.0);
    preload_strobe = 1'b0;
    for (int c = 0; c < COUNTERS; c++) begin
      expected[c] = (expected[c] & ~mask) | (preload_value[c] & mask);
    end
  endtask

  // ----------------------------------------------------------------------
  // Events through the ports
  // ----------------------------------------------------------------------

  task automatic drive_events();
    int frames_before;
    int waited;
    frames_before = frames_out;
    for (int i = 0; i < ALERT_PULSES; i++) begin
      settle();
      droop_temp_sensor_pkg::alert_level = 1'b1;
      @(posedge clk);
      settle();
      droop_temp_sensor_pkg::alert_level = 1'b0;
      @(posedge clk);
    end
    repeat (8) @(posedge clk);
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < GOOD_FRAMES; i++) begin
        lane_queue[s].push_back(good_packet[s]);
      end
      for (int i = 0; i < DROPPED; i++) begin
        lane_queue[s].push_back(drop_packet[s]);
      end
    end
    waited = 0;
    while (!lanes_idle() || frames_out - frames_before < SLICES * GOOD_FRAMES) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%0d of %0d frames left in 2,000 cycles", frames_out - frames_before,
                       SLICES * GOOD_FRAMES));
        break;
      end
    end
    if (frames_out - frames_before > SLICES * GOOD_FRAMES) begin
      fail($sformatf("%0d frames left, expected %0d", frames_out - frames_before, SLICES * GOOD_FRAMES));
    end
    // status pulses trail the frames and pass a register on their way
    repeat (64) @(posedge clk);
    for (int c = 0; c < COUNTERS; c++) begin
      expected[c] += 32'(step_events(c));
    end
  endtask

  // ----------------------------------------------------------------------
  // Steps
  // ----------------------------------------------------------------------

  // Every counter is brought to two events below a carry into byte k: the
  // bytes under it read 0xFF..0xFE, byte k reads byte_value, and the bytes
  // above it hold a filler that differs from counter to counter.
  function automatic logic [31:0] below_carry(int c, int k, logic [7:0] byte_value);
    logic [31:0] low;
    logic [31:0] filler;
    low    = (32'd1 << (8 * k)) - 32'd2;
    filler = {4{8'(8'h11 * (c % 15 + 1))}};
    if (k < 3) begin
      filler = filler & ~((32'd1 << (8 * (k + 1))) - 32'd1);
    end else begin
      filler = '0;
    end
    return filler | (32'(byte_value) << (8 * k)) | low;
  endfunction

  // Byte k steps to 0x55, to 0xAA and to 0xFF from whole PRELOADs, and then
  // carries out of 0xFF with only the bytes under it preloaded
  task automatic carry_into_byte(int k);
    logic [7:0] values [3] = '{8'h54, 8'hA9, 8'hFE};
    logic [31:0] low_mask;
    low_mask = (32'd1 << (8 * k)) - 32'd1;
    foreach (values[v]) begin
      for (int c = 0; c < COUNTERS; c++) begin
        preload_value[c] = below_carry(c, k, values[v]);
      end
      preload('1);
      check_counters($sformatf("after the PRELOAD for byte %0d at %02h", k, values[v]));
      drive_events();
      check_counters($sformatf("after a carry into byte %0d from %02h", k, values[v]));
    end
    for (int c = 0; c < COUNTERS; c++) begin
      preload_value[c] = below_carry(c, k, 8'h00);
    end
    preload(low_mask);
    check_counters($sformatf("after the PRELOAD under byte %0d at FF", k));
    drive_events();
    check_counters($sformatf("after a carry out of byte %0d from FF", k));
  endtask

  initial begin
    load_packets();
    for (int c = 0; c < COUNTERS; c++) begin
      expected[c] = '0;
    end
    repeat (12) @(posedge clk);
    settle();
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    repeat (8) @(posedge clk);

    check_counters("after reset");
    for (int k = 1; k < 4; k++) begin
      carry_into_byte(k);
    end

    $display("preload: %0d cycles, %0d frames", cycle, frames_out);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
      $error("frag_top_preload_tb: mismatches");
    end
    $finish;
  end

endmodule
