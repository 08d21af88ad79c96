// ----------------------------------------------------------------------
// frag_regs.sv
// AXI4-Lite slave, configuration and status registers
// ----------------------------------------------------------------------

module frag_regs #(
  parameter int SLICES = 8
) (
  input  logic                clk,
  input  logic                axi_clk,
  input  logic                rst_n,
  input  logic                axi_rst_n,
  input  logic                axi_phase,

  input  logic                s_axi_awvalid,
  output logic                s_axi_awready,
  input  logic [11:0]         s_axi_awaddr,
  input  logic                s_axi_wvalid,
  output logic                s_axi_wready,
  input  logic [31:0]         s_axi_wdata,
  input  logic [3:0]          s_axi_wstrb,
  output logic                s_axi_bvalid,
  input  logic                s_axi_bready,
  output logic [1:0]          s_axi_bresp,
  input  logic                s_axi_arvalid,
  output logic                s_axi_arready,
  input  logic [11:0]         s_axi_araddr,
  output logic                s_axi_rvalid,
  input  logic                s_axi_rready,
  output logic [31:0]         s_axi_rdata,
  output logic [1:0]          s_axi_rresp,

  output logic [SLICES-1:0]   cfg_enable,
  input  logic [SLICES-1:0]   sts_packet,
  input  logic [SLICES-1:0]   sts_fragment,
  input  logic [SLICES-1:0]   sts_drop,
  input  logic [2*SLICES-1:0] sts_cause,

  output logic                sensor_enable,
  output logic [3:0]          sensor_trim,
  input  logic                alert,
  input  logic                alert_rise,
  input  logic [5:0]          sensor_droop,
  input  logic [9:0]          sensor_temp,
  input  logic                sensor_temp_valid,

  output logic [31:0]         counter_write,
  output logic [31:0]         counter_write_data,
  output logic [3:0]          counter_write_strobe,
  output logic [4:0]          counter_read_dest,
  input  logic [31:0]         counter_read_value
);

  localparam logic [31:0] VERSION = 32'h4652_0100;

  localparam logic [9:0] ADDR_VERSION     = 10'h000;
  localparam logic [9:0] ADDR_CONFIG      = 10'h001;
  localparam logic [9:0] ADDR_STATUS      = 10'h002;
  localparam logic [9:0] ADDR_SENSOR      = 10'h003;
  localparam logic [9:0] ADDR_ALERT_COUNT = 10'h004;
  localparam logic [9:0] ADDR_SLICE_BASE  = 10'h040;
  localparam logic [4:0] ADDR_ID_COUNTER  = 5'b00100;

  // ----------------------------------------------------------------------
  // AXI write channel (axi_clk)
  // ----------------------------------------------------------------------

  logic        handshake_rst_n;
  logic        aw_full;
  logic        w_full;
  logic        aw_take;
  logic        w_take;
  logic        aw_have;
  logic        w_have;
  logic        write_go;
  logic        aw_full_next;
  logic        w_full_next;
  logic        bvalid_next;
  logic        write_command;
  logic [9:0]  write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  // Either reset clears the handshake state
  assign handshake_rst_n = rst_n & axi_rst_n;

  assign aw_take      = s_axi_awvalid & s_axi_awready;
  assign w_take       = s_axi_wvalid & s_axi_wready;
  assign aw_have      = aw_full | aw_take;
  assign w_have       = w_full | w_take;
  assign write_go     = aw_have & w_have;
  assign aw_full_next = aw_have & ~write_go;
  assign w_full_next  = w_have & ~write_go;
  assign bvalid_next  = write_go | (s_axi_bvalid & ~s_axi_bready);

  always_ff @(posedge axi_clk) begin
    if (!handshake_rst_n) begin
      aw_full       <= 1'b0;
      w_full        <= 1'b0;
      write_command <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
    end else begin
      aw_full       <= aw_full_next;
      w_full        <= w_full_next;
      write_command <= write_go;
      s_axi_bvalid  <= bvalid_next;
      s_axi_awready <= ~aw_full_next & ~bvalid_next;
      s_axi_wready  <= ~w_full_next & ~bvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      write_addr <= s_axi_awaddr[11:2];
    end
    if (w_take) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  assign s_axi_bresp = 2'b00;

  // ----------------------------------------------------------------------
  // AXI read channel (axi_clk)
  // ----------------------------------------------------------------------

  logic        ar_take;
  logic        ar_full;
  logic        rvalid_next;
  logic [9:0]  read_addr;
  logic [31:0] read_value;

  assign ar_take     = s_axi_arvalid & s_axi_arready;
  assign rvalid_next = ar_full | (s_axi_rvalid & ~s_axi_rready);

  always_ff @(posedge axi_clk) begin
    if (!handshake_rst_n) begin
      ar_full       <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      ar_full       <= ar_take;
      s_axi_rvalid  <= rvalid_next;
      s_axi_arready <= ~ar_take & ~rvalid_next;
    end
  end

  // Read data is taken from the core registers one AXI edge after the address
  always_ff @(posedge axi_clk) begin
    if (ar_take) begin
      read_addr <= s_axi_araddr[11:2];
    end
    if (ar_full) begin
      s_axi_rdata <= read_value;
    end
  end

  assign s_axi_rresp = 2'b00;

  // ----------------------------------------------------------------------
  // Register writes (clk)
  // ----------------------------------------------------------------------

  logic              staged_command;
  logic              staged_config;
  logic              staged_status;
  logic [31:0]       staged_counter;
  logic [SLICES-1:0] staged_cause;
  logic              write_strobe_core;
  logic              write_config;
  logic              write_status;

  // The address is decoded into core registers at the edge between two AXI
  // edges, so the acting edge sees only registered selects. write_command
  // holds for two core cycles and acts only in the one that ends on an AXI edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_command <= 1'b0;
    end else begin
      staged_command <= write_command;
    end
  end

  always_ff @(posedge clk) begin
    staged_config  <= write_addr == ADDR_CONFIG;
    staged_status  <= write_addr == ADDR_STATUS;
    staged_counter <= (write_addr[9:5] == ADDR_ID_COUNTER) ? (32'd1 << write_addr[4:0]) : '0;
    for (int s = 0; s < SLICES; s++) begin
      staged_cause[s] <= write_addr == ADDR_SLICE_BASE + 10'(4 * s + 3);
    end
  end

  assign write_strobe_core = staged_command & axi_phase;
  assign write_config      = write_strobe_core & staged_config;
  assign write_status      = write_strobe_core & staged_status & write_strobe[0];

  assign counter_write        = {32{write_strobe_core}} & staged_counter;
  assign counter_write_data   = write_data;
  assign counter_write_strobe = write_strobe;

  // ----------------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable    <= '1;
      sensor_enable <= 1'b1;
      sensor_trim   <= 4'd8;
    end else if (write_config) begin
      if (write_strobe[0]) begin
        cfg_enable <= write_data[SLICES-1:0];
      end
      if (write_strobe[1]) begin
        sensor_enable <= write_data[8];
        sensor_trim   <= write_data[15:12];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Sensor status
  // ----------------------------------------------------------------------

  logic        alert_seen;
  logic        temp_valid_seen;
  logic [5:0]  droop_code;
  logic [9:0]  temp_code;
  logic [31:0] alert_count;

  // A new event in the cycle of a clearing write leaves its bit set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alert_seen      <= 1'b0;
      temp_valid_seen <= 1'b0;
    end else begin
      alert_seen      <= (alert_seen & ~(write_status & write_data[1])) | alert_rise;
      temp_valid_seen <= (temp_valid_seen & ~(write_status & write_data[2])) | sensor_temp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      droop_code <= '0;
      temp_code  <= '0;
    end else begin
      droop_code <= sensor_droop;
      if (sensor_temp_valid) begin
        temp_code <= sensor_temp;
      end
    end
  end

  frag_event_counter u_alert_count (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (alert_rise),
    .count       (alert_count)
  );

  // ----------------------------------------------------------------------
  // Slice status
  // ----------------------------------------------------------------------

  logic [SLICES-1:0]   packet_event;
  logic [SLICES-1:0]   fragment_event;
  logic [SLICES-1:0]   drop_event;
  logic [2*SLICES-1:0] drop_cause;
  logic [31:0]         packets   [SLICES];
  logic [31:0]         fragments [SLICES];
  logic [31:0]         drops     [SLICES];
  logic [2:0]          causes    [SLICES];

  // Slice events are registered first because they arrive from far slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_event   <= '0;
      fragment_event <= '0;
      drop_event     <= '0;
    end else begin
      packet_event   <= sts_packet;
      fragment_event <= sts_fragment;
      drop_event     <= sts_drop;
    end
  end

  always_ff @(posedge clk) begin
    drop_cause <= sts_cause;
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [2:0] cause_set;
    logic       cause_clear;

    for (genvar c = 0; c < 3; c++) begin : g_cause
      assign cause_set[c] = drop_event[s] & (drop_cause[2*s +: 2] == 2'(c));
    end

    assign cause_clear = write_strobe_core & staged_cause[s] & write_strobe[0];

    frag_event_counter u_packets (
      .clk         (clk),
      .rst_n       (rst_n),
      .event_pulse (packet_event[s]),
      .count       (packets[s])
    );

    frag_event_counter u_fragments (
      .clk         (clk),
      .rst_n       (rst_n),
      .event_pulse (fragment_event[s]),
      .count       (fragments[s])
    );

    frag_event_counter u_drops (
      .clk         (clk),
      .rst_n       (rst_n),
      .event_pulse (drop_event[s]),
      .count       (drops[s])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        causes[s] <= '0;
      end else begin
        causes[s] <= (causes[s] & ~({3{cause_clear}} & write_data[2:0])) | cause_set;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Read multiplexer (core registers into an axi_clk register)
  // ----------------------------------------------------------------------

  assign counter_read_dest = read_addr[4:0];

  always_comb begin
    read_value = '0;
    if (read_addr[9:6] == 4'h0) begin
      case (read_addr)
        ADDR_VERSION:     read_value = VERSION;
        ADDR_CONFIG:      read_value = {16'd0, sensor_trim, 3'd0, sensor_enable, 8'(cfg_enable)};
        ADDR_STATUS:      read_value = {29'd0, temp_valid_seen, alert_seen, alert};
        ADDR_SENSOR:      read_value = {6'd0, temp_code, 10'd0, droop_code};
        ADDR_ALERT_COUNT: read_value = alert_count;
        default:          read_value = '0;
      endcase
    end else if (read_addr[9:6] == 4'h1) begin
      for (int s = 0; s < SLICES; s++) begin
        if (read_addr[5:2] == 4'(s)) begin
          case (read_addr[1:0])
            2'd0:    read_value = packets[s];
            2'd1:    read_value = fragments[s];
            2'd2:    read_value = drops[s];
            default: read_value = {29'd0, causes[s]};
          endcase
        end
      end
    end else if (read_addr[9:5] == ADDR_ID_COUNTER) begin
      read_value = counter_read_value;
    end
  end

endmodule
