// ----------------------------------------------------------------------
// frag_ingress.sv
// Input port, header checks, packet records, identifier requests
// ----------------------------------------------------------------------

module frag_ingress
  import frag_slice_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       port_rst_n,

  // packet stream
  input  logic                       in_valid,
  output logic                       in_ready,
  input  logic [127:0]               in_data,
  input  logic [63:0]                in_desc,
  input  logic [3:0]                 in_bytes,
  input  logic                       in_last,
  input  logic                       cfg_enable,

  // accepted words, to the checksum unit
  output logic                       word_valid,
  output logic                       word_first,
  output logic                       word_last,
  output logic [3:0]                 word_bytes,
  output logic [10:0]                word_index,
  output logic [127:0]               word_data,
  output logic [63:0]                word_desc,
  output logic [4:0]                 word_tag,
  input  logic [20:0]                header_sum,

  // ring writer
  output logic                       write_valid,
  output logic [127:0]               write_data,
  input  logic                       write_ready,

  // packet records
  output logic                       record_push,
  output logic [4:0]                 record_index,
  output logic [9:0]                 record_last_index,
  output logic [3:0]                 record_last_bytes,
  output logic                       record_drop,
  output logic                       record_has_id,
  output logic                       record_csum_enable,
  output logic [7:0]                 record_csum_half,
  output logic [5:0]                 record_write_pointer,
  input  logic [5:0]                 plan_keep_pointer,
  input  logic [5:0]                 reader_pointer,

  // records of packets that are cut
  output logic                       cut_valid,
  output logic [CUT_RECORD_BITS-1:0] cut_head,
  input  logic                       cut_pop,

  // identifiers
  output logic                       id_req,
  output logic [4:0]                 id_dest,
  input  logic                       id_grant,
  input  logic [31:0]                id_value,
  output logic                       grant_valid,
  output logic [31:0]                grant_value,
  input  logic                       id_release,

  // status
  output logic                       sts_packet,
  output logic                       sts_drop,
  output logic [1:0]                 sts_cause
);

  localparam int INPUT_DEPTH  = 4;
  localparam int RECORDS      = 32;
  localparam int CUT_RECORDS  = 4;

  // ----------------------------------------------------------------------
  // Port registers
  // ----------------------------------------------------------------------

  logic         port_valid_raw;
  logic         ready_before;
  logic [127:0] port_data;
  logic [63:0]  port_desc;
  logic [3:0]   port_bytes;
  logic         port_last;
  logic [10:0]  port_index;
  logic         cfg_enable_q;

  always_ff @(posedge clk) begin
    port_data      <= in_data;
    port_desc      <= in_desc;
    port_bytes     <= in_bytes;
    port_last      <= in_last;
    port_valid_raw <= in_valid;
    cfg_enable_q   <= cfg_enable;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_before <= 1'b0;
    end else begin
      ready_before <= in_ready;
    end
  end

  logic port_valid;
  logic port_first;

  assign port_valid = port_valid_raw && ready_before;
  assign port_first = (port_index == '0);

  // ----------------------------------------------------------------------
  // Word index and packet tag
  // ----------------------------------------------------------------------

  // The index saturates at 1,024, which marks the words of a frame that
  // is too long. The tag is the record index the packet will take.
  logic [10:0] index_after_port;
  logic [4:0]  packet_tag;
  logic        expect_first;
  logic        first_after_port;

  always_comb begin
    index_after_port = port_index;
    if (port_valid) begin
      if (port_last) begin
        index_after_port = '0;
      end else if (port_index[10]) begin
        index_after_port = port_index;
      end else begin
        index_after_port = port_index + 1'b1;
      end
    end
  end

  assign first_after_port = port_valid ? port_last : expect_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_index   <= '0;
      packet_tag   <= '0;
      expect_first <= 1'b1;
    end else begin
      port_index   <= index_after_port;
      expect_first <= first_after_port;
      if (port_valid && port_last) begin
        packet_tag <= packet_tag + 1'b1;
      end
    end
  end

  assign word_valid = port_valid;
  assign word_first = port_first;
  assign word_last  = port_last;
  assign word_bytes = port_bytes;
  assign word_index = port_index;
  assign word_data  = port_data;
  assign word_desc  = port_desc;
  assign word_tag   = packet_tag;

  // ----------------------------------------------------------------------
  // Input FIFO to the ring writer
  // ----------------------------------------------------------------------

  // Words past the 1,024th of a frame are accepted and not stored.
  logic       input_push;
  logic       input_pop;
  logic [2:0] input_count;
  logic [2:0] input_count_next;

  assign input_push = port_valid && !port_index[10];
  assign input_pop  = write_valid && write_ready;

  frag_fifo #(
    .WIDTH (128),
    .DEPTH (INPUT_DEPTH)
  ) u_input_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (input_push),
    .push_data (port_data),
    .pop       (input_pop),
    .head      (write_data),
    .not_empty (write_valid),
    .count     (input_count)
  );

  assign input_count_next = input_count + 3'(input_push) - 3'(input_pop);

  // ----------------------------------------------------------------------
  // Stage A: descriptor and outer header fields
  // ----------------------------------------------------------------------

  logic        a_first;
  logic        a_last;
  logic [14:0] a_length;
  logic        a_too_long;
  logic [5:0]  a_outer_offset;
  logic        a_outer_ipv6;
  logic        a_reserved;
  logic [7:0]  a_inner_l3;
  logic [7:0]  a_inner_l4;
  logic        a_inner_ipv6;
  logic [1:0]  a_l4_kind;
  logic [4:0]  a_dest;
  logic [13:0] a_mtu;
  logic [15:0] a_header [4];
  logic        a_header_done;
  logic [4:0]  a_tag;

  logic [5:0]  offset_now;
  logic [14:0] length_now;

  assign offset_now = port_first ? port_desc[5:0] : a_outer_offset;
  assign length_now = {port_index[9:0], 4'b0000} + ((port_bytes == 4'd0) ? 15'd16 : 15'(port_bytes));

  // Each header half-word at outer_l3_off + 2i is taken from its word
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      logic [6:0] position;
      logic [2:0] lane;
      position = 7'(offset_now) + 7'(2 * i);
      lane     = position[3:1];
      if (port_valid && port_index == 11'(position[6:4])) begin
        a_header[i] <= {port_data[16*lane +: 8], port_data[16*lane+8 +: 8]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid && port_first) begin
      a_outer_offset <= port_desc[5:0];
      a_outer_ipv6   <= port_desc[6];
      a_reserved     <= port_desc[7] || (port_desc[63:46] != '0);
      a_inner_l3     <= port_desc[15:8];
      a_inner_l4     <= port_desc[23:16];
      a_inner_ipv6   <= port_desc[24];
      a_l4_kind      <= port_desc[26:25];
      a_dest         <= port_desc[31:27];
      a_mtu          <= port_desc[45:32];
      a_tag          <= packet_tag;
    end
    if (port_valid && port_last) begin
      a_length   <= length_now;
      a_too_long <= port_index[10];
    end
  end

  logic [6:0] flags_position;

  assign flags_position = 7'(offset_now) + 7'd6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_first       <= 1'b0;
      a_last        <= 1'b0;
      a_header_done <= 1'b0;
    end else begin
      a_first       <= port_valid && port_first;
      a_last        <= port_valid && port_last;
      a_header_done <= port_valid && (port_index == 11'(flags_position[6:4]));
    end
  end

  // ----------------------------------------------------------------------
  // Packet checks
  // ----------------------------------------------------------------------

  logic [3:0]  version;
  logic [3:0]  ihl;
  logic [6:0]  header_bytes;
  logic [16:0] outer_length;
  logic        descriptor_ok;
  logic        header_ok;
  logic        l4_offset_ok;
  logic        early_ok;
  logic        needs_cut;
  logic        dont_fragment;
  logic [16:0] expected_length;
  logic        length_ok;
  logic [8:0]  l4_need;
  logic        l4_length_ok;
  logic        malformed;

  assign version      = a_header[0][15:12];
  assign ihl          = a_header[0][11:8];
  assign header_bytes = a_outer_ipv6 ? 7'd40 : {1'b0, ihl, 2'b00};
  assign outer_length = a_outer_ipv6 ? 17'(a_header[2]) + 17'd40 : 17'(a_header[1]);

  always_comb begin
    descriptor_ok = !a_reserved && (a_l4_kind != 2'd3);
    if (a_outer_offset[0] || a_outer_offset > 6'd32 || a_inner_l3[0] || a_inner_l4[0]) begin
      descriptor_ok = 1'b0;
    end
    if (a_mtu < (a_outer_ipv6 ? 14'd1280 : 14'd576) || a_mtu > 14'd9216) begin
      descriptor_ok = 1'b0;
    end
  end

  assign header_ok = (version == (a_outer_ipv6 ? 4'd6 : 4'd4)) &&
                     (a_outer_ipv6 || (ihl >= 4'd5 && !a_header[3][13] && a_header[3][12:0] == '0));

  assign l4_offset_ok = (a_l4_kind == 2'd0) || (a_l4_kind == 2'd3) ||
                        (9'(a_inner_l4) >= 9'(a_inner_l3) + (a_inner_ipv6 ? 9'd40 : 9'd20));

  assign early_ok      = descriptor_ok && header_ok && l4_offset_ok;
  assign needs_cut     = outer_length > 17'(a_mtu);
  assign dont_fragment = !a_outer_ipv6 && a_header[3][14];

  assign expected_length = 17'(a_outer_offset) + outer_length;
  assign length_ok       = (17'(a_length) == expected_length) &&
                           (a_length >= 15'(a_outer_offset) + 15'(header_bytes));
  assign l4_need         = 9'(a_inner_l4) + ((a_l4_kind == 2'd1) ? 9'd18 : 9'd8);
  assign l4_length_ok    = !(a_l4_kind == 2'd1 || a_l4_kind == 2'd2) || (15'(l4_need) <= a_length);
  assign malformed       = !early_ok || !length_ok || !l4_length_ok;

  // ----------------------------------------------------------------------
  // Cut credits and identifier wishes
  // ----------------------------------------------------------------------

  // A packet that will be cut reserves a cut record when its header is
  // complete. Without a free one the input stops until one is returned. A
  // real cut packet is far longer than the words still in flight.
  logic       want_id;
  logic       want_pending;
  logic       has_id;
  logic       has_id_next;
  logic       take_credit;
  logic [2:0] cut_credit;
  logic       dest_push;
  logic       dest_valid;
  logic [4:0] dest_head;
  logic       dest_pop;

  assign want_id     = a_header_done && early_ok && needs_cut && !dont_fragment;
  assign take_credit = (want_id || want_pending) && (cut_credit != '0);
  assign has_id_next = has_id || take_credit;
  assign dest_push   = take_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      want_pending <= 1'b0;
      has_id       <= 1'b0;
      cut_credit   <= 3'(CUT_RECORDS);
    end else begin
      if (a_last) begin
        want_pending <= 1'b0;
        has_id       <= 1'b0;
      end else if (a_first && !want_id) begin
        want_pending <= 1'b0;
        has_id       <= 1'b0;
      end else begin
        want_pending <= (want_id || want_pending) && !take_credit;
        has_id       <= has_id_next;
      end
      cut_credit <= cut_credit - 3'(take_credit) + 3'(cut_pop);
    end
  end

  frag_fifo #(
    .WIDTH (5),
    .DEPTH (4)
  ) u_dest_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (dest_push),
    .push_data (a_dest),
    .pop       (dest_pop),
    .head      (dest_head),
    .not_empty (dest_valid),
    .count     ()
  );

  // ----------------------------------------------------------------------
  // Fields of a cut packet
  // ----------------------------------------------------------------------

  // These settle a few cycles after the header and the header sum, long
  // before the last word of any packet that is cut.
  logic        cut_ipv6;
  logic [4:0]  cut_half_offset;
  logic [1:0]  cut_flags;
  logic [7:0]  cut_next_header;
  logic [6:0]  cut_header_bytes;
  logic [3:0]  cut_insert;
  logic [13:0] cut_payload;
  logic [14:0] cut_data_bytes;
  logic [16:0] header_fold;
  logic [15:0] cut_first_length;
  logic [14:0] cut_first_end;
  logic [14:0] cut_first_last_byte;
  logic [15:0] cut_base;
  logic [10:0] cut_first_words;
  logic [10:0] cut_first_pops;
  logic [16:0] first_base_sum;
  logic [17:0] first_base_flags;
  logic [16:0] first_base_fold;
  logic [15:0] cut_first_base;

  always_ff @(posedge clk) begin
    cut_ipv6            <= a_outer_ipv6;
    cut_half_offset     <= a_outer_offset[5:1];
    cut_flags           <= a_header[3][15:14];
    cut_next_header     <= a_header[3][15:8];
    cut_header_bytes    <= header_bytes;
    cut_insert          <= a_outer_ipv6 ? 4'd8 : 4'd0;
    cut_payload         <= (a_mtu - 14'(header_bytes) - (a_outer_ipv6 ? 14'd8 : 14'd0)) & ~14'd7;
    cut_data_bytes      <= a_outer_ipv6 ? 15'(a_header[2]) : 15'(a_header[1]) - 15'(header_bytes);
    header_fold         <= 17'(header_sum[15:0]) + 17'(header_sum[20:16]);

    cut_first_length    <= 16'(cut_payload) + (a_outer_ipv6 ? 16'd8 : 16'(cut_header_bytes));
    cut_first_end       <= 15'(a_outer_offset) + 15'(cut_header_bytes) + 15'(cut_insert) + 15'(cut_payload);
    cut_first_last_byte <= 15'(a_outer_offset) + 15'(cut_header_bytes) + 15'(cut_payload) - 15'd1;
    cut_base            <= header_fold[15:0] + 16'(header_fold[16]);

    cut_first_words     <= 11'((cut_first_end + 15'd15) >> 4);
    cut_first_pops      <= 11'(cut_first_last_byte >> 4) + 11'd1;
    first_base_sum      <= 17'(cut_base) + 17'(cut_first_length);
    first_base_flags    <= 18'(first_base_sum) + 18'({a_header[3][15:14], 1'b1, 13'd0});
    first_base_fold     <= 17'(first_base_flags[15:0]) + 17'(first_base_flags[17:16]);
    cut_first_base      <= first_base_fold[15:0] + 16'(first_base_fold[16]);
  end

  cut_record_t cut_record;

  always_comb begin
    cut_record.ipv6         = cut_ipv6;
    cut_record.half_offset  = cut_half_offset;
    cut_record.header_bytes = cut_header_bytes;
    cut_record.payload      = cut_payload;
    cut_record.data_bytes   = cut_data_bytes;
    cut_record.first_words  = cut_first_words;
    cut_record.first_pops   = cut_first_pops;
    cut_record.first_end    = cut_first_end[3:0];
    cut_record.first_length = cut_first_length;
    cut_record.base         = cut_base;
    cut_record.first_base   = cut_first_base;
    cut_record.flags        = cut_flags;
    cut_record.next_header  = cut_next_header;
  end

  // ----------------------------------------------------------------------
  // Stage B: packet record
  // ----------------------------------------------------------------------

  logic       b_push;
  logic       b_cut_push;
  logic [1:0] b_cause;
  logic [8:0] csum_position;
  logic       csum_shifted;

  assign csum_position = 9'(a_inner_l4) + ((a_l4_kind == 2'd1) ? 9'd16 : 9'd6);
  assign csum_shifted  = a_outer_ipv6 && needs_cut && (csum_position >= 9'(a_outer_offset) + 9'd40);

  always_ff @(posedge clk) begin
    if (a_last) begin
      record_index       <= a_tag;
      record_last_index  <= a_too_long ? 10'd1023 : 10'((a_length - 15'd1) >> 4);
      record_last_bytes  <= a_length[3:0];
      record_drop        <= a_too_long || malformed || (needs_cut && dont_fragment);
      record_has_id      <= has_id_next;
      record_csum_enable <= (a_l4_kind == 2'd1) || (a_l4_kind == 2'd2);
      record_csum_half   <= 8'((csum_position + (csum_shifted ? 9'd8 : 9'd0)) >> 1);
      b_cause            <= a_too_long ? 2'd2 : (malformed ? 2'd0 : 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_push     <= 1'b0;
      b_cut_push <= 1'b0;
    end else begin
      b_push     <= a_last;
      b_cut_push <= a_last && has_id_next;
    end
  end

  assign record_push = b_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write_pointer <= '0;
    end else if (b_push) begin
      record_write_pointer <= record_write_pointer + 1'b1;
    end
  end

  // The cut fields settle long before the last word and change only a
  // cycle after the next packet's first word reaches stage A, so they are
  // pushed straight from their registers.
  frag_fifo #(
    .WIDTH (CUT_RECORD_BITS),
    .DEPTH (CUT_RECORDS)
  ) u_cut_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (b_cut_push),
    .push_data (cut_record),
    .pop       (cut_pop),
    .head      (cut_head),
    .not_empty (cut_valid),
    .count     ()
  );

  // ----------------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      sts_packet <= 1'b0;
      sts_drop   <= 1'b0;
      sts_cause  <= 2'd0;
    end else begin
      sts_packet <= a_last;
      sts_drop   <= b_push && record_drop;
      sts_cause  <= b_cause;
    end
  end

  // ----------------------------------------------------------------------
  // Record credits and input ready
  // ----------------------------------------------------------------------

  // in_ready is a register, so it leaves room for the word that may be
  // taken at the coming edge and the one after it, and it holds a record
  // for each of them in case both start a packet. A record is free again
  // once both the reader and the planner have left it.
  logic [5:0] start_pointer;
  logic [5:0] start_pointer_next;
  logic [5:0] held_by_planner;
  logic [5:0] held_by_reader;
  logic [6:0] records_in_use;
  logic       first_possible_now;
  logic       first_possible_later;
  logic [1:0] credit_needed;
  logic       room_ok;
  logic       first_ok;
  logic       ready_next;

  assign start_pointer_next = start_pointer + 6'(port_valid && port_first);
  assign held_by_planner    = start_pointer_next - plan_keep_pointer;
  assign held_by_reader     = start_pointer_next - reader_pointer;
  assign records_in_use     = (held_by_planner > held_by_reader) ? 7'(held_by_planner) : 7'(held_by_reader);

  assign first_possible_now   = in_ready && first_after_port;
  assign first_possible_later = in_ready || first_after_port;
  assign credit_needed        = 2'(first_possible_now) + 2'(first_possible_later);

  assign room_ok    = (4'(input_count_next) + 4'(in_ready)) <= 4'(INPUT_DEPTH - 1);
  assign first_ok   = !first_possible_later || (cfg_enable_q && (records_in_use + 7'(credit_needed) <= 7'(RECORDS)));
  assign ready_next = room_ok && first_ok && !(want_pending && !take_credit) && !(want_id && !take_credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pointer <= '0;
    end else begin
      start_pointer <= start_pointer_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next;
    end
  end

  // ----------------------------------------------------------------------
  // Identifier requests
  // ----------------------------------------------------------------------

  // At most two identifiers are requested, held or in use at once.
  logic        grant_raw;
  logic [31:0] grant_raw_value;
  logic        request_before;
  logic [1:0]  id_slots;
  logic        request_start;
  logic        grant_taken;

  always_ff @(posedge clk) begin
    grant_raw_value <= id_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_raw      <= 1'b0;
      request_before <= 1'b0;
    end else begin
      grant_raw      <= id_grant;
      request_before <= id_req;
    end
  end

  assign grant_taken   = grant_raw && request_before && id_req;
  assign request_start = !id_req && dest_valid && (id_slots != 2'd2);
  assign dest_pop      = request_start;

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      id_req  <= 1'b0;
      id_dest <= '0;
    end else if (request_start) begin
      id_req  <= 1'b1;
      id_dest <= dest_head;
    end else if (grant_taken) begin
      id_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_slots <= '0;
    end else begin
      id_slots <= id_slots + 2'(request_start) - 2'(id_release);
    end
  end

  assign grant_valid = grant_taken;
  assign grant_value = grant_raw_value;

endmodule
