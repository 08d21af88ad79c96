// ----------------------------------------------------------------------
// frag_plan.sv
// Fragment sequence and per-word commands for the aligner
// ----------------------------------------------------------------------

module frag_plan
  import frag_slice_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // packet records
  input  logic [5:0]                 record_write_pointer,
  output logic [4:0]                 record_index,
  input  logic [9:0]                 record_last_index,
  input  logic [3:0]                 record_last_bytes,
  input  logic                       record_drop,
  input  logic                       record_has_id,
  input  logic                       record_csum_enable,
  input  logic [7:0]                 record_csum_half,
  input  logic [15:0]                record_csum,
  input  logic                       record_csum_ready,
  output logic [5:0]                 record_keep_pointer,

  // records of packets that are cut
  input  logic                       cut_valid,
  input  logic [CUT_RECORD_BITS-1:0] cut_head,
  output logic                       cut_pop,

  // inner checksum as it is made
  input  logic                       csum_valid,
  input  logic [4:0]                 csum_tag,
  input  logic [15:0]                csum_value,

  // identifiers
  input  logic                       grant_valid,
  input  logic [31:0]                grant_value,
  output logic                       id_release,

  // aligner command
  output logic                       cmd_valid,
  output logic [1:0]                 cmd_mode,
  output logic                       cmd_shift,
  output logic [4:0]                 cmd_boundary,
  output logic                       cmd_template,
  output logic [2:0]                 cmd_template_index,
  output logic                       cmd_last,
  output logic [3:0]                 cmd_end,
  output logic                       cmd_capture,
  output logic [127:0]               cmd_patch_data,
  output logic [15:0]                cmd_patch_mask,
  input  logic                       cmd_fire
);

  cut_record_t cut;

  assign cut = cut_record_t'(cut_head);

  // ----------------------------------------------------------------------
  // Granted identifiers
  // ----------------------------------------------------------------------

  logic        id_valid;
  logic [31:0] id_head;
  logic        id_pop;

  frag_fifo #(
    .WIDTH (32),
    .DEPTH (2)
  ) u_id_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (grant_valid),
    .push_data (grant_value),
    .pop       (id_pop),
    .head      (id_head),
    .not_empty (id_valid),
    .count     ()
  );

  // Header checksum of fragment 0, prepared from the two heads. It is
  // used only when both heads were the same in the previous cycle.
  logic [16:0] first_sum;
  logic [15:0] first_check;
  logic        first_check_ok;

  assign first_sum = 17'(cut.first_base) + 17'(id_head[15:0]);

  always_ff @(posedge clk) begin
    first_check <= ~(first_sum[15:0] + 16'(first_sum[16]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_check_ok <= 1'b0;
    end else begin
      first_check_ok <= cut_valid && id_valid && !cut_pop && !id_pop;
    end
  end

  // ----------------------------------------------------------------------
  // Active packet and fragment
  // ----------------------------------------------------------------------

  logic        active;
  logic        packet_cut;
  logic        packet_ipv6;
  logic [4:0]  packet_half_offset;
  logic [6:0]  packet_header_bytes;
  logic [13:0] packet_payload;
  logic [14:0] packet_data_bytes;
  logic [15:0] packet_base;
  logic [1:0]  packet_flags;
  logic [7:0]  packet_next_header;
  logic [31:0] packet_id;
  logic [15:0] packet_csum;
  logic        packet_csum_enable;
  logic [7:0]  packet_csum_half;
  logic [6:0]  packet_header_end;

  logic        fragment_first;
  logic        fragment_last;
  logic [10:0] fragment_words;
  logic [10:0] fragment_pops;
  logic [2:0]  fragment_wait;
  logic        fragment_shift;
  logic [6:0]  fragment_split;
  logic [3:0]  fragment_end;
  logic [15:0] fragment_length;
  logic [15:0] fragment_flags;
  logic [15:0] fragment_check;
  logic [4:0]  word_number;
  logic [8:0]  word_half;

  // ----------------------------------------------------------------------
  // Next fragment
  // ----------------------------------------------------------------------

  logic        next_ready;
  logic        next_last;
  logic [10:0] next_words;
  logic [10:0] next_pops;
  logic [2:0]  next_wait;
  logic        next_shift;
  logic [3:0]  next_end;
  logic [15:0] next_length;
  logic [15:0] next_flags;
  logic [15:0] next_check;

  // ----------------------------------------------------------------------
  // Record head
  // ----------------------------------------------------------------------

  logic [5:0] plan_pointer;
  logic       head_available;
  logic       head_cut;
  logic       head_csum_now;
  logic       head_ready;
  logic       emit;
  logic       fragment_done;
  logic       packet_done;
  logic       need_load;
  logic       load;
  logic       skip;

  assign record_index   = plan_pointer[4:0];
  assign head_available = (plan_pointer != record_write_pointer);
  assign head_cut       = record_has_id;
  assign head_csum_now  = csum_valid && (csum_tag == plan_pointer[4:0]);
  assign head_ready     = head_available && (!record_has_id || (cut_valid && id_valid));

  assign need_load = !active || packet_done;
  // A packet starts only with its inner checksum, so that it never waits
  // inside. The checksum is taken as it is made, or from the record.
  assign load      = need_load && head_ready && !record_drop && (!head_cut || first_check_ok) &&
                     (record_csum_ready || head_csum_now);
  assign skip      = head_ready && record_drop && !packet_done;

  assign cut_pop    = (load || skip) && record_has_id;
  assign id_pop     = cut_pop;
  assign id_release = (packet_done && packet_cut) || (skip && record_has_id);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_pointer <= '0;
    end else if (load || skip) begin
      plan_pointer <= plan_pointer + 1'b1;
    end
  end

  assign record_keep_pointer = plan_pointer;

  // ----------------------------------------------------------------------
  // Word emission
  // ----------------------------------------------------------------------

  logic csum_word;

  assign csum_word     = fragment_first && packet_csum_enable && (word_number == packet_csum_half[7:3]);
  assign fragment_done = (fragment_words == 11'd1);
  assign emit          = active && (!cmd_valid || cmd_fire) && (!fragment_done || fragment_last || next_ready);
  assign packet_done   = emit && fragment_done && fragment_last;

  // ----------------------------------------------------------------------
  // Command of the next word
  // ----------------------------------------------------------------------

  logic [1:0]   word_mode;
  logic [4:0]   word_boundary;
  logic [127:0] patch_data;
  logic [15:0]  patch_mask;

  always_comb begin
    if (fragment_wait != '0) begin
      word_mode = MODE_HOLD;
    end else if (fragment_pops != '0) begin
      word_mode = MODE_POP;
    end else begin
      word_mode = MODE_TAIL;
    end
    word_boundary = (fragment_split >= 7'd16) ? 5'd16 : 5'(fragment_split);
  end

  // Header fields sit at fixed half-words from outer_l3_off, so each lane
  // compares its distance from the header start with the field positions.
  always_comb begin
    patch_data = '0;
    patch_mask = '0;
    for (int m = 0; m < 8; m++) begin
      logic [8:0]  relative;
      logic [15:0] value;
      logic [1:0]  bytes;
      relative = word_half + 9'(m);
      value    = '0;
      bytes    = 2'b00;
      if (packet_cut && !packet_ipv6) begin
        case (relative)
          9'd1: begin
            value = fragment_length;
            bytes = 2'b11;
          end
          9'd2: begin
            value = packet_id[15:0];
            bytes = 2'b11;
          end
          9'd3: begin
            value = fragment_flags;
            bytes = 2'b11;
          end
          9'd5: begin
            value = fragment_check;
            bytes = 2'b11;
          end
          default: begin
          end
        endcase
      end
      if (packet_cut && packet_ipv6) begin
        case (relative)
          9'd2: begin
            value = fragment_length;
            bytes = 2'b11;
          end
          9'd3: begin
            value = {8'd44, 8'd0};
            bytes = 2'b01;
          end
          9'd20: begin
            value = {packet_next_header, 8'd0};
            bytes = 2'b11;
          end
          9'd21: begin
            value = fragment_flags;
            bytes = 2'b11;
          end
          9'd22: begin
            value = packet_id[31:16];
            bytes = 2'b11;
          end
          9'd23: begin
            value = packet_id[15:0];
            bytes = 2'b11;
          end
          default: begin
          end
        endcase
      end
      if (csum_word && packet_csum_half[2:0] == 3'(m)) begin
        value = packet_csum;
        bytes = 2'b11;
      end
      patch_data[16*m +: 8]   = value[15:8];
      patch_data[16*m+8 +: 8] = value[7:0];
      patch_mask[2*m]         = bytes[0];
      patch_mask[2*m+1]       = bytes[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else if (emit) begin
      cmd_valid <= 1'b1;
    end else if (cmd_fire) begin
      cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      cmd_mode           <= word_mode;
      cmd_shift          <= fragment_shift;
      cmd_boundary       <= word_boundary;
      cmd_template       <= !fragment_first;
      cmd_template_index <= word_number[2:0];
      cmd_last           <= fragment_done;
      cmd_end            <= fragment_end;
      cmd_capture        <= fragment_first && packet_cut && (word_number < 5'd6);
      cmd_patch_data     <= patch_data;
      cmd_patch_mask     <= patch_mask;
    end
  end

  // ----------------------------------------------------------------------
  // Next-fragment calculation
  // ----------------------------------------------------------------------

  // Runs during each fragment for the one after it and takes six cycles.
  // A fragment that is not the last has at least 36 words.
  localparam logic [2:0] CALC_IDLE  = 3'd0;
  localparam logic [2:0] CALC_START = 3'd1;
  localparam logic [2:0] CALC_SIZE  = 3'd2;
  localparam logic [2:0] CALC_SPAN  = 3'd3;
  localparam logic [2:0] CALC_WORDS = 3'd4;
  localparam logic [2:0] CALC_FOLD  = 3'd5;
  localparam logic [2:0] CALC_CHECK = 3'd6;

  logic [2:0]  calc_state;
  logic [14:0] run_start;
  logic [14:0] run_left;
  logic [12:0] run_offset;
  logic        calc_last;
  logic [14:0] calc_payload;
  logic [14:0] calc_frame;
  logic [14:0] calc_before;
  logic [14:0] calc_final;
  logic [14:0] calc_first_word;
  logic        calc_shift;
  logic [17:0] check_sum;
  logic [16:0] check_fold;
  logic [10:0] previous_word;

  assign previous_word = 11'(calc_before >> 4);

  always_ff @(posedge clk) begin
    case (calc_state)
      CALC_START: begin
        run_start         <= 15'({packet_half_offset, 1'b0}) + 15'(packet_header_bytes) + 15'(packet_payload);
        run_left          <= packet_data_bytes - 15'(packet_payload);
        run_offset        <= 13'(packet_payload >> 3);
        packet_header_end <= 7'({packet_half_offset, 1'b0}) + packet_header_bytes + (packet_ipv6 ? 7'd8 : 7'd0);
      end
      CALC_SIZE: begin
        calc_last    <= (run_left <= 15'(packet_payload));
        calc_payload <= (run_left <= 15'(packet_payload)) ? run_left : 15'(packet_payload);
      end
      CALC_SPAN: begin
        calc_frame      <= 15'(packet_header_end) + calc_payload;
        calc_before     <= run_start - 15'd1;
        calc_final      <= run_start + calc_payload - 15'd1;
        calc_first_word <= run_start + 15'd15 - 15'(packet_header_end[3:0]);
        calc_shift      <= (run_start[3] != packet_header_end[3]);
        next_length     <= packet_ipv6 ? 16'(calc_payload) + 16'd8 : 16'(calc_payload) + 16'(packet_header_bytes);
        next_flags      <= packet_ipv6 ? {run_offset, 2'b00, !calc_last} : {packet_flags, !calc_last, run_offset};
        next_last       <= calc_last;
      end
      CALC_WORDS: begin
        next_words <= 11'((calc_frame + 15'd15) >> 4);
        next_end   <= calc_frame[3:0];
        next_pops  <= 11'(calc_final >> 4) - previous_word;
        next_wait  <= packet_header_end[6:4] + 3'(11'(calc_first_word >> 4) == previous_word);
        next_shift <= calc_shift;
        check_sum  <= 18'(packet_base) + 18'(next_length) + 18'(next_flags) + 18'(packet_id[15:0]);
      end
      CALC_FOLD: begin
        check_fold <= 17'(check_sum[15:0]) + 17'(check_sum[17:16]);
      end
      CALC_CHECK: begin
        next_check <= ~(check_fold[15:0] + 16'(check_fold[16]));
      end
      default: begin
      end
    endcase
    if (emit && fragment_done && !fragment_last) begin
      run_start  <= run_start + 15'(packet_payload);
      run_left   <= run_left - 15'(packet_payload);
      run_offset <= run_offset + 13'(packet_payload >> 3);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      calc_state <= CALC_IDLE;
      next_ready <= 1'b0;
    end else begin
      if (load && head_cut) begin
        calc_state <= CALC_START;
        next_ready <= 1'b0;
      end else if (emit && fragment_done && !fragment_last) begin
        calc_state <= next_last ? CALC_IDLE : CALC_SIZE;
        next_ready <= 1'b0;
      end else if (calc_state == CALC_CHECK) begin
        calc_state <= CALC_IDLE;
        next_ready <= 1'b1;
      end else if (calc_state != CALC_IDLE) begin
        calc_state <= calc_state + 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Packet and fragment state
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
    end else if (packet_done) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      packet_cut          <= head_cut;
      packet_ipv6         <= cut.ipv6;
      packet_half_offset  <= cut.half_offset;
      packet_header_bytes <= cut.header_bytes;
      packet_payload      <= cut.payload;
      packet_data_bytes   <= cut.data_bytes;
      packet_base         <= cut.base;
      packet_flags        <= cut.flags;
      packet_next_header  <= cut.next_header;
      packet_id           <= id_head;
      packet_csum         <= record_csum_ready ? record_csum : csum_value;
      packet_csum_enable  <= record_csum_enable;
      packet_csum_half    <= record_csum_half;

      fragment_first  <= 1'b1;
      word_number     <= '0;
      word_half       <= -9'(cut.half_offset);
      fragment_wait   <= '0;
      fragment_length <= cut.first_length;
      fragment_flags  <= cut.ipv6 ? 16'h0001 : {cut.flags, 1'b1, 13'd0};
      fragment_check  <= first_check;
      if (head_cut) begin
        fragment_last  <= 1'b0;
        fragment_words <= cut.first_words;
        fragment_pops  <= cut.first_pops;
        fragment_shift <= cut.ipv6;
        fragment_split <= cut.ipv6 ? 7'({cut.half_offset, 1'b0}) + 7'd40 : 7'd0;
        fragment_end   <= cut.first_end;
      end else begin
        fragment_last  <= 1'b1;
        fragment_words <= 11'(record_last_index) + 11'd1;
        fragment_pops  <= 11'(record_last_index) + 11'd1;
        fragment_shift <= 1'b0;
        fragment_split <= 7'd0;
        fragment_end   <= record_last_bytes;
      end
    end else if (emit && fragment_done) begin
      fragment_first  <= 1'b0;
      fragment_last   <= next_last;
      fragment_words  <= next_words;
      fragment_pops   <= next_pops;
      fragment_wait   <= next_wait;
      fragment_shift  <= next_shift;
      fragment_split  <= packet_header_end;
      fragment_end    <= next_end;
      fragment_length <= next_length;
      fragment_flags  <= next_flags;
      fragment_check  <= next_check;
      word_number     <= '0;
      word_half       <= -9'(packet_half_offset);
    end else if (emit) begin
      fragment_words <= fragment_words - 1'b1;
      if (fragment_wait != '0) begin
        fragment_wait <= fragment_wait - 1'b1;
      end else if (fragment_pops != '0) begin
        fragment_pops <= fragment_pops - 1'b1;
      end
      fragment_split <= (fragment_split >= 7'd16) ? fragment_split - 7'd16 : 7'd0;
      if (word_number != 5'd31) begin
        word_number <= word_number + 1'b1;
      end
      if (word_half[8] || word_half[7:6] == 2'b00) begin
        word_half <= word_half + 9'd8;
      end
    end
  end

endmodule
