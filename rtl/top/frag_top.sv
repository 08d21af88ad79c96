// ----------------------------------------------------------------------
// frag_top.sv
// Fragmentation subsystem with slices, merges and registers
// ----------------------------------------------------------------------

module frag_top #(
  parameter  int SLICES     = 8,
  localparam int TOP_CHAINS = 88
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [SLICES-1:0]               enc_valid,
  output logic [SLICES-1:0]               enc_ready,
  input  logic [128*SLICES-1:0]           enc_data,
  input  logic [64*SLICES-1:0]            enc_desc,
  input  logic [4*SLICES-1:0]             enc_bytes,
  input  logic [SLICES-1:0]               enc_last,
  input  logic [20*SLICES+TOP_CHAINS-1:0] scan_in,
  output logic [1:0]                      mac_valid,
  input  logic [1:0]                      mac_ready,
  output logic [1023:0]                   mac_data,
  output logic [127:0]                    mac_keep,
  output logic [1:0]                      mac_last,
  output logic [20*SLICES+TOP_CHAINS-1:0] scan_out,
  input  logic                            axi_rst_n,
  output logic                            axi_phase,
  input  logic                            scan_en,
  input  logic                            s_axi_awvalid,
  output logic                            s_axi_awready,
  input  logic [11:0]                     s_axi_awaddr,
  input  logic                            s_axi_wvalid,
  output logic                            s_axi_wready,
  input  logic [31:0]                     s_axi_wdata,
  input  logic [3:0]                      s_axi_wstrb,
  output logic                            s_axi_bvalid,
  input  logic                            s_axi_bready,
  output logic [1:0]                      s_axi_bresp,
  input  logic                            s_axi_arvalid,
  output logic                            s_axi_arready,
  input  logic [11:0]                     s_axi_araddr,
  output logic                            s_axi_rvalid,
  input  logic                            s_axi_rready,
  output logic [31:0]                     s_axi_rdata,
  output logic [1:0]                      s_axi_rresp
);

  // Slices west of the sensor feed MAC port 0
  localparam int WEST = (SLICES + 1) / 2;
  localparam int EAST = SLICES - WEST;

  // ----------------------------------------------------------------------
  // Resets and clocks
  // ----------------------------------------------------------------------

  logic core_rst_n;
  logic axi_side_rst_n;
  logic axi_clk;

  frag_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n       (core_rst_n)
  );

  frag_reset_sync u_axi_reset (
    .clk         (clk),
    .async_rst_n (axi_rst_n),
    .rst_n       (axi_side_rst_n)
  );

  frag_clkdiv u_clkdiv (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .axi_clk   (axi_clk),
    .axi_phase (axi_phase)
  );

  // ----------------------------------------------------------------------
  // Slices
  // ----------------------------------------------------------------------

  logic [SLICES-1:0]     out_valid;
  logic [SLICES-1:0]     out_ready;
  logic [128*SLICES-1:0] out_data;
  logic [4*SLICES-1:0]   out_bytes;
  logic [SLICES-1:0]     out_last;
  logic [SLICES-1:0]     id_req;
  logic [5*SLICES-1:0]   id_dest;
  logic [SLICES-1:0]     id_grant;
  logic [31:0]           id_value;
  logic [SLICES-1:0]     cfg_enable;
  logic [SLICES-1:0]     stall;
  logic [SLICES-1:0]     sts_packet;
  logic [SLICES-1:0]     sts_fragment;
  logic [SLICES-1:0]     sts_drop;
  logic [2*SLICES-1:0]   sts_cause;

  for (genvar s = 0; s < SLICES; s++) begin : u_slice
    frag_slice u_slice (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .in_valid     (enc_valid[s]),
      .in_ready     (enc_ready[s]),
      .in_data      (enc_data[128*s +: 128]),
      .in_desc      (enc_desc[64*s +: 64]),
      .in_bytes     (enc_bytes[4*s +: 4]),
      .in_last      (enc_last[s]),
      .out_valid    (out_valid[s]),
      .out_ready    (out_ready[s]),
      .out_data     (out_data[128*s +: 128]),
      .out_bytes    (out_bytes[4*s +: 4]),
      .out_last     (out_last[s]),
      .id_req       (id_req[s]),
      .id_dest      (id_dest[5*s +: 5]),
      .id_grant     (id_grant[s]),
      .id_value     (id_value),
      .cfg_enable   (cfg_enable[s]),
      .stall        (stall[s]),
      .sts_packet   (sts_packet[s]),
      .sts_fragment (sts_fragment[s]),
      .sts_drop     (sts_drop[s]),
      .sts_cause    (sts_cause[2*s +: 2]),
      .scan_en      (scan_en),
      .scan_in      (scan_in[20*s +: 20]),
      .scan_out     (scan_out[20*s +: 20])
    );
  end

  // Top chains are stitched after placement
  assign scan_out[20*SLICES +: TOP_CHAINS] = '0;

  // ----------------------------------------------------------------------
  // Frame buffers
  // ----------------------------------------------------------------------

  logic [SLICES-1:0]     frame_ready;
  logic [SLICES-1:0]     read_allowed_next;
  logic [SLICES-1:0]     holding;
  logic [SLICES-1:0]     others_holding;
  logic [SLICES-1:0]     last_readable;
  logic [SLICES-1:0]     row_valid;
  logic [512*SLICES-1:0] row_data;
  logic [SLICES-1:0]     row_last;
  logic [6*SLICES-1:0]   row_bytes;

  for (genvar s = 0; s < SLICES; s++) begin : u_buffer
    frag_framebuf u_framebuf (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .slice_valid       (out_valid[s]),
      .slice_ready       (out_ready[s]),
      .slice_data        (out_data[128*s +: 128]),
      .slice_bytes       (out_bytes[4*s +: 4]),
      .slice_last        (out_last[s]),
      .frame_ready       (frame_ready[s]),
      .read_allowed_next (read_allowed_next[s]),
      .others_holding    (others_holding[s]),
      .holding           (holding[s]),
      .last_readable     (last_readable[s]),
      .row_valid         (row_valid[s]),
      .row_data          (row_data[512*s +: 512]),
      .row_last          (row_last[s]),
      .row_bytes         (row_bytes[6*s +: 6])
    );
  end

  // ----------------------------------------------------------------------
  // MAC merges
  // ----------------------------------------------------------------------

  frag_merge #(
    .INPUTS (WEST)
  ) u_merge_west (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .frame_ready       (frame_ready[WEST-1:0]),
    .read_allowed_next (read_allowed_next[WEST-1:0]),
    .holding           (holding[WEST-1:0]),
    .others_holding    (others_holding[WEST-1:0]),
    .last_readable     (last_readable[WEST-1:0]),
    .row_valid         (row_valid[WEST-1:0]),
    .row_data          (row_data[512*WEST-1:0]),
    .row_last          (row_last[WEST-1:0]),
    .row_bytes         (row_bytes[6*WEST-1:0]),
    .mac_valid         (mac_valid[0]),
    .mac_ready         (mac_ready[0]),
    .mac_data          (mac_data[511:0]),
    .mac_keep          (mac_keep[63:0]),
    .mac_last          (mac_last[0])
  );

  frag_merge #(
    .INPUTS (EAST)
  ) u_merge_east (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .frame_ready       (frame_ready[SLICES-1:WEST]),
    .read_allowed_next (read_allowed_next[SLICES-1:WEST]),
    .holding           (holding[SLICES-1:WEST]),
    .others_holding    (others_holding[SLICES-1:WEST]),
    .last_readable     (last_readable[SLICES-1:WEST]),
    .row_valid         (row_valid[SLICES-1:WEST]),
    .row_data          (row_data[512*SLICES-1:512*WEST]),
    .row_last          (row_last[SLICES-1:WEST]),
    .row_bytes         (row_bytes[6*SLICES-1:6*WEST]),
    .mac_valid         (mac_valid[1]),
    .mac_ready         (mac_ready[1]),
    .mac_data          (mac_data[1023:512]),
    .mac_keep          (mac_keep[127:64]),
    .mac_last          (mac_last[1])
  );

  // ----------------------------------------------------------------------
  // Identifier allocator
  // ----------------------------------------------------------------------

  logic [31:0] counter_write;
  logic [31:0] counter_write_data;
  logic [3:0]  counter_write_strobe;
  logic [4:0]  counter_read_dest;
  logic [31:0] counter_read_value;

  frag_idalloc #(
    .SLICES (SLICES)
  ) u_idalloc (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .id_req       (id_req),
    .id_dest      (id_dest),
    .id_grant     (id_grant),
    .id_value     (id_value),
    .write_select (counter_write),
    .write_data   (counter_write_data),
    .write_strobe (counter_write_strobe),
    .read_dest    (counter_read_dest),
    .read_value   (counter_read_value)
  );

  // ----------------------------------------------------------------------
  // Sensor and alert
  // ----------------------------------------------------------------------

  logic       sensor_enable;
  logic [3:0] sensor_trim;
  logic       sensor_alert;
  logic [5:0] sensor_droop;
  logic [9:0] sensor_temp;
  logic       sensor_temp_valid;
  logic       alert;
  logic       alert_rise;

  droop_temp_sensor u_sensor (
    .clk        (clk),
    .enable     (sensor_enable),
    .trim       (sensor_trim),
    .alert      (sensor_alert),
    .droop      (sensor_droop),
    .temp       (sensor_temp),
    .temp_valid (sensor_temp_valid)
  );

  frag_alert #(
    .SLICES (SLICES)
  ) u_alert (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .sensor_alert (sensor_alert),
    .stall        (stall),
    .alert        (alert),
    .alert_rise   (alert_rise)
  );

  // ----------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------

  frag_regs #(
    .SLICES (SLICES)
  ) u_regs (
    .clk                  (clk),
    .axi_clk              (axi_clk),
    .rst_n                (core_rst_n),
    .axi_rst_n            (axi_side_rst_n),
    .axi_phase            (axi_phase),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .cfg_enable           (cfg_enable),
    .sts_packet           (sts_packet),
    .sts_fragment         (sts_fragment),
    .sts_drop             (sts_drop),
    .sts_cause            (sts_cause),
    .sensor_enable        (sensor_enable),
    .sensor_trim          (sensor_trim),
    .alert                (alert),
    .alert_rise           (alert_rise),
    .sensor_droop         (sensor_droop),
    .sensor_temp          (sensor_temp),
    .sensor_temp_valid    (sensor_temp_valid),
    .counter_write        (counter_write),
    .counter_write_data   (counter_write_data),
    .counter_write_strobe (counter_write_strobe),
    .counter_read_dest    (counter_read_dest),
    .counter_read_value   (counter_read_value)
  );

endmodule
