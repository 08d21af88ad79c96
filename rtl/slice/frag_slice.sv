// ----------------------------------------------------------------------
// frag_slice.sv
// Fragmentation slice partition top
// ----------------------------------------------------------------------

module frag_slice
  import frag_slice_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [63:0]  in_desc,
  input  logic [3:0]   in_bytes,
  input  logic         in_last,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [3:0]   out_bytes,
  output logic         out_last,
  output logic         id_req,
  output logic [4:0]   id_dest,
  input  logic         id_grant,
  input  logic [31:0]  id_value,
  input  logic         cfg_enable,
  input  logic         stall,
  output logic         sts_packet,
  output logic         sts_fragment,
  output logic         sts_drop,
  output logic [1:0]   sts_cause,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Reset register
  // ----------------------------------------------------------------------

  // The reset input drives only the output registers that must be low
  // from its first cycle. All other registers take it one cycle later
  // from this register, so that its fan-out tree has a whole period.
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // ----------------------------------------------------------------------
  // Ingress
  // ----------------------------------------------------------------------

  logic                       word_valid;
  logic                       word_first;
  logic                       word_last;
  logic [3:0]                 word_bytes;
  logic [10:0]                word_index;
  logic [127:0]               word_data;
  logic [63:0]                word_desc;
  logic [4:0]                 word_tag;
  logic [20:0]                header_sum;
  logic                       write_valid;
  logic [127:0]               write_data;
  logic                       write_ready;
  logic                       record_push;
  logic [4:0]                 record_push_index;
  logic [9:0]                 record_push_last_index;
  logic [3:0]                 record_push_last_bytes;
  logic                       record_push_drop;
  logic                       record_push_has_id;
  logic                       record_push_csum_enable;
  logic [7:0]                 record_push_csum_half;
  logic [5:0]                 record_write_pointer;
  logic [5:0]                 plan_keep_pointer;
  logic [5:0]                 reader_pointer;
  logic                       cut_valid;
  logic [CUT_RECORD_BITS-1:0] cut_head;
  logic                       cut_pop;
  logic                       grant_valid;
  logic [31:0]                grant_value;
  logic                       id_release;

  frag_ingress u_ingress (
    .clk                  (clk),
    .rst_n                (unit_rst_n),
    .port_rst_n           (rst_n),
    .in_valid             (in_valid),
    .in_ready             (in_ready),
    .in_data              (in_data),
    .in_desc              (in_desc),
    .in_bytes             (in_bytes),
    .in_last              (in_last),
    .cfg_enable           (cfg_enable),
    .word_valid           (word_valid),
    .word_first           (word_first),
    .word_last            (word_last),
    .word_bytes           (word_bytes),
    .word_index           (word_index),
    .word_data            (word_data),
    .word_desc            (word_desc),
    .word_tag             (word_tag),
    .header_sum           (header_sum),
    .write_valid          (write_valid),
    .write_data           (write_data),
    .write_ready          (write_ready),
    .record_push          (record_push),
    .record_index         (record_push_index),
    .record_last_index    (record_push_last_index),
    .record_last_bytes    (record_push_last_bytes),
    .record_drop          (record_push_drop),
    .record_has_id        (record_push_has_id),
    .record_csum_enable   (record_push_csum_enable),
    .record_csum_half     (record_push_csum_half),
    .record_write_pointer (record_write_pointer),
    .plan_keep_pointer    (plan_keep_pointer),
    .reader_pointer       (reader_pointer),
    .cut_valid            (cut_valid),
    .cut_head             (cut_head),
    .cut_pop              (cut_pop),
    .id_req               (id_req),
    .id_dest              (id_dest),
    .id_grant             (id_grant),
    .id_value             (id_value),
    .grant_valid          (grant_valid),
    .grant_value          (grant_value),
    .id_release           (id_release),
    .sts_packet           (sts_packet),
    .sts_drop             (sts_drop),
    .sts_cause            (sts_cause)
  );

  // ----------------------------------------------------------------------
  // Inner checksum
  // ----------------------------------------------------------------------

  logic        csum_valid;
  logic [4:0]  csum_tag;
  logic [15:0] csum_value;

  frag_csum u_csum (
    .clk        (clk),
    .rst_n      (unit_rst_n),
    .scan_en    (scan_en),
    .word_valid (word_valid),
    .word_first (word_first),
    .word_last  (word_last),
    .word_bytes (word_bytes),
    .word_index (word_index),
    .word_data  (word_data),
    .word_desc  (word_desc),
    .word_tag   (word_tag),
    .csum_valid (csum_valid),
    .csum_tag   (csum_tag),
    .csum_value (csum_value),
    .header_sum (header_sum)
  );

  // ----------------------------------------------------------------------
  // Packet records
  // ----------------------------------------------------------------------

  logic [9:0]  reader_last_index;
  logic        reader_drop;
  logic [4:0]  plan_index;
  logic [9:0]  plan_last_index;
  logic [3:0]  plan_last_bytes;
  logic        plan_drop;
  logic        plan_has_id;
  logic        plan_csum_enable;
  logic [7:0]  plan_csum_half;
  logic [15:0] plan_csum;
  logic        plan_csum_ready;

  frag_records u_records (
    .clk               (clk),
    .push_valid        (record_push),
    .push_index        (record_push_index),
    .push_last_index   (record_push_last_index),
    .push_last_bytes   (record_push_last_bytes),
    .push_drop         (record_push_drop),
    .push_has_id       (record_push_has_id),
    .push_csum_enable  (record_push_csum_enable),
    .push_csum_half    (record_push_csum_half),
    .csum_valid        (csum_valid),
    .csum_index        (csum_tag),
    .csum_value        (csum_value),
    .reader_index      (reader_pointer[4:0]),
    .reader_last_index (reader_last_index),
    .reader_drop       (reader_drop),
    .plan_index        (plan_index),
    .plan_last_index   (plan_last_index),
    .plan_last_bytes   (plan_last_bytes),
    .plan_drop         (plan_drop),
    .plan_has_id       (plan_has_id),
    .plan_csum_enable  (plan_csum_enable),
    .plan_csum_half    (plan_csum_half),
    .plan_csum         (plan_csum),
    .plan_csum_ready   (plan_csum_ready)
  );

  // ----------------------------------------------------------------------
  // Ring
  // ----------------------------------------------------------------------

  logic         fifo_valid;
  logic [127:0] fifo_data;
  logic         fifo_pop;

  frag_ring u_ring (
    .clk                  (clk),
    .rst_n                (unit_rst_n),
    .write_valid          (write_valid),
    .write_data           (write_data),
    .write_ready          (write_ready),
    .record_write_pointer (record_write_pointer),
    .record_pointer       (reader_pointer),
    .record_last_index    (reader_last_index),
    .record_drop          (reader_drop),
    .fifo_valid           (fifo_valid),
    .fifo_data            (fifo_data),
    .fifo_pop             (fifo_pop)
  );

  // ----------------------------------------------------------------------
  // Planner
  // ----------------------------------------------------------------------

  logic         cmd_valid;
  logic [1:0]   cmd_mode;
  logic         cmd_shift;
  logic [4:0]   cmd_boundary;
  logic         cmd_template;
  logic [2:0]   cmd_template_index;
  logic         cmd_last;
  logic [3:0]   cmd_end;
  logic         cmd_capture;
  logic [127:0] cmd_patch_data;
  logic [15:0]  cmd_patch_mask;
  logic         cmd_fire;

  frag_plan u_plan (
    .clk                  (clk),
    .rst_n                (unit_rst_n),
    .record_write_pointer (record_write_pointer),
    .record_index         (plan_index),
    .record_last_index    (plan_last_index),
    .record_last_bytes    (plan_last_bytes),
    .record_drop          (plan_drop),
    .record_has_id        (plan_has_id),
    .record_csum_enable   (plan_csum_enable),
    .record_csum_half     (plan_csum_half),
    .record_csum          (plan_csum),
    .record_csum_ready    (plan_csum_ready),
    .record_keep_pointer  (plan_keep_pointer),
    .cut_valid            (cut_valid),
    .cut_head             (cut_head),
    .cut_pop              (cut_pop),
    .csum_valid           (csum_valid),
    .csum_tag             (csum_tag),
    .csum_value           (csum_value),
    .grant_valid          (grant_valid),
    .grant_value          (grant_value),
    .id_release           (id_release),
    .cmd_valid            (cmd_valid),
    .cmd_mode             (cmd_mode),
    .cmd_shift            (cmd_shift),
    .cmd_boundary         (cmd_boundary),
    .cmd_template         (cmd_template),
    .cmd_template_index   (cmd_template_index),
    .cmd_last             (cmd_last),
    .cmd_end              (cmd_end),
    .cmd_capture          (cmd_capture),
    .cmd_patch_data       (cmd_patch_data),
    .cmd_patch_mask       (cmd_patch_mask),
    .cmd_fire             (cmd_fire)
  );

  // ----------------------------------------------------------------------
  // Aligner and egress
  // ----------------------------------------------------------------------

  logic         egress_room;
  logic         push_valid;
  logic [127:0] push_data;
  logic         push_last;
  logic [3:0]   push_bytes;

  frag_align u_align (
    .clk                (clk),
    .scan_en            (scan_en),
    .cmd_valid          (cmd_valid),
    .cmd_mode           (cmd_mode),
    .cmd_shift          (cmd_shift),
    .cmd_boundary       (cmd_boundary),
    .cmd_template       (cmd_template),
    .cmd_template_index (cmd_template_index),
    .cmd_last           (cmd_last),
    .cmd_end            (cmd_end),
    .cmd_capture        (cmd_capture),
    .cmd_patch_data     (cmd_patch_data),
    .cmd_patch_mask     (cmd_patch_mask),
    .cmd_fire           (cmd_fire),
    .fifo_valid         (fifo_valid),
    .fifo_data          (fifo_data),
    .fifo_pop           (fifo_pop),
    .egress_room        (egress_room),
    .push_valid         (push_valid),
    .push_data          (push_data),
    .push_last          (push_last),
    .push_bytes         (push_bytes)
  );

  frag_egress u_egress (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .port_rst_n   (rst_n),
    .push_valid   (push_valid),
    .push_data    (push_data),
    .push_last    (push_last),
    .push_bytes   (push_bytes),
    .room         (egress_room),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_bytes    (out_bytes),
    .out_last     (out_last),
    .stall        (stall),
    .sts_fragment (sts_fragment)
  );

endmodule
