// ----------------------------------------------------------------------
// frag_csum.sv
// Masked ones'-complement sums of the inner L4 and outer header
// ----------------------------------------------------------------------

module frag_csum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // accepted words
  input  logic         word_valid,
  input  logic         word_first,
  input  logic         word_last,
  input  logic [3:0]   word_bytes,
  input  logic [10:0]  word_index,
  input  logic [127:0] word_data,
  input  logic [63:0]  word_desc,
  input  logic [4:0]   word_tag,

  // results
  output logic         csum_valid,
  output logic [4:0]   csum_tag,
  output logic [15:0]  csum_value,
  output logic [20:0]  header_sum
);

  // ----------------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------------

  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic s4_valid;
  logic active;
  logic gated_clk;

  assign active = word_valid || s1_valid || s2_valid || s3_valid || s4_valid ||
                  csum_valid || !rst_n;

  frag_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ----------------------------------------------------------------------
  // Packet parameters, as half-word positions
  // ----------------------------------------------------------------------

  logic [63:0] desc_now;
  logic [7:0]  l4_start;
  logic [7:0]  field_half;
  logic [7:0]  address_start;
  logic [7:0]  address_end;
  logic [4:0]  header_start;
  logic [7:0]  header_end;
  logic [1:0]  l4_kind;

  logic [7:0]  header_end_q;
  logic        ihl_seen;
  logic [63:0] desc_q;

  always_ff @(posedge gated_clk) begin
    if (word_valid && word_first) begin
      desc_q <= word_desc;
    end
  end

  assign desc_now = word_first ? word_desc : desc_q;
  assign l4_kind  = desc_now[26:25];

  logic [8:0] field_byte;
  logic [8:0] address_byte;

  assign field_byte    = 9'(desc_now[23:16]) + ((l4_kind == 2'd1) ? 9'd16 : 9'd6);
  assign address_byte  = 9'(desc_now[15:8]) + (desc_now[24] ? 9'd8 : 9'd12);
  assign l4_start      = 8'(desc_now[23:17]);
  assign field_half    = field_byte[8:1];
  assign address_start = address_byte[8:1];
  assign address_end   = address_byte[8:1] + (desc_now[24] ? 8'd16 : 8'd4);
  assign header_start  = desc_now[5:1];

  // Header half-words below outer_l3_off + 20 are always header, so the
  // word that carries IHL never needs IHL for its own mask.
  assign header_end = (ihl_seen && !word_first) ? header_end_q : 8'(header_start) + 8'd10;

  // IHL sits in the high byte of the half-word at outer_l3_off
  logic [2:0] ihl_lane;
  logic [3:0] ihl_now;
  logic [7:0] ihl_end;

  assign ihl_lane = header_start[2:0];
  assign ihl_now  = word_data[16*ihl_lane +: 4];
  assign ihl_end  = 8'(header_start) + ((ihl_now < 4'd5) ? 8'd10 : 8'({ihl_now, 1'b0}));

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ihl_seen <= 1'b0;
    end else if (word_valid) begin
      if (word_index == 11'(header_start[4:3])) begin
        ihl_seen     <= 1'b1;
        header_end_q <= ihl_end;
      end else if (word_first) begin
        ihl_seen <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Stage 1: byte masks
  // ----------------------------------------------------------------------

  logic [15:0]  l4_mask;
  logic [7:0]   header_mask;
  logic         beyond;
  logic [4:0]   valid_bytes;

  assign beyond      = (word_index[10:6] != '0);
  assign valid_bytes = (word_last && word_bytes != 4'd0) ? 5'(word_bytes) : 5'd16;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      logic [8:0] half;
      logic [8:0] relative;
      logic       in_l4;
      logic       in_address;
      logic       in_header;
      half       = {word_index[5:0], 3'(m)};
      relative   = half - 9'(header_start);
      in_l4      = (half >= 9'(l4_start)) && (half != 9'(field_half));
      in_address = (half >= 9'(address_start)) && (half < 9'(address_end));
      in_header  = (half >= 9'(header_start)) && (half < 9'(header_end)) &&
                   (relative != 9'd1) && (relative != 9'd2) && (relative != 9'd3) && (relative != 9'd5);
      l4_mask[2*m]     = (beyond || in_l4 || in_address) && (5'(2 * m) < valid_bytes);
      l4_mask[2*m + 1] = (beyond || in_l4 || in_address) && (5'(2 * m + 1) < valid_bytes);
      header_mask[m]   = !beyond && in_header;
    end
  end

  logic         s1_first;
  logic         s1_last;
  logic [127:0] s1_data;
  logic [15:0]  s1_l4_mask;
  logic [7:0]   s1_header_mask;
  logic [14:0]  s1_length;
  logic [7:0]   s1_l4_offset;
  logic [1:0]   s1_kind;
  logic [4:0]   s1_tag;

  always_ff @(posedge gated_clk) begin
    s1_data        <= word_data;
    s1_l4_mask     <= l4_mask;
    s1_header_mask <= header_mask;
    s1_length      <= {word_index[9:0], 4'b0000} + 15'(valid_bytes);
    s1_l4_offset   <= desc_now[23:16];
    s1_kind        <= l4_kind;
    s1_tag         <= word_tag;
    s1_first       <= word_first;
    s1_last        <= word_last;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= word_valid;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 2: masked half-words, summed in pairs
  // ----------------------------------------------------------------------

  logic [15:0] l4_half     [8];
  logic [15:0] header_half [8];

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      logic [7:0] high_byte;
      logic [7:0] low_byte;
      high_byte      = s1_data[16*m +: 8];
      low_byte       = s1_data[16*m+8 +: 8];
      l4_half[m]     = {high_byte & {8{s1_l4_mask[2*m]}}, low_byte & {8{s1_l4_mask[2*m+1]}}};
      header_half[m] = {high_byte, low_byte} & {16{s1_header_mask[m]}};
    end
  end

  logic [16:0] s2_l4     [4];
  logic [16:0] s2_header [4];
  logic        s2_first;
  logic        s2_last;
  logic [15:0] s2_pseudo;
  logic [1:0]  s2_kind;
  logic [4:0]  s2_tag;

  // The pseudo-header's protocol and L4 length join the sum of the last word
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 4; i++) begin
      s2_l4[i]     <= 17'(l4_half[2*i]) + 17'(l4_half[2*i+1]);
      s2_header[i] <= 17'(header_half[2*i]) + 17'(header_half[2*i+1]);
    end
    s2_pseudo <= 16'(s1_length - 15'(s1_l4_offset)) + ((s1_kind == 2'd1) ? 16'd6 : 16'd17);
    s2_kind   <= s1_kind;
    s2_tag    <= s1_tag;
    s2_first  <= s1_first;
    s2_last   <= s1_last;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 3: packet accumulators
  // ----------------------------------------------------------------------

  logic [29:0] l4_total;
  logic [20:0] header_total;
  logic [29:0] l4_base;
  logic [20:0] header_base;
  logic [15:0] pseudo_now;
  logic [1:0]  s3_kind;
  logic [4:0]  s3_tag;

  assign l4_base     = s2_first ? '0 : l4_total;
  assign header_base = s2_first ? '0 : header_total;
  assign pseudo_now  = s2_last ? s2_pseudo : 16'd0;

  always_ff @(posedge gated_clk) begin
    if (s2_valid) begin
      l4_total     <= l4_base + 30'(s2_l4[0]) + 30'(s2_l4[1]) + 30'(s2_l4[2]) + 30'(s2_l4[3]) + 30'(pseudo_now);
      header_total <= header_base + 21'(s2_header[0]) + 21'(s2_header[1]) + 21'(s2_header[2]) + 21'(s2_header[3]);
    end
    s3_kind <= s2_kind;
    s3_tag  <= s2_tag;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid && s2_last;
    end
  end

  assign header_sum = header_total;

  // ----------------------------------------------------------------------
  // Stages 4 and 5: fold and complement
  // ----------------------------------------------------------------------

  logic [16:0] s4_sum;
  logic [1:0]  s4_kind;
  logic [4:0]  s4_tag;
  logic [15:0] folded;
  logic [15:0] complement;

  always_ff @(posedge gated_clk) begin
    s4_sum  <= 17'(l4_total[15:0]) + 17'(l4_total[29:16]);
    s4_kind <= s3_kind;
    s4_tag  <= s3_tag;
  end

  // The second fold cannot carry again: a carry leaves at most 0x3FFE below it.
  assign folded     = s4_sum[15:0] + 16'(s4_sum[16]);
  assign complement = ~folded;

  always_ff @(posedge gated_clk) begin
    if (s4_valid) begin
      csum_tag <= s4_tag;
      if (s4_kind == 2'd2 && complement == 16'd0) begin
        csum_value <= 16'hFFFF;
      end else begin
        csum_value <= complement;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      s4_valid   <= 1'b0;
      csum_valid <= 1'b0;
    end else begin
      s4_valid   <= s3_valid;
      csum_valid <= s4_valid;
    end
  end

endmodule
