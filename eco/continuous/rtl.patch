diff -ruN a/rtl/top/frag_framebuf.sv b/rtl/top/frag_framebuf.sv
--- a/rtl/top/frag_framebuf.sv
+++ b/rtl/top/frag_framebuf.sv
@@ -16,6 +16,7 @@
   output logic         frame_ready,
   input  logic         read_allowed_next,
   input  logic         others_holding,
+  input  logic         continuous,
   output logic         holding,
   output logic         last_readable,
   output logic         row_valid,
@@ -131,6 +132,7 @@
   logic       record_push;
   logic       read_allowed;
   logic       others_seen;
+  logic       others_any;
   logic       write_room;
   logic       keep_read;
   logic       write_first;
@@ -143,6 +145,11 @@
   assign rows_full    = rows_held[8];
   assign records_full = records[4];
 
+  // Continuous frames (CONFIG bit 9) act as if another buffer of the
+  // port always held its slice, so that a due read always keeps its cycle.
+  // The ready and the read choice both take the one flag.
+  assign others_any = others_holding | continuous;
+
   // Next grant and credit of the merge, registered here. The merge's flag
   // that another buffer of the port holds its slice is registered once
   // more, so that the ready, set a cycle ahead, takes the merge's register.
@@ -152,7 +159,7 @@
       others_seen  <= 1'b0;
     end else begin
       read_allowed <= read_allowed_next;
-      others_seen  <= others_holding;
+      others_seen  <= others_any;
     end
   end
 
@@ -374,7 +381,7 @@
   assign records_any_next  = record_push | (records_any & ~(records_one & read_last));
   assign hold_room         = (moved_full & (rows_full_next | (assembly_last & records_full_next)))
                            | (kept_full & (rows_full_next | (staging_last & records_full_next)));
-  assign hold_keep         = (moved_full | kept_full) & others_holding & records_any_next;
+  assign hold_keep         = (moved_full | kept_full) & others_any & records_any_next;
   assign hold_next         = hold_room | (read_allowed_next & hold_keep);
 
   // A separate flag tells the merge, so the ready register drives only
diff -ruN a/rtl/top/frag_merge.sv b/rtl/top/frag_merge.sv
--- a/rtl/top/frag_merge.sv
+++ b/rtl/top/frag_merge.sv
@@ -13,6 +13,7 @@
   output logic [INPUTS-1:0]     read_allowed_next,
   input  logic [INPUTS-1:0]     holding,
   output logic [INPUTS-1:0]     others_holding,
+  input  logic                  continuous,
   input  logic [INPUTS-1:0]     last_readable,
   input  logic [INPUTS-1:0]     row_valid,
   input  logic [512*INPUTS-1:0] row_data,
@@ -153,6 +154,7 @@
   logic       pop;
   logic       unused;
   logic       credit_free;
+  logic       credit_given;
 
   // A credit reserves a slot of the output stage for one row read. The
   // slot is freed when its beat leaves, or two cycles after the credit
@@ -165,6 +167,12 @@
   assign credit_free   = (reserved - 3'(unused)) < 3'(SLOTS);
   assign credit_next   = credit_free | pop;
 
+  // With continuous frames the credit of a hand-over with no buffer to
+  // follow, which no buffer takes, reserves no slot. Otherwise its slot
+  // stays reserved for two cycles, and under backpressure the next frame
+  // of the same buffer then waits a cycle between its first two rows.
+  assign credit_given  = credit_next & ~(continuous & handover & (following == '0));
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       credit        <= 1'b0;
@@ -172,10 +180,10 @@
       credit_late   <= 1'b0;
       reserved      <= '0;
     end else begin
-      credit        <= credit_next;
+      credit        <= credit_given;
       credit_middle <= credit;
       credit_late   <= credit_middle;
-      reserved      <= reserved_left + 3'(credit_next);
+      reserved      <= reserved_left + 3'(credit_given);
     end
   end
 
diff -ruN a/rtl/top/frag_regs.sv b/rtl/top/frag_regs.sv
--- a/rtl/top/frag_regs.sv
+++ b/rtl/top/frag_regs.sv
@@ -31,6 +31,7 @@
   output logic [1:0]          s_axi_rresp,
 
   output logic [SLICES-1:0]   cfg_enable,
+  output logic                continuous,
   input  logic [SLICES-1:0]   sts_packet,
   input  logic [SLICES-1:0]   sts_fragment,
   input  logic [SLICES-1:0]   sts_drop,
@@ -55,7 +56,7 @@
   input  logic [1:0]          mac_last
 );
 
-  localparam logic [31:0] VERSION = 32'h4652_0200;
+  localparam logic [31:0] VERSION = 32'h4652_0201;
 
   localparam logic [9:0] ADDR_VERSION     = 10'h000;
   localparam logic [9:0] ADDR_CONFIG      = 10'h001;
@@ -213,6 +214,7 @@
     if (!rst_n) begin
       cfg_enable    <= '1;
       sensor_enable <= 1'b1;
+      continuous    <= 1'b0;
       sensor_trim   <= 4'd8;
     end else if (write_config) begin
       if (write_strobe[0]) begin
@@ -220,6 +222,7 @@
       end
       if (write_strobe[1]) begin
         sensor_enable <= write_data[8];
+        continuous    <= write_data[9];
         sensor_trim   <= write_data[15:12];
       end
     end
@@ -362,7 +365,7 @@
     if (read_addr[9:6] == 4'h0) begin
       case (read_addr)
         ADDR_VERSION:     read_value = VERSION;
-        ADDR_CONFIG:      read_value = {16'd0, sensor_trim, 3'd0, sensor_enable, 8'(cfg_enable)};
+        ADDR_CONFIG:      read_value = {16'd0, sensor_trim, 2'd0, continuous, sensor_enable, 8'(cfg_enable)};
         ADDR_STATUS:      read_value = {29'd0, temp_valid_seen, alert_seen, alert};
         ADDR_SENSOR:      read_value = {6'd0, temp_code, 10'd0, droop_code};
         ADDR_ALERT_COUNT: read_value = alert_count;
diff -ruN a/rtl/top/frag_top.sv b/rtl/top/frag_top.sv
--- a/rtl/top/frag_top.sv
+++ b/rtl/top/frag_top.sv
@@ -90,6 +90,8 @@
   logic [SLICES-1:0]     id_grant;
   logic [31:0]           id_value;
   logic [SLICES-1:0]     cfg_enable;
+  logic                  continuous;
+  logic [1:0]            continuous_port;
   logic [SLICES-1:0]     stall;
   logic [SLICES-1:0]     sts_packet;
   logic [SLICES-1:0]     sts_fragment;
@@ -183,6 +185,12 @@
   logic [SLICES-1:0]     row_last;
   logic [6*SLICES-1:0]   row_bytes;
 
+  // Continuous frames reach each port's buffers through a register of
+  // the port's own, so that the bit crosses the spine in a cycle of its own
+  always_ff @(posedge clk) begin
+    continuous_port <= {2{continuous}};
+  end
+
   for (genvar s = 0; s < SLICES; s++) begin : u_buffer
     frag_framebuf u_framebuf (
       .clk               (clk),
@@ -195,6 +203,7 @@
       .frame_ready       (frame_ready[s]),
       .read_allowed_next (read_allowed_next[s]),
       .others_holding    (others_holding[s]),
+      .continuous        (continuous_port[s >= WEST]),
       .holding           (holding[s]),
       .last_readable     (last_readable[s]),
       .row_valid         (row_valid[s]),
@@ -213,6 +222,7 @@
   ) u_merge_west (
     .clk               (clk),
     .rst_n             (core_rst_n),
+    .continuous        (continuous_port[0]),
     .frame_ready       (frame_ready[WEST-1:0]),
     .read_allowed_next (read_allowed_next[WEST-1:0]),
     .holding           (holding[WEST-1:0]),
@@ -234,6 +244,7 @@
   ) u_merge_east (
     .clk               (clk),
     .rst_n             (core_rst_n),
+    .continuous        (continuous_port[1]),
     .frame_ready       (frame_ready[SLICES-1:WEST]),
     .read_allowed_next (read_allowed_next[SLICES-1:WEST]),
     .holding           (holding[SLICES-1:WEST]),
@@ -340,6 +351,7 @@
     .s_axi_rdata          (s_axi_rdata),
     .s_axi_rresp          (s_axi_rresp),
     .cfg_enable           (cfg_enable),
+    .continuous           (continuous),
     .sts_packet           (sts_packet),
     .sts_fragment         (sts_fragment),
     .sts_drop             (sts_drop),
