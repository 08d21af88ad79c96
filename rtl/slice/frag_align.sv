// ----------------------------------------------------------------------
// frag_align.sv
// Payload shift, header template merge and field patches
// ----------------------------------------------------------------------

module frag_align
  import frag_slice_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,

  // command
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_mode,
  input  logic         cmd_shift,
  input  logic [4:0]   cmd_boundary,
  input  logic         cmd_template,
  input  logic [2:0]   cmd_template_index,
  input  logic         cmd_last,
  input  logic [3:0]   cmd_end,
  input  logic         cmd_capture,
  input  logic [127:0] cmd_patch_data,
  input  logic [15:0]  cmd_patch_mask,
  output logic         cmd_fire,

  // ring words
  input  logic         fifo_valid,
  input  logic [127:0] fifo_data,
  output logic         fifo_pop,

  // to the egress
  input  logic         egress_room,
  output logic         push_valid,
  output logic [127:0] push_data,
  output logic         push_last,
  output logic [3:0]   push_bytes
);

  logic [127:0] current;
  logic [127:0] template_word [6];

  // ----------------------------------------------------------------------
  // Handshake
  // ----------------------------------------------------------------------

  logic pop_word;

  assign pop_word = (cmd_mode == MODE_POP);
  assign cmd_fire = cmd_valid && egress_room && (!pop_word || fifo_valid);
  assign fifo_pop = cmd_fire && pop_word;

  // ----------------------------------------------------------------------
  // Ring word pair
  // ----------------------------------------------------------------------

  logic [127:0] current_now;
  logic [127:0] shifted;

  assign current_now  = pop_word ? fifo_data : current;
  assign shifted      = cmd_shift ? {current_now[63:0], current[127:64]} : current_now;

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      current <= fifo_data;
    end
  end

  // ----------------------------------------------------------------------
  // Merge, patch and end of frame
  // ----------------------------------------------------------------------

  logic [127:0] head_source;
  logic [127:0] merged;
  logic [127:0] patched;
  logic [127:0] trimmed;
  logic [2:0]   template_index;

  assign template_index = (cmd_template_index < 3'd6) ? cmd_template_index : 3'd0;
  assign head_source    = cmd_template ? template_word[template_index] : current_now;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      merged[8*k +: 8]  = (5'(k) < cmd_boundary) ? head_source[8*k +: 8] : shifted[8*k +: 8];
      patched[8*k +: 8] = cmd_patch_mask[k] ? cmd_patch_data[8*k +: 8] : merged[8*k +: 8];
      if (cmd_last && cmd_end != 4'd0 && 4'(k) >= cmd_end) begin
        trimmed[8*k +: 8] = 8'd0;
      end else begin
        trimmed[8*k +: 8] = patched[8*k +: 8];
      end
    end
  end

  assign push_valid = cmd_fire;
  assign push_data  = trimmed;
  assign push_last  = cmd_last;
  assign push_bytes = cmd_last ? cmd_end : 4'd0;

  // ----------------------------------------------------------------------
  // Header template
  // ----------------------------------------------------------------------

  // The template is written only during fragment 0 of a packet that is
  // cut, so its clock is gated for the rest of the time.
  logic capture;
  logic template_clk;

  assign capture = cmd_fire && cmd_capture;

  frag_clock_gate u_template_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (template_clk)
  );

  always_ff @(posedge template_clk) begin
    if (capture) begin
      template_word[template_index] <= patched;
    end
  end

endmodule
