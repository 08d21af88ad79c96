diff -ruN a/rtl/top/frag_mac_stats.sv b/rtl/top/frag_mac_stats.sv
--- a/rtl/top/frag_mac_stats.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/top/frag_mac_stats.sv	2026-12-26 13:35:40.821253380 +0000
@@ -0,0 +1,65 @@
+// ----------------------------------------------------------------------
+// frag_mac_stats.sv
+// Frame and wait counters of the MAC ports
+// ----------------------------------------------------------------------
+
+module frag_mac_stats #(
+  parameter int PORTS = 2
+) (
+  input  logic             clk,
+  input  logic             rst_n,
+  input  logic [PORTS-1:0] mac_valid,
+  input  logic [PORTS-1:0] mac_ready,
+  input  logic [PORTS-1:0] mac_last,
+  input  logic [9:0]       read_addr,
+  output logic [31:0]      read_value
+);
+
+  localparam logic [7:0] ADDR_MAC_BASE = 8'h02;
+
+  logic [PORTS-1:0] frame_event;
+  logic [PORTS-1:0] wait_event;
+  logic [31:0]      frames [PORTS];
+  logic [31:0]      waits  [PORTS];
+
+  // Port events are registered next to the ports, since the counters sit
+  // with the read multiplexer at the far end of the spine
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      frame_event <= '0;
+      wait_event  <= '0;
+    end else begin
+      frame_event <= mac_valid & mac_ready & mac_last;
+      wait_event  <= mac_valid & ~mac_ready;
+    end
+  end
+
+  for (genvar p = 0; p < PORTS; p++) begin : g_port
+    frag_event_counter u_frames (
+      .clk         (clk),
+      .rst_n       (rst_n),
+      .event_pulse (frame_event[p]),
+      .count       (frames[p])
+    );
+
+    frag_event_counter u_waits (
+      .clk         (clk),
+      .rst_n       (rst_n),
+      .event_pulse (wait_event[p]),
+      .count       (waits[p])
+    );
+  end
+
+  // Read multiplexer, 0 outside the unit's addresses
+  always_comb begin
+    read_value = '0;
+    if (read_addr[9:2] == ADDR_MAC_BASE) begin
+      for (int p = 0; p < PORTS; p++) begin
+        if (read_addr[1] == 1'(p)) begin
+          read_value = read_addr[0] ? waits[p] : frames[p];
+        end
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/top/frag_regs.sv b/rtl/top/frag_regs.sv
--- a/rtl/top/frag_regs.sv	2026-12-26 13:35:40.816103032 +0000
+++ b/rtl/top/frag_regs.sv	2026-12-26 13:35:40.950080074 +0000
@@ -48,10 +48,14 @@
   output logic [31:0]         counter_write_data,
   output logic [3:0]          counter_write_strobe,
   output logic [4:0]          counter_read_dest,
-  input  logic [31:0]         counter_read_value
+  input  logic [31:0]         counter_read_value,
+
+  input  logic [1:0]          mac_valid,
+  input  logic [1:0]          mac_ready,
+  input  logic [1:0]          mac_last
 );
 
-  localparam logic [31:0] VERSION = 32'h4652_0100;
+  localparam logic [31:0] VERSION = 32'h4652_0101;
 
   localparam logic [9:0] ADDR_VERSION     = 10'h000;
   localparam logic [9:0] ADDR_CONFIG      = 10'h001;
@@ -332,6 +336,22 @@
   end
 
   // ----------------------------------------------------------------------
+  // MAC port counters
+  // ----------------------------------------------------------------------
+
+  logic [31:0] mac_read_value;
+
+  frag_mac_stats u_mac_stats (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .mac_valid  (mac_valid),
+    .mac_ready  (mac_ready),
+    .mac_last   (mac_last),
+    .read_addr  (read_addr),
+    .read_value (mac_read_value)
+  );
+
+  // ----------------------------------------------------------------------
   // Read multiplexer (core registers into an axi_clk register)
   // ----------------------------------------------------------------------
 
@@ -362,6 +382,7 @@
     end else if (read_addr[9:5] == ADDR_ID_COUNTER) begin
       read_value = counter_read_value;
     end
+    read_value = read_value | mac_read_value;
   end
 
 endmodule
diff -ruN a/rtl/top/frag_top.sv b/rtl/top/frag_top.sv
--- a/rtl/top/frag_top.sv	2026-12-26 13:35:40.816165675 +0000
+++ b/rtl/top/frag_top.sv	2026-12-26 13:35:43.607243425 +0000
@@ -316,7 +316,10 @@
     .counter_write_data   (counter_write_data),
     .counter_write_strobe (counter_write_strobe),
     .counter_read_dest    (counter_read_dest),
-    .counter_read_value   (counter_read_value)
+    .counter_read_value   (counter_read_value),
+    .mac_valid            (mac_valid),
+    .mac_ready            (mac_ready),
+    .mac_last             (mac_last)
   );
 
 endmodule
