// ----------------------------------------------------------------------
// frag_top_tb.sv
// Self-checking testbench of the subsystem top
// ----------------------------------------------------------------------

`timescale 1ns/10fs

module frag_top_tb;

  // ----------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------

  localparam int SLICES      = 8;
  localparam int WEST_SLICES = (SLICES + 1) / 2;
  localparam int SCAN_CHAINS = 20 * SLICES + 88;
  localparam int MAX_WORDS   = 16384;
  localparam int MAX_PACKETS = 256;
  localparam int MAX_FRAMES  = 512;
  localparam int DESTS       = 32;
  localparam int NEVER       = 32'h7fff_ffff;

  // Frame buffer and targets (interface specification, sections 4.2 and 5.1)
  localparam int  BUFFER_ROWS    = 64;
  localparam int  BUFFER_FRAMES  = 16;
  localparam int  FIRST_WORD_MAX = 11;
  localparam int  JUMBO_MAX      = 590;
  localparam int  OTHERS_MAX     = 2;
  localparam real PORT_GBPS_MIN  = 400.0;
  localparam real SLICE_GBPS     = 136.0;

  localparam logic [31:0] VERSION_VALUE = 32'h4652_0100;
  localparam logic [31:0] CONFIG_RESET  = 32'h0000_81ff;
  localparam logic [31:0] CONFIG_MASK   = 32'h0000_f1ff;

  // ----------------------------------------------------------------------
  // Ports of the design
  // ----------------------------------------------------------------------

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      axi_rst_n = 1'b0;
  logic [SLICES-1:0]         enc_valid = '0;
  logic [SLICES-1:0]         enc_ready;
  logic [128*SLICES-1:0]     enc_data = '0;
  logic [64*SLICES-1:0]      enc_desc = '0;
  logic [4*SLICES-1:0]       enc_bytes = '0;
  logic [SLICES-1:0]         enc_last = '0;
  logic [SCAN_CHAINS-1:0]    scan_in = '0;
  logic [SCAN_CHAINS-1:0]    scan_out;
  logic                      scan_en = 1'b0;
  logic [1:0]                mac_valid;
  logic [1:0]                mac_ready = 2'b11;
  logic [1023:0]             mac_data;
  logic [127:0]              mac_keep;
  logic [1:0]                mac_last;
  logic                      axi_phase;
  logic                      s_axi_awvalid = 1'b0;
  logic                      s_axi_awready;
  logic [11:0]               s_axi_awaddr = '0;
  logic                      s_axi_wvalid = 1'b0;
  logic                      s_axi_wready;
  logic [31:0]               s_axi_wdata = '0;
  logic [3:0]                s_axi_wstrb = '0;
  logic                      s_axi_bvalid;
  logic                      s_axi_bready = 1'b0;
  logic [1:0]                s_axi_bresp;
  logic                      s_axi_arvalid = 1'b0;
  logic                      s_axi_arready;
  logic [11:0]               s_axi_araddr = '0;
  logic                      s_axi_rvalid;
  logic                      s_axi_rready = 1'b0;
  logic [31:0]               s_axi_rdata;
  logic [1:0]                s_axi_rresp;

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

  string test_name = "workload";
  string set_name  = "workload";
  real   period_ns = 0.941;
  int    seed      = 1;
  bit    verbose   = 1'b0;
  int    trace_from = 0;
  int    trace_to   = -1;
  int    errors    = 0;
  int    max_errors = 10;
  int    cycle     = 1;
  int    gap_frames [2];
  int    gap_cycles [2];

  function automatic void fail(string message);
    errors++;
    if (errors <= max_errors) begin
      $display("MISMATCH cycle %0d: %s", cycle, message);
    end
    if (errors == max_errors) begin
      $display("BENCH FAIL: %0d mismatches, run stopped", errors);
      $error("frag_top_tb: mismatches");
      $finish;
    end
  endfunction

  function automatic void finish_run();
    for (int p = 0; p < 2; p++) begin
      $display("MAC port %0d: mac_valid low inside %0d of %0d frames, %0d cycles in all", p,
               gap_frames[p], port_frames[p], gap_cycles[p]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
      $error("frag_top_tb: mismatches");
    end
    $finish;
  endfunction

  // Clock from the period plusarg
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("BENCH FAIL: no +period_ns");
      $error("frag_top_tb: no period");
      $finish;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Watchdog; the counter run raises the limit for its long counts
  int watchdog_cycles = 60000;

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    $display("BENCH FAIL: watchdog after %0d cycles", watchdog_cycles);
    $error("frag_top_tb: watchdog");
    $finish;
  end

  // ----------------------------------------------------------------------
  // Packet set tables from the generator
  // ----------------------------------------------------------------------

  logic [127:0] in_words  [MAX_WORDS];
  logic [255:0] pkt_rec   [MAX_PACKETS];
  logic [63:0]  frm_rec   [MAX_FRAMES];
  logic [127:0] exp_words [MAX_WORDS];
  int           packet_count;
  int           slice_packets [SLICES][$];

  function automatic int  pkt_first_word (int p); return int'(pkt_rec[p][31:0]);    endfunction
  function automatic int  pkt_words      (int p); return int'(pkt_rec[p][47:32]);   endfunction
  function automatic int  pkt_last_bytes (int p); return int'(pkt_rec[p][51:48]);   endfunction
  function automatic int  pkt_slice      (int p); return int'(pkt_rec[p][55:52]);   endfunction
  function automatic bit  pkt_cut        (int p); return pkt_rec[p][56];            endfunction
  function automatic bit  pkt_ipv6       (int p); return pkt_rec[p][57];            endfunction
  function automatic bit  pkt_dropped    (int p); return pkt_rec[p][58];            endfunction
  function automatic int  pkt_cause      (int p); return int'(pkt_rec[p][60:59]);   endfunction
  function automatic logic [63:0] pkt_desc (int p); return pkt_rec[p][127:64];      endfunction
  function automatic int  pkt_first_frame(int p); return int'(pkt_rec[p][159:128]); endfunction
  function automatic int  pkt_frames     (int p); return int'(pkt_rec[p][175:160]); endfunction
  function automatic int  pkt_offset     (int p); return int'(pkt_rec[p][183:176]); endfunction
  function automatic int  pkt_hlen       (int p); return int'(pkt_rec[p][191:184]); endfunction
  function automatic int  pkt_dest       (int p); return int'(pkt_rec[p][95:91]);   endfunction

  function automatic int  frm_first_word (int f); return int'(frm_rec[f][31:0]);    endfunction
  function automatic int  frm_words      (int f); return int'(frm_rec[f][47:32]);   endfunction
  function automatic int  frm_length     (int f);
    int valid;
    valid = int'(frm_rec[f][51:48]);
    return 16 * (frm_words(f) - 1) + ((valid == 0) ? 16 : valid);
  endfunction

  task automatic load_set(string name);
    string prefix;
    prefix = {"tests/cases/top/", name, "_"};
    for (int index = 0; index < MAX_PACKETS; index++) begin
      pkt_rec[index] = '0;
    end
    $readmemh({prefix, "words.hex"}, in_words);
    $readmemh({prefix, "packets.hex"}, pkt_rec);
    $readmemh({prefix, "frames.hex"}, frm_rec);
    $readmemh({prefix, "expect.hex"}, exp_words);
    packet_count = 0;
    while (packet_count < MAX_PACKETS && pkt_words(packet_count) != 0) begin
      slice_packets[pkt_slice(packet_count)].push_back(packet_count);
      packet_count++;
    end
    if (packet_count == 0) begin
      fail({"packet set ", name, " is empty or missing"});
      finish_run();
    end
  endtask

  // ----------------------------------------------------------------------
  // Reset timeline
  // ----------------------------------------------------------------------

  // A reset input changed just after edge n acts from edge n + 3 on, and
  // stops acting at edge n + 3 after it rises (two synchronizer flops).
  int  core_start     = 3;
  int  core_end       = NEVER;
  int  axi_start      = 3;
  int  axi_end        = NEVER;
  int  first_start    = 3;
  int  core_resets    = 0;

  function automatic bit core_acting(int edge_number);
    return edge_number >= core_start && edge_number < core_end;
  endfunction

  function automatic bit axi_acting(int edge_number);
    return edge_number >= axi_start && edge_number < axi_end;
  endfunction

  function automatic bit slave_resetting(int edge_number);
    return core_acting(edge_number) || axi_acting(edge_number);
  endfunction

  // Outputs that a reset holds low are judged one edge after it starts to
  // act (two for the AXI reset alone, whose registers take it at an AXI
  // edge) through the last edge at which it acts.
  function automatic bit core_quiet(int edge_number);
    return edge_number >= core_start + 1 && edge_number < core_end;
  endfunction

  function automatic bit axi_quiet(int edge_number);
    return core_quiet(edge_number) || (edge_number >= axi_start + 2 && edge_number < axi_end);
  endfunction

  // Inputs driven from the run tasks change a fifth of a period after an
  // edge, so that no process at the edge sees them early.
  task automatic settle();
    #(period_ns / 5.0);
  endtask

  // Changes reset inputs just after the next edge
  task automatic apply_resets(input bit change_core, input bit core_level,
                              input bit change_axi, input bit axi_level);
    @(posedge clk);
    if (change_core) begin
      if (!core_level) begin
        core_start = cycle + 3;
        core_end   = NEVER;
      end else begin
        core_end = cycle + 3;
      end
    end
    if (change_axi) begin
      if (!axi_level) begin
        axi_start = cycle + 3;
        axi_end   = NEVER;
      end else begin
        axi_end = cycle + 3;
      end
    end
    settle();
    if (change_core) rst_n = core_level;
    if (change_axi) axi_rst_n = axi_level;
  endtask

  // Sensor readings change between edges, so the model takes them at the next one
  task automatic sensor_alert(input logic level);
    settle();
    droop_temp_sensor_pkg::alert_level = level;
  endtask

  task automatic sensor_codes(input logic [5:0] droop, input logic [9:0] temperature, input int period);
    settle();
    droop_temp_sensor_pkg::droop_code  = droop;
    droop_temp_sensor_pkg::temp_code   = temperature;
    droop_temp_sensor_pkg::temp_period = period;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_edge(int edge_number);
    while (cycle < edge_number) @(posedge clk);
  endtask

  // Both resets from time 0, the power-on case
  task automatic power_on(int length);
    rst_n      = 1'b0;
    axi_rst_n  = 1'b0;
    core_start = 3;
    axi_start  = 3;
    wait_edge(length - 1);
    apply_resets(1'b1, 1'b1, 1'b1, 1'b1);
    wait_edge(core_end);
  endtask

  // ----------------------------------------------------------------------
  // Bench state shared by the stream drivers and monitors
  // ----------------------------------------------------------------------

  int          send_queue   [SLICES][$];
  bit          lane_busy    [SLICES];
  bit          lane_present [SLICES];
  int          lane_done    [SLICES];
  int          lane_first_edge [SLICES];
  int          lane_last_edge  [SLICES];
  int          lane_packet  [SLICES];
  int          lane_word    [SLICES];
  int          lane_idle_pct = 0;
  int          lane_accepted [SLICES];

  int          exp_packet   [SLICES][$];
  int          exp_frame    [SLICES][$];
  int          exp_index    [SLICES][$];
  int          slice_packet_id [SLICES];

  int          count_packets   [SLICES];
  int          count_fragments [SLICES];
  int          count_drops     [SLICES];
  logic [2:0]  count_causes    [SLICES];

  int unsigned id_value_q [DESTS][$];
  bit          id_v6_q    [DESTS][$];
  int          id_slice_q [DESTS][$];
  int unsigned id_last    [SLICES][DESTS];
  bit          id_last_valid [SLICES][DESTS];
  bit          id_order_check = 1'b1;

  int          mac_ready_pct = 100;
  bit          mac_hold_low  [2];
  bit          in_frame      [2];
  int          frame_slice   [2];
  int          frame_beat    [2];
  int          frame_rows    [2];
  bit          frame_gap     [2];
  logic [7:0]  frame_header  [2][128];
  bit          pending       [2];
  logic [511:0] pending_data [2];
  logic [63:0] pending_keep  [2];
  logic        pending_last  [2];
  int          port_frames   [2];
  int          last_beat_edge [2];

  // Per slice since the last core reset: frames started and rows taken at its MAC port
  int          mac_frames    [SLICES];
  int          mac_rows      [SLICES];
  int          mac_done      [SLICES];

  // Rate window of section 5.1: beats of each port, and each slice's first
  // and last beat
  bit          window_on = 1'b0;
  int          window_first [SLICES];
  int          window_last  [SLICES];
  int          window_edge  [2][$];
  int          window_bytes [2][$];

  int          cfg_disabled_from [SLICES];
  int          cfg_disabled_to   [SLICES];

  // The slice ports inside the top are seen only in a build that binds
  // tb/frag_top_probe.sv into the bench, which fills frag_top_probe_pkg;
  // the sign-off build leaves frag_top_probe_pkg::present low.
  bit          probes = 1'b0;
  int          probe_rows    [SLICES];
  int          probe_frames  [SLICES];
  int          probe_partial [SLICES];
  int          probe_frame_words [SLICES];
  bit          probe_ready_last [SLICES];
  int          probe_ready_falls [SLICES];
  int          probe_low_edge    [SLICES];
  int          probe_first_hold  [SLICES];
  int          keep_from         [SLICES];
  int          keep_others       [SLICES];
  int          keep_lows         [SLICES];
  int          keep_lag_worst = 0;
  int          full_rows_lows = 0;
  int          full_frames_lows = 0;
  bit          watch_slice   [SLICES];
  int          watch_from    [SLICES];
  int          watch_others  [SLICES];
  int          watch_others_min [SLICES];
  int          first_word_limit = FIRST_WORD_MAX;
  int          jumbo_limit      = JUMBO_MAX;
  int          watch_frames  [SLICES];
  bit          watch_first   [SLICES];
  int          worst_first_word = -1;
  int          worst_jumbo      = -1;
  int          stall_from = NEVER;
  int          stall_to   = NEVER;

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      lane_busy[s]        = 1'b0;
      lane_present[s]     = 1'b0;
      lane_done[s]        = 0;
      lane_first_edge[s]  = 0;
      lane_last_edge[s]   = 0;
      lane_packet[s]      = 0;
      lane_word[s]        = 0;
      lane_accepted[s]    = 0;
      slice_packet_id[s]  = 0;
      count_packets[s]    = 0;
      count_fragments[s]  = 0;
      count_drops[s]      = 0;
      count_causes[s]     = '0;
      mac_frames[s]       = 0;
      mac_rows[s]         = 0;
      mac_done[s]         = 0;
      window_first[s]     = NEVER;
      window_last[s]      = NEVER;
      probe_rows[s]       = 0;
      probe_frames[s]     = 0;
      probe_partial[s]    = 0;
      probe_frame_words[s] = 0;
      probe_ready_last[s] = 1'b0;
      probe_ready_falls[s] = 0;
      probe_low_edge[s]   = -NEVER;
      probe_first_hold[s] = NEVER;
      keep_from[s]        = -1;
      keep_others[s]      = 0;
      keep_lows[s]        = 0;
      watch_slice[s]      = 1'b0;
      watch_from[s]       = -1;
      watch_others[s]     = 0;
      watch_others_min[s] = 0;
      watch_frames[s]     = 0;
      watch_first[s]      = 1'b0;
      for (int d = 0; d < DESTS; d++) begin
        id_last[s][d]       = 0;
        id_last_valid[s][d] = 1'b0;
      end
      cfg_disabled_from[s] = NEVER;
      cfg_disabled_to[s]   = NEVER;
    end
    for (int p = 0; p < 2; p++) begin
      mac_hold_low[p]    = 1'b0;
      in_frame[p]        = 1'b0;
      frame_slice[p]     = 0;
      frame_beat[p]      = 0;
      frame_rows[p]      = 0;
      frame_gap[p]       = 1'b0;
      last_beat_edge[p]  = 0;
      pending[p]         = 1'b0;
      pending_data[p]    = '0;
      pending_keep[p]    = '0;
      pending_last[p]    = 1'b0;
      port_frames[p]     = 0;
      gap_frames[p]      = 0;
      gap_cycles[p]      = 0;
      for (int b = 0; b < 128; b++) begin
        frame_header[p][b] = '0;
      end
    end
  end

  function automatic int port_of(int s);
    return (s < WEST_SLICES) ? 0 : 1;
  endfunction

  function automatic bit slice_in_port(int s, int p);
    return s >= 0 && s < SLICES && port_of(s) == p;
  endfunction

  // Everything in the slices, frame buffers, merges and allocator is lost
  // at a core reset, and packets not yet started are taken back
  function automatic void core_reset_flush();
    for (int s = 0; s < SLICES; s++) begin
      lane_busy[s] = 1'b0;
      send_queue[s].delete();
      exp_packet[s].delete();
      exp_frame[s].delete();
      exp_index[s].delete();
      count_packets[s]   = 0;
      count_fragments[s] = 0;
      count_drops[s]     = 0;
      count_causes[s]    = '0;
      mac_frames[s]      = 0;
      mac_rows[s]        = 0;
      mac_done[s]        = 0;
      probe_rows[s]      = 0;
      probe_frames[s]    = 0;
      probe_partial[s]   = 0;
      probe_frame_words[s] = 0;
      probe_low_edge[s]  = -NEVER;
      keep_from[s]       = -1;
      watch_from[s]      = -1;
      watch_first[s]     = 1'b0;
      for (int d = 0; d < DESTS; d++) begin
        id_last_valid[s][d] = 1'b0;
      end
      cfg_disabled_from[s] = NEVER;
      cfg_disabled_to[s]   = NEVER;
    end
    for (int d = 0; d < DESTS; d++) begin
      id_value_q[d].delete();
      id_v6_q[d].delete();
      id_slice_q[d].delete();
    end
    for (int p = 0; p < 2; p++) begin
      in_frame[p] = 1'b0;
      pending[p]  = 1'b0;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Encapsulation stream drivers
  // ----------------------------------------------------------------------

  function automatic void lane_drive(int s);
    int p;
    int word;
    p    = lane_packet[s];
    word = lane_word[s];
    enc_valid[s] <= 1'b1;
    enc_data[128*s +: 128] <= in_words[pkt_first_word(p) + word];
    enc_last[s] <= (word == pkt_words(p) - 1);
    // Descriptor and byte count are don't-care where the specification ignores them
    enc_desc[64*s +: 64] <= (word == 0) ? pkt_desc(p) : {$urandom, $urandom};
    enc_bytes[4*s +: 4] <= (word == pkt_words(p) - 1) ? 4'(pkt_last_bytes(p)) : 4'($urandom);
  endfunction

  function automatic void packet_accepted(int s, int p, int edge_number);
    int first;
    count_packets[s]++;
    lane_last_edge[s] = edge_number;
    if (pkt_dropped(p)) begin
      count_drops[s]++;
      count_causes[s][pkt_cause(p)] = 1'b1;
      return;
    end
    // Latency of a packet sent to an idle slice (section 5.1, last paragraph)
    if (watch_slice[s]) begin
      if (exp_packet[s].size() != 0 || watch_from[s] >= 0) begin
        fail($sformatf("slice %0d was not idle when its latency packet %0d arrived", s, p));
      end
      watch_from[s]   = edge_number;
      watch_others[s] = 0;
      watch_others_min[s] = SLICES;
      watch_frames[s] = pkt_frames(p);
      watch_first[s]  = 1'b1;
    end
    first = pkt_first_frame(p);
    for (int k = 0; k < pkt_frames(p); k++) begin
      exp_packet[s].push_back(p);
      exp_frame[s].push_back(first + k);
      exp_index[s].push_back(k);
    end
  endfunction

  function automatic void lane_step(int s, int edge_number);
    bit transfer;
    bit started;
    transfer = enc_valid[s] && enc_ready[s] === 1'b1;
    started  = lane_busy[s] && lane_word[s] != 0;

    // Held low by the core reset, and by a disabled slice between packets
    if (core_quiet(edge_number) && enc_ready[s] !== 1'b0) begin
      fail($sformatf("enc_ready[%0d] high during core reset", s));
    end
    if (edge_number > cfg_disabled_from[s] && edge_number < cfg_disabled_to[s]
        && !started && enc_ready[s] !== 1'b0) begin
      fail($sformatf("enc_ready[%0d] high between packets with the slice disabled", s));
    end

    if (core_acting(edge_number)) begin
      lane_busy[s]    = 1'b0;
      lane_present[s] = 1'b0;
      lane_word[s]    = 0;
      enc_valid[s] <= 1'b0;
      return;
    end

    if (transfer) begin
      lane_accepted[s]++;
      lane_present[s] = 1'b0;
      if (lane_word[s] == 0) begin
        lane_first_edge[s] = edge_number;
      end
      if (lane_word[s] == pkt_words(lane_packet[s]) - 1) begin
        packet_accepted(s, lane_packet[s], edge_number);
        lane_busy[s] = 1'b0;
        lane_word[s] = 0;
        lane_done[s]++;
      end else begin
        lane_word[s]++;
      end
    end

    if (!lane_busy[s] && send_queue[s].size() != 0 && $urandom_range(99) >= lane_idle_pct) begin
      lane_packet[s] = send_queue[s].pop_front();
      lane_word[s]   = 0;
      lane_busy[s]   = 1'b1;
    end
    if (lane_busy[s] && !lane_present[s] && $urandom_range(99) >= lane_idle_pct) begin
      lane_present[s] = 1'b1;
      lane_drive(s);
    end else if (!lane_present[s]) begin
      enc_valid[s] <= 1'b0;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Slice ports inside the top
  // ----------------------------------------------------------------------

  // out_ready is low only in a cycle in which the buffer cannot take a word
  // (section 5.1): the row register holds a complete row, the staging
  // register is occupied, and the row cannot be written because the SRAMs
  // hold 64 rows or 16 frames, or because a due read keeps its cycle. The
  // bench counts what the slice handed over and the MAC port has not yet
  // taken, which also holds what the port's output stage took. With 16
  // records the staging register holds the last row of a 17th frame (design
  // specification, section 3.2).
  localparam int HOLD_LAG   = 3;
  localparam int KEEP_BEATS = 4;

  function automatic bit buffer_full(int s);
    int rows;
    int frames;
    rows   = probe_rows[s] - mac_rows[s];
    frames = probe_frames[s] - mac_done[s];
    return rows >= BUFFER_ROWS + 2 || frames >= BUFFER_FRAMES + 1;
  endfunction

  // A due read keeps its cycle only while the frame read is complete and
  // another buffer of the port holds its slice. The holding flags reach
  // the read's choice through registers, so a slice held up to HOLD_LAG
  // edges before counts.
  function automatic int other_held_lag(int s, int edge_number);
    int lag;
    lag = NEVER;
    for (int other = 0; other < SLICES; other++) begin
      if (other != s && slice_in_port(other, port_of(s))
          && edge_number - probe_low_edge[other] < lag) begin
        lag = edge_number - probe_low_edge[other];
      end
    end
    return lag;
  endfunction

  // The read that kept its cycle is of this slice's frame: its beat leaves
  // behind at most the port's output stage of other beats
  function automatic void keep_beat(int port, int sent_by);
    for (int s = 0; s < SLICES; s++) begin
      if (keep_from[s] >= 0 && slice_in_port(s, port)) begin
        if (sent_by == s) begin
          keep_from[s] = -1;
        end else begin
          keep_others[s]++;
          if (keep_others[s] > KEEP_BEATS) begin
            fail($sformatf("slice %0d out_ready low at cycle %0d for a read of its buffer, but %0d beats of other slices left first",
                           s, keep_from[s], keep_others[s]));
            keep_from[s] = -1;
          end
        end
      end
    end
  endfunction

  function automatic void probe_summary();
    int lows;
    lows = 0;
    for (int s = 0; s < SLICES; s++) begin
      lows += keep_lows[s];
      if (keep_from[s] >= 0) begin
        fail($sformatf("slice %0d out_ready low at cycle %0d for a read of its buffer, but no beat of it left after",
                       s, keep_from[s]));
      end
    end
    $display("slice ports: out_ready low in %0d cycles with 66 rows or more held, %0d with 17 frames or more",
             full_rows_lows, full_frames_lows);
    $display("slice ports: out_ready low in %0d cycles for a read that kept its cycle, other slice held up to %0d edges before",
             lows, keep_lag_worst);
  endfunction

  function automatic void ready_check(int s, int edge_number);
    int rows;
    int lag;
    rows = probe_rows[s] - mac_rows[s];
    if (probe_partial[s] != 0 || rows < 2) begin
      fail($sformatf("slice %0d out_ready low with %0d words in its row register and %0d rows held",
                     s, probe_partial[s], rows));
      return;
    end
    if (buffer_full(s)) begin
      if (rows >= BUFFER_ROWS + 2) full_rows_lows++;
      if (probe_frames[s] - mac_done[s] >= BUFFER_FRAMES + 1) full_frames_lows++;
      return;
    end
    lag = other_held_lag(s, edge_number);
    if (lag > HOLD_LAG || probe_frames[s] <= mac_done[s]) begin
      fail($sformatf("slice %0d out_ready low with %0d rows and %0d frames in its buffer, no complete frame or other slice held (%0d edges ago)",
                     s, rows, probe_frames[s] - mac_done[s], lag));
      return;
    end
    keep_lows[s]++;
    if (lag > keep_lag_worst) keep_lag_worst = lag;
    if (!(in_frame[port_of(s)] && frame_slice[port_of(s)] == s) && keep_from[s] < 0) begin
      keep_from[s]   = edge_number;
      keep_others[s] = 0;
    end
  endfunction

  // Slices of the same port with a packet to send or a frame not yet on
  // their MAC port
  function automatic int others_sending(int s);
    int count;
    count = 0;
    for (int other = 0; other < SLICES; other++) begin
      if (other != s && slice_in_port(other, port_of(s))
          && (lane_busy[other] || send_queue[other].size() != 0 || exp_packet[other].size() != 0)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void probe_step(int s, int edge_number);
    logic valid;
    logic ready;
    logic last;
    valid = frag_top_probe_pkg::out_valid[s];
    ready = frag_top_probe_pkg::out_ready[s];
    last  = frag_top_probe_pkg::out_last[s];

    if (core_acting(edge_number) || edge_number < first_start) begin
      probe_ready_last[s] = 1'b0;
      return;
    end

    // The stall acts at the slice's port (sections 4.7 and 5.3)
    if (edge_number >= stall_from && edge_number <= stall_to && valid !== 1'b0) begin
      fail($sformatf("slice %0d out_valid high %0d cycles after the sensor's alert rose",
                     s, edge_number - stall_from + 3));
    end

    // The latency targets hold while the port is not saturated
    if (watch_from[s] >= 0) begin
      int others;
      others = others_sending(s);
      if (others > watch_others[s]) watch_others[s] = others;
      if (others < watch_others_min[s]) watch_others_min[s] = others;
    end

    // The first cycle after a reset is free
    if (ready !== 1'b1) begin
      if (probe_ready_last[s]) begin
        probe_ready_falls[s]++;
      end
      if (edge_number > core_end) begin
        ready_check(s, edge_number);
      end
      probe_low_edge[s] = edge_number;
      if (probe_first_hold[s] == NEVER && edge_number > core_end) begin
        probe_first_hold[s] = edge_number;
      end
    end
    probe_ready_last[s] = (ready === 1'b1);

    if (watch_first[s] && valid === 1'b1) begin
      int latency;
      latency = edge_number - watch_from[s];
      watch_first[s] = 1'b0;
      if (latency > worst_first_word) worst_first_word = latency;
      $display("slice %0d: first word offered %0d cycles after the last input word", s, latency);
      if (latency > first_word_limit) begin
        fail($sformatf("slice %0d first word offered %0d cycles after the last input word, limit %0d",
                       s, latency, first_word_limit));
      end
    end

    if (valid === 1'b1 && ready === 1'b1) begin
      probe_partial[s]++;
      probe_frame_words[s] = (last === 1'b1) ? 0 : probe_frame_words[s] + 1;
      if (probe_partial[s] == 4 || last === 1'b1) begin
        probe_rows[s]++;
        probe_partial[s] = 0;
      end
      if (last === 1'b1) begin
        probe_frames[s]++;
        if (watch_from[s] >= 0) begin
          watch_frames[s]--;
          if (watch_frames[s] == 0) begin
            int latency;
            latency = edge_number - watch_from[s];
            watch_from[s] = -1;
            if (latency > worst_jumbo) worst_jumbo = latency;
            $display("slice %0d: last frame word taken %0d cycles after the last input word, with %0d to %0d other slices of its port sending",
                     s, latency, watch_others_min[s], watch_others[s]);
            if (watch_others[s] > OTHERS_MAX) begin
              fail($sformatf("slice %0d: %0d other slices of its port sent during its latency packet, at most %0d allowed",
                             s, watch_others[s], OTHERS_MAX));
            end
            if (latency > jumbo_limit) begin
              fail($sformatf("slice %0d took %0d cycles from the last input word to the last output word, limit %0d",
                             s, latency, jumbo_limit));
            end
          end
        end
      end
    end
  endfunction

  // ----------------------------------------------------------------------
  // MAC stream monitors
  // ----------------------------------------------------------------------

  function automatic int frame_row_count(int f);
    return (frm_length(f) + 63) / 64;
  endfunction

  // Row k of frame f as the model gives it, zero past the frame's end
  function automatic logic [511:0] expected_beat(int f, int beat);
    logic [511:0] value;
    value = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (4 * beat + lane < frm_words(f)) begin
        value[128*lane +: 128] = exp_words[frm_first_word(f) + 4 * beat + lane];
      end
    end
    return value;
  endfunction

  function automatic logic [63:0] expected_keep(int f, int beat);
    logic [63:0] value;
    for (int b = 0; b < 64; b++) begin
      value[b] = (64 * beat + b < frm_length(f));
    end
    return value;
  endfunction

  // The identification (and so the IPv4 header checksum) of a cut packet
  // is the allocator's, which the model does not know
  function automatic bit masked_byte(int p, int position);
    int offset;
    offset = pkt_offset(p);
    if (!pkt_cut(p)) begin
      return 1'b0;
    end
    if (pkt_ipv6(p)) begin
      return position >= offset + 44 && position <= offset + 47;
    end
    return position == offset + 4 || position == offset + 5
        || position == offset + 10 || position == offset + 11;
  endfunction

  function automatic logic [511:0] ignored_bits(int p, int beat);
    logic [511:0] value;
    value = '0;
    if (pkt_cut(p) && beat < 2) begin
      for (int b = 0; b < 64; b++) begin
        if (masked_byte(p, 64 * beat + b)) begin
          value[8*b +: 8] = 8'hff;
        end
      end
    end
    return value;
  endfunction

  function automatic int differing_bytes(logic [511:0] difference, output int first);
    int count;
    count = 0;
    first = -1;
    for (int b = 0; b < 64; b++) begin
      if (difference[8*b +: 8] != 8'h00) begin
        if (first < 0) first = b;
        count++;
      end
    end
    return count;
  endfunction

  // A new frame on a port is the next frame due from one of its slices;
  // the slice is the one whose next frame its first beat matches
  function automatic void frame_start(int port, logic [511:0] data, int edge_number);
    int best;
    int best_count;
    best = -1;
    best_count = 65;
    for (int s = 0; s < SLICES; s++) begin
      if (slice_in_port(s, port) && exp_packet[s].size() != 0) begin
        int count;
        int first;
        count = differing_bytes((data ^ expected_beat(exp_frame[s][0], 0))
                                & ~ignored_bits(exp_packet[s][0], 0), first);
        if (count < best_count) begin
          best = s;
          best_count = count;
        end
      end
    end
    in_frame[port]    = 1'b1;
    frame_slice[port] = best;
    frame_beat[port]  = 0;
    frame_gap[port]   = 1'b0;
    if (best < 0) begin
      fail($sformatf("MAC port %0d started a frame with no frame due from its slices", port));
      return;
    end
    frame_rows[port] = frame_row_count(exp_frame[best][0]);
    // A frame that fits the buffer leaves only once its slice has sent it whole
    if (probes && frame_rows[port] <= BUFFER_ROWS && probe_frames[best] <= mac_frames[best]) begin
      fail($sformatf("MAC port %0d started frame %0d of slice %0d before the slice sent its last word",
                     port, exp_frame[best][0], best));
    end
    mac_frames[best]++;
  endfunction

  function automatic int unsigned header_sum(int port, int offset, int length);
    int unsigned total;
    total = 0;
    for (int b = offset; b < offset + length; b += 2) begin
      total += {frame_header[port][b], frame_header[port][b + 1]};
    end
    while (total > 32'hffff) begin
      total = (total & 32'hffff) + (total >> 16);
    end
    return total;
  endfunction

  function automatic void frame_end(int port, int edge_number);
    int s;
    int p;
    int f;
    int k;
    int offset;
    int dest;
    int unsigned id;
    s      = frame_slice[port];
    p      = exp_packet[s][0];
    f      = exp_frame[s][0];
    k      = exp_index[s][0];
    offset = pkt_offset(p);
    dest   = pkt_dest(p);

    if (pkt_cut(p)) begin
      if (pkt_ipv6(p)) begin
        id = {frame_header[port][offset + 44], frame_header[port][offset + 45],
              frame_header[port][offset + 46], frame_header[port][offset + 47]};
      end else begin
        id = {16'h0, frame_header[port][offset + 4], frame_header[port][offset + 5]};
        if (header_sum(port, offset, pkt_hlen(p)) != 32'hffff) begin
          fail($sformatf("slice %0d packet %0d fragment %0d: IPv4 header checksum wrong", s, p, k));
        end
      end
      if (k == 0) begin
        slice_packet_id[s] = int'(id);
        // A slice's identifiers for one destination rise in packet order
        if (id_order_check && id_last_valid[s][dest]) begin
          int unsigned step;
          step = (id - id_last[s][dest]) & 32'hffff;
          if (step == 0 || step > 32'h7fff) begin
            fail($sformatf("slice %0d identifier %0h for destination %0d does not follow %0h",
                           s, id, dest, id_last[s][dest]));
          end
        end
        id_last[s][dest]       = id;
        id_last_valid[s][dest] = 1'b1;
        id_value_q[dest].push_back(id);
        id_v6_q[dest].push_back(pkt_ipv6(p));
        id_slice_q[dest].push_back(s);
      end else if (int'(id) != slice_packet_id[s]) begin
        fail($sformatf("slice %0d packet %0d fragment %0d identifier %0h, fragment 0 had %0h",
                       s, p, k, id, slice_packet_id[s]));
      end
    end

    count_fragments[s]++;
    mac_done[s]++;
    port_frames[port]++;
    exp_packet[s].pop_front();
    exp_frame[s].pop_front();
    exp_index[s].pop_front();
    in_frame[port] = 1'b0;
  endfunction

  function automatic void beat_check(int port, logic [511:0] data, logic [63:0] keep, logic last,
                                     int edge_number);
    int s;
    int p;
    int f;
    int beat;
    int first;
    logic [511:0] expected;
    logic [63:0] keep_expected;
    if (!in_frame[port]) begin
      frame_start(port, data, edge_number);
    end
    last_beat_edge[port] = edge_number;
    s = frame_slice[port];
    if (s < 0) begin
      // Beats of a frame that was not due are skipped through its last beat
      if (last === 1'b1) in_frame[port] = 1'b0;
      return;
    end

    p        = exp_packet[s][0];
    f        = exp_frame[s][0];
    beat     = frame_beat[port];
    expected = expected_beat(f, beat);
    keep_expected = expected_keep(f, beat);
    if (differing_bytes((data ^ expected) & ~ignored_bits(p, beat), first) != 0) begin
      fail($sformatf("MAC port %0d slice %0d packet %0d frame %0d beat %0d: byte %0d is %02h, expected %02h",
                     port, s, p, f, beat, 64 * beat + first, data[8*first +: 8], expected[8*first +: 8]));
      if (verbose) begin
        $display("  beat     %0128h", data);
        $display("  expected %0128h", expected);
      end
    end
    if (keep !== keep_expected) begin
      fail($sformatf("MAC port %0d frame %0d beat %0d: mac_keep %016h, expected %016h",
                     port, f, beat, keep, keep_expected));
    end
    if (last !== (beat == frame_rows[port] - 1)) begin
      fail($sformatf("MAC port %0d frame %0d beat %0d of %0d: mac_last %b", port, f, beat,
                     frame_rows[port], last));
    end
    if (beat < 2) begin
      for (int b = 0; b < 64; b++) begin
        frame_header[port][64 * beat + b] = data[8*b +: 8];
      end
    end
    if (window_on) begin
      window_edge[port].push_back(edge_number);
      window_bytes[port].push_back($countones(keep));
      if (window_first[s] == NEVER) window_first[s] = edge_number;
      window_last[s] = edge_number;
    end
    if (probes) begin
      keep_beat(port, s);
    end
    mac_rows[s]++;
    frame_beat[port]++;
    if (beat == frame_rows[port] - 1) begin
      frame_end(port, edge_number);
    end
  endfunction

  function automatic void port_step(int port, int edge_number);
    logic        valid;
    logic [511:0] data;
    logic [63:0] keep;
    logic        last;
    valid = mac_valid[port];
    data  = mac_data[512*port +: 512];
    keep  = mac_keep[64*port +: 64];
    last  = mac_last[port];

    if (core_quiet(edge_number) && valid !== 1'b0) begin
      fail($sformatf("mac_valid[%0d] high during core reset", port));
    end
    if (core_acting(edge_number) || edge_number < first_start) begin
      in_frame[port] = 1'b0;
      pending[port]  = 1'b0;
      return;
    end

    // Valid holds, with the beat unchanged, until the transfer
    if (pending[port]) begin
      if (valid !== 1'b1) begin
        fail($sformatf("mac_valid[%0d] fell without a transfer", port));
      end else if (data !== pending_data[port] || keep !== pending_keep[port]
                   || last !== pending_last[port]) begin
        fail($sformatf("MAC port %0d beat changed while waiting for mac_ready", port));
      end
    end

    // mac_valid may fall between two beats of a frame (section 5.1); such
    // gaps are counted for the record only
    if (in_frame[port] && frame_slice[port] >= 0 && valid !== 1'b1) begin
      gap_cycles[port]++;
      if (!frame_gap[port]) begin
        frame_gap[port] = 1'b1;
        gap_frames[port]++;
      end
    end

    if (valid === 1'b1 && mac_ready[port]) begin
      beat_check(port, data, keep, last, edge_number);
      pending[port] = 1'b0;
    end else begin
      pending[port]      = (valid === 1'b1);
      pending_data[port] = data;
      pending_keep[port] = keep;
      pending_last[port] = last;
    end

    if (mac_hold_low[port]) begin
      mac_ready[port] <= 1'b0;
    end else begin
      mac_ready[port] <= ($urandom_range(99) < mac_ready_pct);
    end
  endfunction

  // Rate of a port over edges start to stop, as section 5.1 counts it
  function automatic real span_gbps(int port, int start, int stop);
    longint bytes;
    bytes = 0;
    foreach (window_edge[port][i]) begin
      if (window_edge[port][i] >= start && window_edge[port][i] <= stop) begin
        bytes += window_bytes[port][i];
      end
    end
    if (stop <= start) begin
      return 0.0;
    end
    return bytes * 8.0 * 1.0625 / (stop - start + 1);
  endfunction

  // Rate of a port from the first cycle by which every slice has sent a
  // beat to the first in which a slice sent its last
  function automatic real window_gbps(int port, output int start, output int stop);
    start = 0;
    stop  = NEVER;
    for (int s = 0; s < SLICES; s++) begin
      if (window_first[s] > start) start = window_first[s];
      if (window_last[s] < stop) stop = window_last[s];
    end
    return span_gbps(port, start, stop);
  endfunction

  function automatic void window_clear();
    for (int s = 0; s < SLICES; s++) begin
      window_first[s] = NEVER;
      window_last[s]  = NEVER;
    end
    for (int p = 0; p < 2; p++) begin
      window_edge[p].delete();
      window_bytes[p].delete();
    end
  endfunction

  // ----------------------------------------------------------------------
  // axi_phase and AXI4-Lite protocol checks
  // ----------------------------------------------------------------------

  logic        phase_last = 1'b0;
  bit          phase_known = 1'b0;
  logic [38:0] axi_out_last = '0;
  int          writes_address = 0;
  int          writes_data = 0;
  int          writes_done = 0;
  int          reads_address = 0;
  int          reads_done = 0;
  bit          b_waiting = 1'b0;
  bit          r_waiting = 1'b0;
  logic [1:0]  b_resp_last = '0;
  logic [31:0] r_data_last = '0;
  int          phase_errors = 0;

  function automatic logic [38:0] axi_outputs();
    return {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
            s_axi_rvalid, s_axi_rdata};
  endfunction

  function automatic void phase_step(int edge_number);
    logic expected;
    if (edge_number < first_start) begin
      return;
    end
    // The edge on which the core reset ends is free; axi_clk rises at the
    // second edge after it and at every second edge from there.
    if (core_acting(edge_number)) begin
      expected = 1'b1;
    end else if (edge_number == core_end) begin
      expected = axi_phase;
    end else if (edge_number == core_end + 1) begin
      expected = 1'b0;
    end else begin
      expected = !phase_last;
    end
    if (axi_phase !== expected && phase_errors < 3) begin
      phase_errors++;
      fail($sformatf("axi_phase %b, expected %b (core reset acts %0d to %0d)",
                     axi_phase, expected, core_start, core_end - 1));
    end

    // AXI outputs change only at AXI edges
    if (edge_number > first_start && phase_last === 1'b0 && axi_outputs() !== axi_out_last) begin
      fail("an AXI output changed at a core edge that is not an AXI edge");
    end
    phase_last   = axi_phase;
    axi_out_last = axi_outputs();
  endfunction

  function automatic void axi_check(int edge_number);
    if (edge_number < first_start) begin
      return;
    end
    if (axi_quiet(edge_number)
        && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0) begin
      fail($sformatf("AXI ready or response valid high during a reset (aw %b w %b ar %b b %b r %b)",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end
    if (slave_resetting(edge_number)) begin
      writes_address = 0;
      writes_data    = 0;
      writes_done    = 0;
      reads_address  = 0;
      reads_done     = 0;
      b_waiting      = 1'b0;
      r_waiting      = 1'b0;
      return;
    end
    if (axi_phase !== 1'b1) begin
      return;
    end

    if (b_waiting && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_resp_last)) begin
      fail("s_axi_bvalid fell or bresp changed before bready");
    end
    if (r_waiting && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== r_data_last)) begin
      fail("s_axi_rvalid fell or rdata changed before rready");
    end
    if (s_axi_bvalid === 1'b1) begin
      if (writes_address <= writes_done || writes_data <= writes_done) begin
        fail("s_axi_bvalid without a write taken");
      end
      if (s_axi_bresp !== 2'b00) begin
        fail($sformatf("bresp %0d, expected OKAY", s_axi_bresp));
      end
    end
    if (s_axi_rvalid === 1'b1) begin
      if (reads_address <= reads_done) begin
        fail("s_axi_rvalid without a read taken");
      end
      if (s_axi_rresp !== 2'b00) begin
        fail($sformatf("rresp %0d, expected OKAY", s_axi_rresp));
      end
    end

    b_waiting   = s_axi_bvalid === 1'b1 && !s_axi_bready;
    r_waiting   = s_axi_rvalid === 1'b1 && !s_axi_rready;
    b_resp_last = s_axi_bresp;
    r_data_last = s_axi_rdata;
    if (s_axi_awvalid && s_axi_awready === 1'b1) writes_address++;
    if (s_axi_wvalid && s_axi_wready === 1'b1) writes_data++;
    if (s_axi_bvalid === 1'b1 && s_axi_bready) writes_done++;
    if (s_axi_arvalid && s_axi_arready === 1'b1) reads_address++;
    if (s_axi_rvalid === 1'b1 && s_axi_rready) reads_done++;
  endfunction

  // ----------------------------------------------------------------------
  // Cycle step
  // ----------------------------------------------------------------------

  always @(posedge clk) begin : cycle_step
    int edge_number;
    edge_number = cycle;
    if (edge_number == core_start) begin
      core_reset_flush();
      core_resets++;
    end
    if (verbose && edge_number >= trace_from && edge_number <= trace_to) begin
      $display("edge %0d rst_n %b axi_rst_n %b axi_phase %b aw %b/%b w %b/%b b %b/%b ar %b/%b r %b/%b enc_ready %b mac_valid %b",
               edge_number, rst_n, axi_rst_n, axi_phase, s_axi_awvalid, s_axi_awready, s_axi_wvalid,
               s_axi_wready, s_axi_bvalid, s_axi_bready, s_axi_arvalid, s_axi_arready, s_axi_rvalid,
               s_axi_rready, enc_ready, mac_valid);
    end
    phase_step(edge_number);
    axi_check(edge_number);
    for (int s = 0; s < SLICES; s++) begin
      lane_step(s, edge_number);
    end
    if (probes) begin
      for (int s = 0; s < SLICES; s++) begin
        probe_step(s, edge_number);
      end
    end
    for (int p = 0; p < 2; p++) begin
      port_step(p, edge_number);
    end
    cycle <= cycle + 1;
  end

  // ----------------------------------------------------------------------
  // AXI4-Lite master
  // ----------------------------------------------------------------------

  int axi_aw_edge;
  int axi_w_edge;
  int axi_ar_edge;

  task automatic axi_edge();
    do begin
      @(posedge clk);
    end while (axi_phase !== 1'b1);
  endtask

  task automatic axi_drop();
    settle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  // One write and one read, either may be left out; the waits count AXI
  // cycles before each valid or ready is raised. With now set, the first
  // valid is driven in the current core cycle instead of the next AXI one.
  task automatic axi_access(input bit do_write, input logic [11:0] write_address,
                            input logic [31:0] write_data, input logic [3:0] strobe,
                            input int aw_wait, input int w_wait, input int b_wait,
                            input bit do_read, input logic [11:0] read_address,
                            input int ar_wait, input int r_wait, input bit now,
                            output bit ok, output logic [31:0] read_data);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    int step;
    int b_step;
    int r_step;
    aw_done = !do_write;
    w_done  = !do_write;
    b_done  = !do_write;
    ar_done = !do_read;
    r_done  = !do_read;
    step    = 0;
    b_step  = 0;
    r_step  = 0;
    ok      = 1'b0;
    read_data = '0;
    axi_aw_edge = 0;
    axi_w_edge  = 0;
    axi_ar_edge = 0;
    if (!now) begin
      axi_edge();
    end
    forever begin
      if (step > 0 || !now) begin
        if (slave_resetting(cycle)) begin
          axi_drop();
          return;
        end
        if (s_axi_awvalid && s_axi_awready === 1'b1) begin
          aw_done = 1'b1;
          axi_aw_edge = cycle;
        end
        if (s_axi_wvalid && s_axi_wready === 1'b1) begin
          w_done = 1'b1;
          axi_w_edge = cycle;
        end
        if (s_axi_bready && s_axi_bvalid === 1'b1) begin
          b_done = 1'b1;
        end
        if (s_axi_arvalid && s_axi_arready === 1'b1) begin
          ar_done = 1'b1;
          axi_ar_edge = cycle;
        end
        if (s_axi_rready && s_axi_rvalid === 1'b1) begin
          r_done = 1'b1;
          read_data = s_axi_rdata;
        end
      end
      if (aw_done && w_done && b_done && ar_done && r_done) begin
        axi_drop();
        ok = 1'b1;
        return;
      end
      if (step > 400) begin
        fail($sformatf("AXI access to %03h/%03h not finished", write_address, read_address));
        axi_drop();
        return;
      end
      settle();
      s_axi_awvalid = !aw_done && step >= aw_wait;
      s_axi_awaddr  = write_address;
      s_axi_wvalid  = !w_done && step >= w_wait;
      s_axi_wdata   = write_data;
      s_axi_wstrb   = strobe;
      s_axi_bready  = aw_done && w_done && !b_done && b_step >= b_wait;
      s_axi_arvalid = !ar_done && step >= ar_wait;
      s_axi_araddr  = read_address;
      s_axi_rready  = ar_done && !r_done && r_step >= r_wait;
      if (aw_done && w_done) b_step++;
      if (ar_done) r_step++;
      step++;
      axi_edge();
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hf);
    bit ok;
    logic [31:0] unused;
    axi_access(1'b1, address, data, strobe, 0, 0, 0, 1'b0, '0, 0, 0, 1'b0, ok, unused);
    if (!ok) begin
      fail($sformatf("AXI write to %03h cut off", address));
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit ok;
    axi_access(1'b0, '0, '0, '0, 0, 0, 0, 1'b1, address, 0, 0, 1'b0, ok, data);
    if (!ok) begin
      fail($sformatf("AXI read of %03h cut off", address));
    end
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) begin
      fail($sformatf("read %s at %03h: %08h, expected %08h", what, address, data, expected));
    end
  endtask

  // ----------------------------------------------------------------------
  // Register model
  // ----------------------------------------------------------------------

  logic [31:0] model_config = CONFIG_RESET;
  logic [31:0] model_counter [DESTS];
  logic [31:0] model_status = '0;
  logic [31:0] model_sensor = '0;
  int          model_alerts = 0;

  task automatic model_reset();
    model_config = CONFIG_RESET;
    model_status = '0;
    model_sensor = '0;
    model_alerts = 0;
    for (int d = 0; d < DESTS; d++) begin
      model_counter[d] = '0;
    end
  endtask

  function automatic logic [31:0] merge_strobe(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value;
    value = old;
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) begin
        value[8*b +: 8] = data[8*b +: 8];
      end
    end
    return value;
  endfunction

  function automatic logic [31:0] model_read(logic [11:0] address);
    int s;
    if (address == 12'h000) return VERSION_VALUE;
    if (address == 12'h004) return model_config;
    if (address == 12'h008) return model_status;
    if (address == 12'h00c) return model_sensor;
    if (address == 12'h010) return model_alerts;
    if (address >= 12'h100 && address < 12'h100 + 16 * SLICES) begin
      s = (address - 12'h100) / 16;
      case (address[3:0])
        4'h0:    return count_packets[s];
        4'h4:    return count_fragments[s];
        4'h8:    return count_drops[s];
        default: return {29'h0, count_causes[s]};
      endcase
    end
    if (address >= 12'h200 && address < 12'h280) begin
      return model_counter[(address - 12'h200) / 4];
    end
    return '0;
  endfunction

  function automatic void model_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] clear;
    int s;
    clear = merge_strobe('0, data, strobe);
    if (address == 12'h004) begin
      model_config = merge_strobe(model_config, data, strobe) & CONFIG_MASK;
    end else if (address == 12'h008) begin
      model_status = model_status & ~(clear & 32'h6);
    end else if (address >= 12'h100 && address < 12'h100 + 16 * SLICES && address[3:0] == 4'hc) begin
      s = (address - 12'h100) / 16;
      count_causes[s] = count_causes[s] & ~clear[2:0];
    end else if (address >= 12'h200 && address < 12'h280) begin
      model_counter[(address - 12'h200) / 4] =
        merge_strobe(model_counter[(address - 12'h200) / 4], data, strobe);
    end
  endfunction

  task automatic write_modelled(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hf);
    axi_write(address, data, strobe);
    model_write(address, data, strobe);
  endtask

  task automatic check_modelled(input logic [11:0] address, input string what);
    check_read(address, model_read(address), what);
  endtask

  // ----------------------------------------------------------------------
  // Traffic helpers
  // ----------------------------------------------------------------------

  function automatic bit traffic_idle();
    for (int s = 0; s < SLICES; s++) begin
      if (send_queue[s].size() != 0 || lane_busy[s] || exp_packet[s].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic drain(input int limit, input string what);
    int start;
    start = cycle;
    while (!traffic_idle() && cycle - start < limit) begin
      @(posedge clk);
    end
    if (!traffic_idle()) begin
      for (int s = 0; s < SLICES; s++) begin
        if (exp_packet[s].size() != 0 || send_queue[s].size() != 0 || lane_busy[s]) begin
          fail($sformatf("%s: slice %0d still has %0d frames due, %0d packets to send",
                         what, s, exp_packet[s].size(), send_queue[s].size()));
        end
      end
    end
    wait_cycles(20);
  endtask

  task automatic queue_all(input int repeats = 1);
    for (int r = 0; r < repeats; r++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < slice_packets[s].size(); i++) begin
          send_queue[s].push_back(slice_packets[s][i]);
        end
      end
    end
  endtask

  task automatic check_slice_counters(input string what);
    for (int s = 0; s < SLICES; s++) begin
      check_modelled(12'h100 + 16 * s, {what, " SLICE_PACKETS"});
      check_modelled(12'h104 + 16 * s, {what, " SLICE_FRAGMENTS"});
      check_modelled(12'h108 + 16 * s, {what, " SLICE_DROPS"});
      check_modelled(12'h10c + 16 * s, {what, " SLICE_CAUSES"});
    end
  endtask

  // Traffic that keeps every slice busy, refilled as it goes from packets
  // refill_from to refill_from + refill_count - 1 of each slice (all with 0),
  // or with refill_in_order each slice's packets in turn
  bit keep_busy = 1'b0;
  bit refill_in_order = 1'b0;
  int refill_from  = 0;
  int refill_count = 0;
  int refill_next [SLICES];

  always @(posedge clk) begin : refill
    if (keep_busy) begin
      for (int s = 0; s < SLICES; s++) begin
        if (send_queue[s].size() < 2) begin
          if (refill_in_order) begin
            send_queue[s].push_back(slice_packets[s][refill_next[s] % slice_packets[s].size()]);
            refill_next[s]++;
          end else if (refill_count == 0) begin
            send_queue[s].push_back(slice_packets[s][$urandom_range(slice_packets[s].size() - 1)]);
          end else begin
            send_queue[s].push_back(slice_packets[s][refill_from + $urandom_range(refill_count - 1)]);
          end
        end
      end
    end
  end

  task automatic stop_traffic(input string what);
    keep_busy = 1'b0;
    drain(20000, what);
  endtask

  // Identifiers of one destination are the values base, base + 1, ...
  // of each counter segment, each once; returns how many came from each.
  int grant_rank [$];

  task automatic check_segments(input int dest, input int unsigned bases[$], output int counts[$],
                                input string what);
    int total;
    int seen [$];
    counts.delete();
    grant_rank.delete();
    foreach (bases[j]) counts.push_back(0);
    total = id_value_q[dest].size();
    for (int i = 0; i < id_value_q[dest].size(); i++) begin
      int unsigned id;
      int unsigned width_mask;
      bit found;
      id = id_value_q[dest][i];
      width_mask = id_v6_q[dest][i] ? 32'hffff_ffff : 32'h0000_ffff;
      found = 1'b0;
      for (int j = bases.size() - 1; j >= 0 && !found; j--) begin
        int unsigned distance;
        distance = (id - bases[j]) & width_mask;
        if (distance < total) begin
          found = 1'b1;
          counts[j]++;
          seen.push_back(j * 65536 + distance);
          grant_rank.push_back(j * 65536 + distance);
        end
      end
      if (!found) begin
        fail($sformatf("%s: identifier %0h of destination %0d from no counter segment", what, id, dest));
      end
    end
    seen.sort();
    for (int i = 1; i < seen.size(); i++) begin
      if (seen[i] == seen[i - 1]) begin
        fail($sformatf("%s: identifier %0d of segment %0d given twice", what,
                       seen[i] % 65536, seen[i] / 65536));
      end
    end
    foreach (seen[i]) begin
      if (seen[i] % 65536 >= counts[seen[i] / 65536]) begin
        fail($sformatf("%s: identifiers of segment %0d are not consecutive", what, seen[i] / 65536));
        break;
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------

  // Every slice cuts back-to-back packets at an MTU of 1,500 and both MACs
  // are always ready. The rate of each port is taken in its steady state
  // (section 5.1), over a window that opens once every buffer of the port
  // has held its slice and in which every slice is offered packets without
  // a break. The sign-off build does not see the slice ports, so the window
  // opens a fixed number of cycles after the traffic starts, and the probe
  // build checks that every buffer has held its slice by then.
  localparam int WINDOW_OPEN   = 4000;
  localparam int WINDOW_LENGTH = 21000;
  localparam int WINDOW_MIN    = 20000;

  task automatic run_workload();
    real rate [2];
    int  start;
    int  stop;
    int  breaks [2];
    load_set("workload");
    window_on = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      refill_next[s] = 0;
    end
    refill_in_order = 1'b1;
    keep_busy = 1'b1;
    start = cycle + WINDOW_OPEN;
    stop  = start + WINDOW_LENGTH - 1;
    breaks[0] = 0;
    breaks[1] = 0;
    wait_edge(start);
    while (cycle <= stop) begin
      for (int s = 0; s < SLICES; s++) begin
        if (enc_valid[s] !== 1'b1) begin
          if (breaks[port_of(s)] == 0) begin
            fail($sformatf("slice %0d offered no word at cycle %0d inside the rate window", s, cycle));
          end
          breaks[port_of(s)]++;
        end
      end
      @(posedge clk);
    end
    keep_busy = 1'b0;
    drain(30000, "workload");
    window_on = 1'b0;

    for (int p = 0; p < 2; p++) begin
      rate[p] = span_gbps(p, start, stop);
      $display("MAC port %0d: %0d frames, window from cycle %0d to %0d (%0d cycles), %0d cycles without a word offered",
               p, port_frames[p], start, stop, stop - start + 1, breaks[p]);
      if (probes) begin
        int held;
        int last_slice;
        held = 0;
        last_slice = -1;
        for (int s = 0; s < SLICES; s++) begin
          if (slice_in_port(s, p)) begin
            $display("slice %0d first held by its buffer at cycle %0d", s, probe_first_hold[s]);
            if (probe_first_hold[s] > held) begin
              held = probe_first_hold[s];
              last_slice = s;
            end
          end
        end
        if (held == NEVER) begin
          fail($sformatf("MAC port %0d: the rate window never opens, the buffer of slice %0d never held it",
                         p, last_slice));
        end else if (held >= start) begin
          fail($sformatf("MAC port %0d: the buffer of slice %0d first held it at cycle %0d, after the window opened at %0d",
                         p, last_slice, held, start));
        end else begin
          $display("MAC port %0d: every buffer had held its slice by cycle %0d, %0d cycles before the window", p,
                   held, start - held);
        end
      end
    end
    $display("FIGURE mac_gbps %0.1f", rate[0]);
    $display("FIGURE mac1_gbps %0.1f", rate[1]);
    $display("FIGURE mac_window_start %0d", start);
    $display("FIGURE mac_window_cycles %0d", stop - start + 1);
    $display("FIGURE cycles %0d", cycle);
    for (int p = 0; p < 2; p++) begin
      if (rate[p] < PORT_GBPS_MIN) begin
        fail($sformatf("MAC port %0d carried %0.1f Gb/s, limit %0.1f", p, rate[p], PORT_GBPS_MIN));
      end
    end
    if (stop - start + 1 < WINDOW_MIN) begin
      fail($sformatf("the rate window lasted %0d cycles, at least %0d needed", stop - start + 1, WINDOW_MIN));
    end
    check_slice_counters("after workload");
  endtask

  // Frames held and released together, the shortest frames back to back,
  // backpressure inside frames, and full buffers holding their slices
  task automatic run_merge();
    int order_start [2];
    load_set("merge");
    mac_hold_low[0] = 1'b1;
    mac_hold_low[1] = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 3; i++) begin
        send_queue[s].push_back(slice_packets[s][i]);
      end
    end
    wait_cycles(600);
    for (int p = 0; p < 2; p++) begin
      order_start[p] = port_frames[p];
    end
    mac_hold_low[0] = 1'b0;
    mac_hold_low[1] = 1'b0;
    mac_ready_pct = 100;
    drain(6000, "merge, frames held together");
    for (int p = 0; p < 2; p++) begin
      if (port_frames[p] - order_start[p] != 12) begin
        fail($sformatf("MAC port %0d sent %0d frames of 12", p, port_frames[p] - order_start[p]));
      end
    end

    // Frames that become ready together on an idle port, after a frame from
    // each slice of the port in turn: frames of one length, sent to idle
    // slices in one cycle, are ready in one cycle
    for (int k = 0; k < 4; k++) begin
      for (int last = 0; last < WEST_SLICES; last++) begin
        send_queue[last].push_back(slice_packets[last][16 + k]);
        if (WEST_SLICES + last < SLICES) begin
          send_queue[WEST_SLICES + last].push_back(slice_packets[WEST_SLICES + last][16 + k]);
        end
        drain(1000, "merge, one frame");
        for (int s = 0; s < SLICES; s++) begin
          send_queue[s].push_back(slice_packets[s][16 + k]);
        end
        drain(1000, "merge, frames ready together");
      end
    end

    // The shortest frames (two words) and frames with one word in a last
    // row, back to back; the buffers meet their limit of 16 frames
    for (int r = 0; r < 8; r++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 16; i < slice_packets[s].size(); i++) begin
          send_queue[s].push_back(slice_packets[s][i]);
        end
      end
    end
    drain(20000, "merge, shortest frames");
    check_slice_counters("after the shortest frames");

    mac_ready_pct = 70;
    lane_idle_pct = 30;
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 3; i < slice_packets[s].size(); i++) begin
        send_queue[s].push_back(slice_packets[s][i]);
      end
    end
    drain(20000, "merge, backpressure");
    mac_ready_pct = 100;
    lane_idle_pct = 0;
    check_slice_counters("after merge");

    // With both ports blocked the buffers fill and hold their slices, then
    // the rings fill and in_ready falls
    begin
      int taken [SLICES];
      int words [SLICES];
      int packets [SLICES];
      int falls [SLICES];
      mac_hold_low[0] = 1'b1;
      mac_hold_low[1] = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        taken[s] = lane_accepted[s];
        packets[s] = lane_done[s];
        falls[s] = probe_ready_falls[s];
        words[s] = 0;
        for (int r = 0; r < 4; r++) begin
          for (int i = 0; i < slice_packets[s].size(); i++) begin
            send_queue[s].push_back(slice_packets[s][i]);
            words[s] += pkt_words(slice_packets[s][i]);
          end
        end
      end
      wait_cycles(2000);
      for (int s = 0; s < SLICES; s++) begin
        $display("slice %0d with its port blocked took %0d packets, %0d words", s,
                 lane_done[s] - packets[s], lane_accepted[s] - taken[s]);
        if (lane_accepted[s] - taken[s] >= words[s]) begin
          fail($sformatf("slice %0d took all %0d words with its port blocked", s, words[s]));
        end
        if (enc_ready[s] !== 1'b0) begin
          fail($sformatf("enc_ready[%0d] high with the ring full", s));
        end
        if (probes) begin
          $display("slice %0d buffer holds %0d rows and %0d frames, out_ready %b", s,
                   probe_rows[s] - mac_rows[s], probe_frames[s] - mac_done[s],
                   frag_top_probe_pkg::out_ready[s]);
          if (probe_ready_falls[s] == falls[s] || frag_top_probe_pkg::out_ready[s] !== 1'b0) begin
            fail($sformatf("slice %0d out_ready did not fall with its buffer full", s));
          end
        end
      end
      mac_hold_low[0] = 1'b0;
      mac_hold_low[1] = 1'b0;
      drain(20000, "merge, full buffers");
      check_slice_counters("after full buffers");
    end
  endtask

  // All slices cutting packets to one destination
  task automatic run_ids();
    int unsigned bases [$];
    int counts [$];
    logic [31:0] value;
    load_set("ids");
    mac_ready_pct = 85;
    queue_all();
    drain(30000, "identifiers");
    bases.push_back(0);
    check_segments(9, bases, counts, "contention");
    if (id_value_q[9].size() != packet_count) begin
      fail($sformatf("%0d identifiers for %0d packets", id_value_q[9].size(), packet_count));
    end
    check_read(12'h200 + 4 * 9, packet_count, "ID_COUNTER after contention");
    for (int d = 0; d < DESTS; d++) begin
      if (d != 9) begin
        check_read(12'h200 + 4 * d, 0, "ID_COUNTER of an unused destination");
      end
    end
    check_slice_counters("after identifiers");
  endtask

  // An AXI write to a counter while grants on it come back to back
  task automatic run_idwrite();
    int unsigned next_value;
    int met;
    int last_granted;
    load_set("idwrite");
    id_order_check = 1'b0;
    next_value = 0;
    met = 0;
    last_granted = -1;
    for (int round = 0; round < 16; round++) begin
      int unsigned bases [$];
      int counts [$];
      int unsigned written;
      int start;
      // Eight grants from the written value carry into bit 12, and past 2^32 in round 1
      written = (round == 1) ? 32'hffff_fffc : {8'(round * 37 + 5), 8'(round), 4'(round), 12'hffc};
      for (int d = 0; d < DESTS; d++) begin
        id_value_q[d].delete();
        id_v6_q[d].delete();
        id_slice_q[d].delete();
      end
      // The write lands one core cycle later in each round, from before the
      // first request to after the last grant
      axi_edge();
      wait_cycles(1 - round % 2);
      start = cycle;
      for (int s = 0; s < SLICES; s++) begin
        send_queue[s].push_back(slice_packets[s][round]);
      end
      wait_cycles(round / 2 * 2);
      axi_write(12'h200 + 4 * 17, written);
      drain(4000, "identifier write round");
      bases.push_back(next_value);
      bases.push_back(written);
      check_segments(17, bases, counts, $sformatf("round %0d", round));
      if (counts[0] + counts[1] != SLICES) begin
        fail($sformatf("round %0d: %0d identifiers for %0d packets", round, counts[0] + counts[1], SLICES));
      end
      $display("round %0d: write %08h at cycle offset %0d, %0d grants before it, %0d after",
               round, written, axi_w_edge - start, counts[0], counts[1]);
      if (counts[0] > 0 && counts[1] > 0) begin
        met++;
      end

      // All slices asked at once, so the grants go round the slices from
      // the one after the last slice granted
      begin
        int order [SLICES];
        int first;
        for (int i = 0; i < SLICES; i++) begin
          order[i] = -1;
        end
        for (int i = 0; i < id_slice_q[17].size() && i < grant_rank.size(); i++) begin
          int position;
          position = (grant_rank[i] / 65536) * counts[0] + grant_rank[i] % 65536;
          if (position < SLICES) order[position] = id_slice_q[17][i];
        end
        first = (last_granted >= 0) ? (last_granted + 1) % SLICES : order[0];
        for (int k = 0; k < SLICES; k++) begin
          if (order[k] != (first + k) % SLICES) begin
            fail($sformatf("round %0d: grant %0d went to slice %0d, round robin gives slice %0d",
                           round, k, order[k], (first + k) % SLICES));
            break;
          end
        end
        last_granted = order[SLICES - 1];
      end
      next_value = written + counts[1];
      check_read(12'h200 + 4 * 17, next_value, "ID_COUNTER after a write among grants");
    end
    if (met < 3) begin
      fail($sformatf("the counter write fell inside a burst of grants in only %0d rounds", met));
    end
    check_slice_counters("after identifier writes");
  endtask

  // Every register, strobes, unlisted addresses, read and write at one edge
  task automatic run_regs();
    logic [31:0] data;
    bit ok;
    int together;
    load_set("regs");
    model_reset();

    // Reset values of the whole address space
    for (int address = 0; address < 4096; address += 4) begin
      check_modelled(address, "after reset");
    end

    // Writes everywhere, then reads everywhere
    for (int address = 0; address < 4096; address += 4) begin
      if (address != 12'h004) begin
        write_modelled(address, $urandom);
      end
    end
    for (int address = 0; address < 4096; address += 4) begin
      check_modelled(address, "after writes everywhere");
    end

    // Byte strobes on every writable register
    for (int strobe = 0; strobe < 16; strobe++) begin
      write_modelled(12'h004, $urandom, strobe);
      check_modelled(12'h004, $sformatf("CONFIG after strobes %b", strobe[3:0]));
      write_modelled(12'h200 + 4 * (strobe % DESTS), $urandom, strobe);
      check_modelled(12'h200 + 4 * (strobe % DESTS), $sformatf("ID_COUNTER after strobes %b", strobe[3:0]));
    end
    write_modelled(12'h004, CONFIG_RESET);
    for (int d = 0; d < DESTS; d++) begin
      write_modelled(12'h200 + 4 * d, 32'h0000_0000);
    end

    // Address and data in either order
    begin
      logic [31:0] unused;
      axi_access(1'b1, 12'h204, 32'h1234_5678, 4'hf, 0, 5, 0, 1'b0, '0, 0, 0, 1'b0, ok, unused);
      model_write(12'h204, 32'h1234_5678, 4'hf);
      axi_access(1'b1, 12'h208, 32'h9abc_def0, 4'hf, 6, 0, 3, 1'b0, '0, 0, 0, 1'b0, ok, unused);
      model_write(12'h208, 32'h9abc_def0, 4'hf);
      check_modelled(12'h204, "write with data after address");
      check_modelled(12'h208, "write with address after data");
    end

    // Read and write of one register taken at one edge return the old value
    together = 0;
    for (int attempt = 0; attempt < 24 && together < 6; attempt++) begin
      logic [11:0] address;
      logic [31:0] previous;
      logic [31:0] written;
      address = (attempt % 3 == 0) ? 12'h004 : 12'h200 + 4 * attempt;
      previous = model_read(address);
      written = $urandom;
      axi_access(1'b1, address, written, 4'hf, 0, 0, attempt % 2, 1'b1, address,
                 attempt % 4 / 2, 0, 1'b0, ok, data);
      model_write(address, written, 4'hf);
      if (ok && axi_ar_edge == (axi_aw_edge > axi_w_edge ? axi_aw_edge : axi_w_edge)) begin
        together++;
        if (data !== previous) begin
          fail($sformatf("read and write of %03h at one edge read %08h, expected the old %08h",
                         address, data, previous));
        end
      end
      check_modelled(address, "after a read and write at one edge");
    end
    write_modelled(12'h004, CONFIG_RESET);
    if (together == 0) begin
      fail("a read and a write were never taken at one edge");
    end

    // Traffic with every drop cause, counters and their clearing
    queue_all();
    drain(20000, "register traffic");
    check_slice_counters("after traffic with drops");
    for (int s = 0; s < SLICES; s++) begin
      write_modelled(12'h10c + 16 * s, 32'h0000_0002 | (s[0] ? 32'h1 : 32'h0), 4'h1);
      write_modelled(12'h10c + 16 * s, 32'hffff_ffff, 4'he);
      write_modelled(12'h100 + 16 * s, 32'hffff_ffff);
    end
    check_slice_counters("after clearing causes");
    for (int s = 0; s < SLICES; s++) begin
      write_modelled(12'h10c + 16 * s, 32'hffff_ffff, 4'h1);
    end
    check_slice_counters("after clearing all causes");

    // Counts past 255 carry into the second byte of every status counter
    for (int s = 0; s < SLICES; s++) begin
      int last;
      last = slice_packets[s].size() - 1;
      for (int i = 0; i < 260; i++) begin
        send_queue[s].push_back(slice_packets[s][last - 1]);
        send_queue[s].push_back(slice_packets[s][last]);
      end
    end
    drain(20000, "long counts");
    check_slice_counters("after long counts");

    // A disabled slice takes no new packet, alternate slices at a time so
    // that each enable bit is seen to reach its own slice
    for (int pattern = 0; pattern < 2; pattern++) begin
      logic [7:0] off;
      int taken [SLICES];
      int done [SLICES];
      off = pattern ? 8'haa : 8'h55;
      // The delay from a CONFIG write to the slice is not specified
      write_modelled(12'h004, (model_config & ~32'hff) | {24'h0, ~off});
      wait_cycles(8);
      for (int s = 0; s < SLICES; s++) begin
        taken[s] = lane_accepted[s];
        done[s]  = lane_done[s];
        if (off[s]) begin
          cfg_disabled_from[s] = cycle;
          cfg_disabled_to[s]   = NEVER;
        end
        send_queue[s].push_back(slice_packets[s][slice_packets[s].size() - 2]);
      end
      wait_cycles(150);
      for (int s = 0; s < SLICES; s++) begin
        if (off[s] && lane_accepted[s] != taken[s]) begin
          fail($sformatf("slice %0d took a first word at cycle %0d, %0d cycles after its disable was answered",
                         s, lane_first_edge[s], lane_first_edge[s] - cfg_disabled_from[s] + 8));
        end
        if (!off[s] && lane_done[s] != done[s] + 1) begin
          fail($sformatf("slice %0d did not take a packet while enabled", s));
        end
        cfg_disabled_to[s] = cycle;
      end
      write_modelled(12'h004, model_config | 32'hff);
      drain(4000, "after enabling slices");
    end

    // A packet that has started is taken whole, with gaps in its input after
    // the disable, and the next one waits
    begin
      int done [SLICES];
      bit waiting;
      int start;
      lane_idle_pct = 20;
      for (int s = 0; s < SLICES; s++) begin
        int long_packet;
        long_packet = slice_packets[s][0];
        for (int i = 0; i < slice_packets[s].size(); i++) begin
          if (pkt_words(slice_packets[s][i]) > pkt_words(long_packet)) begin
            long_packet = slice_packets[s][i];
          end
        end
        done[s] = lane_done[s];
        send_queue[s].push_back(long_packet);
        send_queue[s].push_back(slice_packets[s][slice_packets[s].size() - 2]);
      end
      do begin
        @(posedge clk);
        waiting = 1'b0;
        for (int s = 0; s < SLICES; s++) begin
          if (!(lane_busy[s] && lane_word[s] > 0)) waiting = 1'b1;
        end
      end while (waiting);
      write_modelled(12'h004, model_config & ~32'hff);
      for (int s = 0; s < SLICES; s++) begin
        if (lane_done[s] != done[s]) begin
          fail($sformatf("slice %0d finished its long packet before the disable landed", s));
        end
      end
      start = cycle;
      do begin
        @(posedge clk);
        waiting = 1'b0;
        for (int s = 0; s < SLICES; s++) begin
          if (lane_done[s] == done[s]) begin
            waiting = 1'b1;
          end else if (cfg_disabled_from[s] == NEVER || cfg_disabled_to[s] != NEVER) begin
            cfg_disabled_from[s] = cycle;
            cfg_disabled_to[s]   = NEVER;
          end
        end
      end while (waiting && cycle - start < 4000);
      for (int s = 0; s < SLICES; s++) begin
        if (lane_done[s] == done[s]) begin
          fail($sformatf("slice %0d stopped taking its started packet after the disable, at word %0d",
                         s, lane_word[s]));
        end
      end
      lane_idle_pct = 0;
      wait_cycles(100);
      for (int s = 0; s < SLICES; s++) begin
        if (lane_done[s] != done[s] + 1 || lane_word[s] != 0) begin
          fail($sformatf("slice %0d took %0d packets after a disable inside its packet",
                         s, lane_done[s] - done[s]));
        end
        cfg_disabled_to[s] = cycle;
      end
      write_modelled(12'h004, model_config | 32'hff);
      drain(4000, "after the enable test");
    end
    check_slice_counters("after the enable tests");
  endtask

  // The sensor's alert, with the stall window that the probe build checks
  // at every slice's out_valid (sections 4.7 and 5.3). The sensor's output
  // changes at the next edge, the stall reaches out_valid three edges after
  // that, and out_valid may return once the stall has been low for two edges.
  task automatic alert_rise();
    sensor_alert(1'b1);
    model_alerts++;
    stall_from = cycle + 4;
    stall_to   = NEVER;
  endtask

  task automatic alert_fall();
    sensor_alert(1'b0);
    stall_to = cycle + 3;
  endtask

  // Sensor alert: the slices stop at their ports while the merges empty the
  // buffers, then status, counts and sensor fields
  task automatic run_alert();
    logic [31:0] data;
    int long_packet [SLICES];
    int short_packet [SLICES];
    int whole;
    load_set("alert");
    model_reset();
    for (int s = 0; s < SLICES; s++) begin
      long_packet[s]  = slice_packets[s][0];
      short_packet[s] = slice_packets[s][1];
    end
    whole = BUFFER_ROWS / frame_row_count(pkt_first_frame(short_packet[0]));

    // Buffers full of whole frames behind blocked ports. During the stall
    // the ports send every whole frame and then fall quiet, and the slices
    // take input into their rings.
    for (int round = 0; round < 2; round++) begin
      int done [SLICES];
      int taken [SLICES];
      mac_hold_low[0] = 1'b1;
      mac_hold_low[1] = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < 8; i++) begin
          send_queue[s].push_back(short_packet[s]);
        end
      end
      wait_cycles(700);
      if (probes) begin
        for (int s = 0; s < SLICES; s++) begin
          if (frag_top_probe_pkg::out_ready[s] !== 1'b0) begin
            fail($sformatf("slice %0d out_ready high with its port blocked for 700 cycles", s));
          end
        end
      end
      alert_rise();
      wait_cycles(8);
      for (int s = 0; s < SLICES; s++) begin
        done[s]  = mac_done[s];
        taken[s] = lane_accepted[s];
        send_queue[s].push_back(short_packet[s]);
        send_queue[s].push_back(short_packet[s]);
      end
      mac_ready_pct = (round == 0) ? 100 : 60;
      mac_hold_low[0] = 1'b0;
      mac_hold_low[1] = 1'b0;
      if (round == 0) begin
        check_read(12'h008, 32'h3, "STATUS during an alert");
      end
      wait_cycles(900);
      for (int s = 0; s < SLICES; s++) begin
        $display("round %0d: slice %0d sent %0d frames and took %0d words during the stall", round, s,
                 mac_done[s] - done[s], lane_accepted[s] - taken[s]);
        if (mac_done[s] - done[s] < whole) begin
          fail($sformatf("slice %0d: %0d frames left its buffer during the stall, %0d were whole in it",
                         s, mac_done[s] - done[s], whole));
        end
        if (lane_accepted[s] - taken[s] < 16) begin
          fail($sformatf("slice %0d accepted %0d words during a stall", s, lane_accepted[s] - taken[s]));
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (cycle - last_beat_edge[p] < 300) begin
          fail($sformatf("MAC port %0d sent a beat %0d cycles before the end of a stall", p,
                         cycle - last_beat_edge[p]));
        end
      end
      alert_fall();
      mac_ready_pct = 100;
      drain(6000, "alert round");
    end

    // Frames longer than a buffer, stopped by the stall in their middle
    // while the other slices of the port have whole frames buffered. The
    // port waits for the long frame's rows until the stall ends (section
    // 5.3), so it falls quiet inside that frame and sends no other.
    for (int round = 0; round < 2; round++) begin
      int start;
      int length;
      int long_slice [2];
      int long_frame [2];
      long_slice[0] = round;
      long_slice[1] = WEST_SLICES + round;
      for (int p = 0; p < 2; p++) begin
        send_queue[long_slice[p]].push_back(long_packet[long_slice[p]]);
      end
      // The short frames are sent while the long ones are, and complete
      // after the long frames have started on their ports
      start = cycle;
      wait_cycles(580);
      for (int s = 0; s < SLICES; s++) begin
        if (s != long_slice[port_of(s)]) begin
          send_queue[s].push_back(short_packet[s]);
        end
      end
      while (!(in_frame[0] && in_frame[1] && frame_slice[0] == long_slice[0] && frame_slice[1] == long_slice[1]
               && frame_beat[0] >= 4 + 9 * round && frame_beat[1] >= 4 + 9 * round) && cycle - start < 2000) begin
        @(posedge clk);
      end
      if (cycle - start >= 2000) begin
        fail("long frames did not reach both MAC ports");
      end
      wait_edge(start + 680);
      for (int p = 0; p < 2; p++) begin
        long_frame[p] = exp_frame[long_slice[p]][0];
      end
      if (probes) begin
        for (int s = 0; s < SLICES; s++) begin
          if (s == long_slice[port_of(s)] ? probe_frames[s] > mac_done[s] : probe_frames[s] <= mac_done[s]) begin
            fail($sformatf("slice %0d had %0d whole frames buffered when the alert rose", s,
                           probe_frames[s] - mac_done[s]));
          end
        end
      end
      length = 150 + 37 * round;
      alert_rise();
      wait_cycles(length);
      for (int p = 0; p < 2; p++) begin
        $display("round %0d: MAC port %0d at beat %0d of frame %0d of slice %0d, last beat %0d cycles before the end of the stall",
                 round, p, frame_beat[p], long_frame[p], long_slice[p], cycle - last_beat_edge[p]);
        if (!(in_frame[p] && frame_slice[p] == long_slice[p] && exp_frame[long_slice[p]][0] == long_frame[p])) begin
          fail($sformatf("MAC port %0d left its long frame %0d during the stall", p, long_frame[p]));
        end
        if (cycle - last_beat_edge[p] < length - BUFFER_ROWS - 16) begin
          fail($sformatf("MAC port %0d sent a beat %0d cycles before the end of a stall of %0d cycles",
                         p, cycle - last_beat_edge[p], length));
        end
      end
      alert_fall();
      drain(6000, "long frames through a stall");
    end
    stall_from = NEVER;
    stall_to   = NEVER;

    // Short alerts carry ALERT_COUNT past a byte
    for (int pulse = 0; pulse < 260; pulse++) begin
      sensor_alert(1'b1);
      wait_cycles(1);
      sensor_alert(1'b0);
      wait_cycles(2);
      model_alerts++;
    end
    wait_cycles(10);

    model_status = 32'h2;
    check_modelled(12'h010, "ALERT_COUNT");
    check_modelled(12'h008, "STATUS after alerts");
    write_modelled(12'h008, 32'h0000_0002, 4'h0);
    check_modelled(12'h008, "STATUS after a write without strobes");
    write_modelled(12'h008, 32'hffff_fff9);
    check_modelled(12'h008, "STATUS after writing zero to alert_seen");
    write_modelled(12'h008, 32'h0000_0002);
    check_modelled(12'h008, "STATUS after clearing alert_seen");

    // Droop and temperature codes
    sensor_codes(6'h2a, 10'h2c5, 40);
    wait_cycles(100);
    sensor_codes(6'h2a, 10'h2c5, 0);
    model_sensor = 32'h02c5_002a;
    model_status = 32'h4;
    check_modelled(12'h00c, "SENSOR");
    check_modelled(12'h008, "STATUS after temperature reports");
    sensor_codes(6'h15, 10'h111, 0);
    wait_cycles(10);
    model_sensor = 32'h02c5_0015;
    check_modelled(12'h00c, "SENSOR keeps the last valid temperature");
    write_modelled(12'h008, 32'h0000_0004);
    check_modelled(12'h008, "STATUS after clearing temp_valid_seen");

    // A disabled sensor raises no alert and reports no droop
    write_modelled(12'h004, CONFIG_RESET & ~32'h100);
    wait_cycles(10);
    model_sensor = 32'h02c5_0000;
    check_modelled(12'h00c, "SENSOR with the sensor disabled");
    sensor_alert(1'b1);
    send_queue[0].push_back(slice_packets[0][1]);
    drain(4000, "traffic with the sensor disabled");
    check_modelled(12'h010, "ALERT_COUNT with the sensor disabled");
    check_modelled(12'h008, "STATUS with the sensor disabled");
    sensor_alert(1'b0);
    write_modelled(12'h004, CONFIG_RESET);
    sensor_alert(1'b1);
    wait_cycles(10);
    model_alerts++;
    model_status = 32'h3;
    check_modelled(12'h008, "STATUS with the sensor enabled again");
    sensor_alert(1'b0);
    wait_cycles(10);
    check_modelled(12'h010, "ALERT_COUNT at the end");
  endtask

  // ----------------------------------------------------------------------
  // Reset runs
  // ----------------------------------------------------------------------

  // Registers that a core reset clears and an AXI reset keeps
  task automatic mark_config();
    write_modelled(12'h004, 32'h0000_01ff | ($urandom_range(1, 7) << 12));
    write_modelled(12'h200 + 4 * 31, $urandom);
  endtask

  // An access in the first cycle after a reset ends
  task automatic access_after_reset(input int end_edge, input string what);
    bit ok;
    logic [31:0] data;
    logic [31:0] written;
    wait_edge(end_edge);
    written = $urandom;
    axi_access(1'b1, 12'h200 + 4 * 30, written, 4'hf, 0, 0, 0, 1'b1, 12'h004, 0, 0, 1'b1, ok, data);
    if (!ok) begin
      fail({"access in the first cycle after ", what, " was cut off"});
    end
    if (data !== model_config) begin
      fail($sformatf("CONFIG read first after %s: %08h, expected %08h", what, data, model_config));
    end
    model_write(12'h200 + 4 * 30, written, 4'hf);
    check_modelled(12'h200 + 4 * 30, {"counter written first after ", what});
    check_modelled(12'h200 + 4 * 31, {"counter after ", what});
  endtask

  // Since the last core reset every granted identifier left in a frame, so
  // each destination's values run from 0 and its counter is their number
  task automatic check_traffic_ids(input string what);
    for (int d = 0; d < 4; d++) begin
      int unsigned bases [$];
      int counts [$];
      bases.push_back(0);
      check_segments(d, bases, counts, what);
      check_read(12'h200 + 4 * d, counts[0], {what, ": ID_COUNTER of a traffic destination"});
    end
  endtask

  // A pulse of one reset or both; kind 0 core, 1 AXI, 2 both
  task automatic reset_pulse(input int kind, input int length);
    apply_resets(kind != 1, 1'b0, kind != 0, 1'b0);
    wait_cycles(length - 1);
    apply_resets(kind != 1, 1'b1, kind != 0, 1'b1);
    if (kind != 1) model_reset();
  endtask

  function automatic int reset_end(int kind);
    return (kind == 1) ? axi_end : core_end;
  endfunction

  // Core resets with frames in the buffers. Each round sends one half of
  // every slice's packets and the next round the other half, so a row from
  // before a reset that left after it would match no frame due.
  task automatic run_reset_core();
    load_set("reset");
    model_reset();
    mac_ready_pct = 80;
    refill_count = slice_packets[0].size() / 2;
    refill_from  = 0;
    keep_busy = 1'b1;
    for (int round = 0; round < 6; round++) begin
      int length;
      bit blocked;
      mark_config();
      // Some rounds block both ports first, so that the buffers are full
      blocked = (round % 3 != 0);
      wait_cycles(150 + $urandom_range(150));
      if (blocked) begin
        mac_hold_low[0] = 1'b1;
        mac_hold_low[1] = 1'b1;
        wait_cycles(200 + $urandom_range(100));
      end
      // Reset lands while an AXI write and traffic are in progress
      fork
        begin
          bit ok;
          logic [31:0] unused;
          axi_access(1'b1, 12'h200 + 4 * 29, 32'hdead_0000 + round, 4'hf, 0, 6, 0,
                     1'b1, 12'h000, 2, 0, 1'b0, ok, unused);
        end
        begin
          wait_cycles(round * 2);
          length = 8 + $urandom_range(12);
          // Odd rounds reset the slices while the sensor holds them stalled
          if (round % 2 == 1) begin
            sensor_alert(1'b1);
            wait_cycles(6);
          end
          refill_from = (round % 2 == 0) ? refill_count : 0;
          reset_pulse(0, length);
          if (round % 2 == 1) begin
            wait_cycles(round * 3);
            sensor_alert(1'b0);
          end
        end
      join
      access_after_reset(core_end, "a core reset");
      check_modelled(12'h004, "CONFIG after a core reset");
      check_modelled(12'h200 + 4 * 29, "counter written during a core reset");
      mac_hold_low[0] = 1'b0;
      mac_hold_low[1] = 1'b0;
    end
    stop_traffic("core resets");
    refill_count = 0;
    check_traffic_ids("after core resets");
    check_slice_counters("after core resets");
  endtask

  task automatic run_reset_axi();
    bit ok;
    logic [31:0] data;
    load_set("reset");
    model_reset();
    mac_ready_pct = 80;
    keep_busy = 1'b1;
    for (int round = 0; round < 5; round++) begin
      logic [11:0] stale;
      mark_config();
      wait_cycles(100 + $urandom_range(100));
      // Odd rounds hold frames in the buffers through the reset
      if (round % 2 == 1) begin
        mac_hold_low[0] = 1'b1;
        mac_hold_low[1] = 1'b1;
        wait_cycles(300);
      end
      stale = 12'h200 + 4 * (20 + round);
      // Leave a half transfer in the slave: address only, data only, a
      // response or read data not taken, then reset
      fork
        begin
          logic [31:0] unused;
          case (round)
            0: axi_access(1'b1, stale, 32'hbad0_0000, 4'hf, 0, NEVER, 0, 1'b0, '0, 0, 0, 1'b0, ok, unused);
            1: axi_access(1'b1, stale, 32'hbad0_0001, 4'hf, NEVER, 0, 0, 1'b0, '0, 0, 0, 1'b0, ok, unused);
            2: axi_access(1'b1, stale, 32'hbad0_0002, 4'hf, 0, 0, NEVER, 1'b0, '0, 0, 0, 1'b0, ok, unused);
            3: axi_access(1'b0, '0, '0, '0, 0, 0, 0, 1'b1, 12'h004, 0, NEVER, 1'b0, ok, unused);
            default: axi_access(1'b1, stale, 32'hbad0_0004, 4'hf, 0, NEVER, 0,
                                1'b1, 12'h000, 0, NEVER, 1'b0, ok, unused);
          endcase
        end
        begin
          wait_cycles(12);
          reset_pulse(1, 8 + round);
        end
      join
      access_after_reset(axi_end, "an AXI reset");
      mac_hold_low[0] = 1'b0;
      mac_hold_low[1] = 1'b0;

      // A whole write whose response was dropped may have landed
      if (round == 2) begin
        logic [31:0] landed;
        axi_read(stale, landed);
        if (landed !== 32'hbad0_0002 && landed !== model_read(stale)) begin
          fail($sformatf("counter with a whole write cut off reads %08h", landed));
        end
        model_write(stale, landed, 4'hf);
      end
      axi_write(12'h200 + 4 * 28, 32'h600d_0000 + round);
      model_write(12'h200 + 4 * 28, 32'h600d_0000 + round, 4'hf);
      check_modelled(stale, "counter with a write cut off by an AXI reset");
      check_modelled(12'h200 + 4 * 28, "counter written after an AXI reset");
      check_modelled(12'h004, "CONFIG after an AXI reset");
    end

    // An AXI reset wholly inside a core reset, with an address left waiting
    mark_config();
    fork
      begin
        logic [31:0] unused;
        axi_access(1'b1, 12'h200 + 4 * 27, 32'hbad0_0027, 4'hf, 0, NEVER, 0, 1'b0, '0, 0, 0,
                   1'b0, ok, unused);
      end
      begin
        wait_cycles(10);
        apply_resets(1'b1, 1'b0, 1'b0, 1'b0);
        wait_cycles(3);
        apply_resets(1'b0, 1'b0, 1'b1, 1'b0);
        wait_cycles(7);
        apply_resets(1'b0, 1'b0, 1'b1, 1'b1);
        wait_cycles(5);
        apply_resets(1'b1, 1'b1, 1'b0, 1'b0);
        model_reset();
      end
    join
    access_after_reset(core_end, "an AXI reset inside a core reset");
    axi_write(12'h200 + 4 * 26, 32'h1111_2222);
    model_write(12'h200 + 4 * 26, 32'h1111_2222, 4'hf);
    check_modelled(12'h200 + 4 * 27, "counter whose address a reset cut off");
    check_modelled(12'h200 + 4 * 26, "counter after resets inside resets");
    stop_traffic("AXI resets");
    check_traffic_ids("after AXI resets");
    check_slice_counters("after AXI resets");
  endtask

  // Minimum-length resets from every phase of an AXI write and read
  task automatic run_reset_min();
    load_set("reset");
    model_reset();
    mac_ready_pct = 90;
    keep_busy = 1'b1;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 12; offset++) begin
        logic [11:0] target;
        logic [31:0] written;
        logic [31:0] old_value;
        bit ok;
        mark_config();
        wait_cycles(20 + $urandom_range(30));
        target = 12'h200 + 4 * (offset + 8);
        old_value = model_read(target);
        written = {16'(kind), 16'(offset)} ^ 32'h5a5a_0000;
        fork
          begin
            logic [31:0] unused;
            axi_access(1'b1, target, written, 4'hf, 0, 0, 0, 1'b1, 12'h004, 1, 0, 1'b0, ok, unused);
          end
          begin
            axi_edge();
            wait_cycles(offset);
            reset_pulse(kind, 8);
          end
        join
        access_after_reset(reset_end(kind), $sformatf("a reset of kind %0d at offset %0d", kind, offset));
        if (kind == 1) begin
          logic [31:0] data;
          axi_read(target, data);
          if (data !== old_value && data !== written) begin
            fail($sformatf("counter cut by an AXI reset reads %08h, neither %08h nor %08h",
                           data, old_value, written));
          end
          model_counter[offset + 8] = data;
        end else begin
          check_modelled(target, "counter after a core reset");
        end
        check_modelled(12'h004, "CONFIG after a minimum reset");
      end
    end
    stop_traffic("minimum resets");
    check_traffic_ids("after minimum resets");
    check_slice_counters("after minimum resets");
  endtask

  // Traffic, backpressure, idle gaps, alerts and register accesses at random
  task automatic run_mixed();
    logic [31:0] data;
    load_set("reset");
    model_reset();
    mac_ready_pct = 75;
    lane_idle_pct = 15;
    keep_busy = 1'b1;
    for (int event_index = 0; event_index < 40; event_index++) begin
      wait_cycles($urandom_range(40, 160));
      case ($urandom_range(3))
        0: begin
          sensor_alert(1'b1);
          model_alerts++;
          wait_cycles($urandom_range(1, 40));
          sensor_alert(1'b0);
          wait_cycles(4);
        end
        1: begin
          check_modelled(12'h000, "VERSION under traffic");
          check_modelled(12'h004, "CONFIG under traffic");
        end
        2: begin
          logic [11:0] address;
          address = 12'h200 + 4 * $urandom_range(8, 31);
          write_modelled(address, $urandom, 4'($urandom_range(1, 15)));
          check_modelled(address, "counter under traffic");
        end
        default: begin
          axi_read(12'h100 + 16 * $urandom_range(SLICES - 1), data);
        end
      endcase
    end
    stop_traffic("mixed traffic");
    check_traffic_ids("after mixed traffic");
    check_slice_counters("after mixed traffic");
    model_status = (model_alerts != 0) ? 32'h2 : 32'h0;
    check_modelled(12'h010, "ALERT_COUNT after mixed traffic");
    check_modelled(12'h008, "STATUS after mixed traffic");
  endtask

  // Every status counter past 65,535, so that each carries into its third
  // byte: one-word packets, which are dropped, while the sensor's alert
  // pulses, then the shortest frames
  task automatic run_counters();
    localparam int EVENTS = 65540;
    load_set("counters");
    model_reset();
    watchdog_cycles = 700000;
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < EVENTS; i++) begin
        send_queue[s].push_back(slice_packets[s][1]);
      end
    end
    for (int i = 0; i < EVENTS; i++) begin
      sensor_alert(1'b1);
      wait_cycles(1);
      sensor_alert(1'b0);
      wait_cycles(1);
    end
    model_alerts = EVENTS;
    drain(200000, "one-word packets");
    model_status = 32'h2;
    check_modelled(12'h010, "ALERT_COUNT after 65,540 alerts");
    check_modelled(12'h008, "STATUS after 65,540 alerts");
    check_slice_counters("after 65,540 dropped packets");

    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < EVENTS; i++) begin
        send_queue[s].push_back(slice_packets[s][0]);
      end
    end
    drain(400000, "shortest frames");
    check_slice_counters("after 65,540 frames");
  endtask

  // The 9,000-byte packet cut at an MTU of 1,500 into an idle slice, with
  // its latency at the slice's port inside the top. The targets hold while
  // the port is not saturated (section 5.1), so at most two other slices of
  // the port send meanwhile: none in the first rounds, two in the others.
  // Then uncut 9,014-byte frames, longer than a buffer, on every slice.
  task automatic jumbo_latency(input int round, input bit loaded);
    int measured [2];
    for (int p = 0; p < 2; p++) begin
      int first;
      int count;
      first = (p == 0) ? 0 : WEST_SLICES;
      count = (p == 0) ? WEST_SLICES : SLICES - WEST_SLICES;
      measured[p] = first + round % count;
      if (loaded) begin
        for (int k = 1; k <= OTHERS_MAX; k++) begin
          int other;
          other = first + (round + k) % count;
          for (int i = 0; i < 4; i++) begin
            send_queue[other].push_back(slice_packets[other][0]);
          end
        end
      end
    end
    // The other slices are sending their fragments before the packet comes
    if (loaded) begin
      wait_cycles(700);
    end
    for (int p = 0; p < 2; p++) begin
      watch_slice[measured[p]] = probes;
      send_queue[measured[p]].push_back(slice_packets[measured[p]][0]);
    end
    drain(8000, loaded ? "jumbo packet beside two sending slices" : "jumbo packet");
    for (int p = 0; p < 2; p++) begin
      watch_slice[measured[p]] = 1'b0;
    end
  endtask

  task automatic run_jumbo();
    real rate [2];
    int  start;
    int  stop;
    int  alone_first;
    int  alone_jumbo;
    load_set("jumbo");
    for (int round = 0; round < WEST_SLICES; round++) begin
      jumbo_latency(round, 1'b0);
    end
    alone_first = worst_first_word;
    alone_jumbo = worst_jumbo;
    worst_first_word = -1;
    worst_jumbo      = -1;
    for (int round = 0; round < WEST_SLICES; round++) begin
      jumbo_latency(round, 1'b1);
    end
    if (probes) begin
      $display("jumbo packets into idle slices, the port otherwise idle: first word %0d, last word %0d cycles",
               alone_first, alone_jumbo);
      $display("jumbo packets into idle slices, two other slices of the port sending: first word %0d, last word %0d cycles",
               worst_first_word, worst_jumbo);
      $display("FIGURE top_first_word_cycles %0d", (alone_first > worst_first_word) ? alone_first : worst_first_word);
      $display("FIGURE top_jumbo_cycles %0d", (alone_jumbo > worst_jumbo) ? alone_jumbo : worst_jumbo);
      for (int s = 0; s < SLICES; s++) begin
        if (watch_from[s] >= 0 || watch_first[s]) begin
          fail($sformatf("slice %0d: latency of its jumbo packet not seen", s));
        end
      end
    end else begin
      $display("slice ports not probed in this build, latencies not measured");
    end

    window_clear();
    window_on = 1'b1;
    for (int r = 0; r < 3; r++) begin
      for (int s = 0; s < SLICES; s++) begin
        send_queue[s].push_back(slice_packets[s][1]);
      end
    end
    drain(20000, "long frames");
    window_on = 1'b0;
    for (int p = 0; p < 2; p++) begin
      rate[p] = window_gbps(p, start, stop);
      $display("MAC port %0d: long frames, window from cycle %0d to %0d (%0d cycles)", p,
               start, stop, stop - start + 1);
    end
    $display("FIGURE mac_long_gbps %0.1f", rate[0]);
    $display("FIGURE mac1_long_gbps %0.1f", rate[1]);
    for (int p = 0; p < 2; p++) begin
      if (rate[p] < SLICE_GBPS) begin
        fail($sformatf("MAC port %0d carried %0.1f Gb/s of long frames, below one slice's %0.1f",
                       p, rate[p], SLICE_GBPS));
      end
    end

    // A stall that stops an uncut frame near the 64-row boundary of its
    // buffer (256 words), one slice of each port at a time with the port
    // otherwise idle. An alert raised stop_word + 4 cycles after the last
    // input word stops the frame after stop_word words, which the probe
    // build prints.
    for (int stop_word = 250; stop_word <= 266; stop_word++) begin
      int sent [2];
      int done [2];
      int last_edge;
      sent[0] = stop_word % WEST_SLICES;
      sent[1] = WEST_SLICES + stop_word % (SLICES - WEST_SLICES);
      done[0] = lane_done[sent[0]];
      done[1] = lane_done[sent[1]];
      for (int p = 0; p < 2; p++) begin
        send_queue[sent[p]].push_back(slice_packets[sent[p]][1]);
      end
      while (lane_done[sent[0]] == done[0] || lane_done[sent[1]] == done[1]) begin
        @(posedge clk);
      end
      last_edge = lane_last_edge[sent[0]];
      if (lane_last_edge[sent[1]] != last_edge) begin
        fail($sformatf("uncut frames of slices %0d and %0d taken at cycles %0d and %0d, not together",
                       sent[0], sent[1], last_edge, lane_last_edge[sent[1]]));
      end
      wait_edge(last_edge + stop_word + 4);
      alert_rise();
      wait_cycles(15);
      if (probes) begin
        $display("stall at word %0d: slices %0d and %0d stopped after %0d and %0d words of their frames",
                 stop_word, sent[0], sent[1], probe_frame_words[sent[0]], probe_frame_words[sent[1]]);
        for (int p = 0; p < 2; p++) begin
          if (probe_frame_words[sent[p]] != stop_word) begin
            fail($sformatf("the stall stopped slice %0d after %0d words of its uncut frame, meant after %0d",
                           sent[p], probe_frame_words[sent[p]], stop_word));
          end
        end
      end
      alert_fall();
      drain(4000, $sformatf("uncut frames stalled before word %0d", stop_word));
    end
    stall_from = NEVER;
    stall_to   = NEVER;
    check_slice_counters("after jumbo and long frames");
  endtask

  // ----------------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($value$plusargs("first_word_limit=%d", first_word_limit));
    void'($value$plusargs("jumbo_limit=%d", jumbo_limit));
    void'($urandom(seed));
    for (int d = 0; d < DESTS; d++) begin
      model_counter[d] = '0;
    end
    droop_temp_sensor_pkg::alert_level = 1'b0;
    droop_temp_sensor_pkg::droop_code  = '0;
    droop_temp_sensor_pkg::temp_code   = '0;
    droop_temp_sensor_pkg::temp_period = 0;

    power_on(test_name == "reset_min" ? 8 : 12);
    probes = frag_top_probe_pkg::present;

    case (test_name)
      "workload":   run_workload();
      "merge":      run_merge();
      "ids":        run_ids();
      "idwrite":    run_idwrite();
      "regs":       run_regs();
      "alert":      run_alert();
      "reset_core": run_reset_core();
      "reset_axi":  run_reset_axi();
      "reset_min":  run_reset_min();
      "mixed":      run_mixed();
      "counters":   run_counters();
      "jumbo":      run_jumbo();
      default: begin
        fail({"unknown test ", test_name});
      end
    endcase
    $display("run %s: %0d cycles, %0d core resets", test_name, cycle, core_resets);
    if (probes) begin
      probe_summary();
    end
    finish_run();
  end

endmodule
