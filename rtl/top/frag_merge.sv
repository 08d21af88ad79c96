// ----------------------------------------------------------------------
// frag_merge.sv
// Frame-by-frame merge of frame buffers onto one MAC stream
// ----------------------------------------------------------------------

module frag_merge #(
  parameter int INPUTS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [INPUTS-1:0]     frame_ready,
  output logic [INPUTS-1:0]     grant,
  output logic                  credit,
  input  logic [INPUTS-1:0]     read_last,
  input  logic [INPUTS-1:0]     row_valid,
  input  logic [512*INPUTS-1:0] row_data,
  input  logic [INPUTS-1:0]     row_last,
  input  logic [6*INPUTS-1:0]   row_bytes,

  output logic                  mac_valid,
  input  logic                  mac_ready,
  output logic [511:0]          mac_data,
  output logic [63:0]           mac_keep,
  output logic                  mac_last
);

  // Beats held past the output register. With the output register they
  // cover the credit loop of four edges (credit, SRAM, read row, store),
  // so a port sends a beat in every cycle while mac_ready is high.
  localparam int STORE = 3;
  localparam int SLOTS = STORE + 1;

  function automatic logic [INPUTS-1:0] round_robin(input logic [INPUTS-1:0] offered,
                                                    input logic [INPUTS-1:0] previous);
    logic [INPUTS-1:0] after_previous;
    logic [INPUTS-1:0] upper;
    after_previous = '0;
    for (int s = 1; s < INPUTS; s++) begin
      after_previous[s] = after_previous[s-1] | previous[s-1];
    end
    upper = offered & after_previous;
    if (upper != '0) begin
      return upper & (~upper + 1'b1);
    end
    return offered & (~offered + 1'b1);
  endfunction

  function automatic logic [63:0] byte_keep(input logic       last,
                                            input logic [5:0] bytes);
    logic [63:0] keep;
    for (int b = 0; b < 64; b++) begin
      keep[b] = !last || bytes == 6'd0 || b < int'(bytes);
    end
    return keep;
  endfunction

  // ----------------------------------------------------------------------
  // Frame selection
  // ----------------------------------------------------------------------

  logic [INPUTS-1:0] previous;
  logic [INPUTS-1:0] following;
  logic [INPUTS-1:0] grant_next;
  logic [INPUTS-1:0] following_next;
  logic              handover;

  // The buffer after the current frame is chosen a frame ahead, so that a
  // read of a last row hands the grant on at the next edge. The buffer
  // just left is not offered in that cycle, since its ready still counts
  // the frame that ends.
  assign handover = read_last != '0;

  always_comb begin
    if (handover) begin
      grant_next     = following;
      following_next = round_robin(frame_ready & ~grant & ~following, following);
    end else if (grant == '0) begin
      grant_next     = round_robin(frame_ready, previous);
      following_next = round_robin(frame_ready & ~grant_next, grant_next);
    end else begin
      grant_next     = grant;
      following_next = round_robin(frame_ready & ~grant, grant);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant     <= '0;
      following <= '0;
      previous  <= INPUTS'(1) << (INPUTS - 1);
    end else begin
      grant     <= grant_next;
      following <= following_next;
      if (grant_next != '0) begin
        previous <= grant_next;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Rows of the buffers
  // ----------------------------------------------------------------------

  logic [511:0] beat_data;
  logic         beat_valid;
  logic         beat_last;
  logic [5:0]   beat_bytes;

  // A buffer's read row is zero unless valid
  always_comb begin
    beat_data  = '0;
    beat_valid = 1'b0;
    beat_last  = 1'b0;
    beat_bytes = '0;
    for (int s = 0; s < INPUTS; s++) begin
      beat_data  = beat_data | row_data[512*s +: 512];
      beat_valid = beat_valid | row_valid[s];
      beat_last  = beat_last | row_last[s];
      beat_bytes = beat_bytes | row_bytes[6*s +: 6];
    end
  end

  // ----------------------------------------------------------------------
  // Credit
  // ----------------------------------------------------------------------

  logic       credit_middle;
  logic       credit_late;
  logic [2:0] reserved;
  logic [2:0] reserved_left;
  logic       credit_next;
  logic       pop;
  logic       unused;

  // A credit reserves a slot of the output stage for one row read. The
  // slot is freed when its beat leaves, or two cycles after the credit
  // when no row came, since the buffer gave the cycle to a write.
  assign pop           = mac_valid & mac_ready;
  assign unused        = credit_late & ~beat_valid;
  assign reserved_left = reserved - 3'(pop) - 3'(unused);
  assign credit_next   = reserved_left < 3'(SLOTS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit        <= 1'b0;
      credit_middle <= 1'b0;
      credit_late   <= 1'b0;
      reserved      <= '0;
    end else begin
      credit        <= credit_next;
      credit_middle <= credit;
      credit_late   <= credit_middle;
      reserved      <= reserved_left + 3'(credit_next);
    end
  end

  // ----------------------------------------------------------------------
  // Beat store
  // ----------------------------------------------------------------------

  logic [511:0] store_data  [STORE];
  logic         store_last  [STORE];
  logic [5:0]   store_bytes [STORE];
  logic [1:0]   store_write;
  logic [1:0]   store_read;
  logic [1:0]   stored;
  logic         output_free;
  logic         from_store;
  logic         load;
  logic         keep_beat;
  logic         take_stored;

  // The output register takes a stored beat first, or the new beat
  // directly when none is stored. Select inputs come from registers, so
  // mac_ready drives only load enables.
  assign output_free = ~mac_valid | mac_ready;
  assign from_store  = stored != '0;
  assign load        = output_free & (from_store | beat_valid);
  assign keep_beat   = beat_valid & ~(output_free & ~from_store);
  assign take_stored = load & from_store;

  always_ff @(posedge clk) begin
    for (int e = 0; e < STORE; e++) begin
      if (keep_beat && store_write == 2'(e)) begin
        store_data[e]  <= beat_data;
        store_last[e]  <= beat_last;
        store_bytes[e] <= beat_bytes;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write <= '0;
      store_read  <= '0;
      stored      <= '0;
    end else begin
      if (keep_beat) begin
        store_write <= (store_write == 2'(STORE - 1)) ? 2'd0 : store_write + 2'd1;
      end
      if (take_stored) begin
        store_read <= (store_read == 2'(STORE - 1)) ? 2'd0 : store_read + 2'd1;
      end
      stored <= stored + 2'(keep_beat) - 2'(take_stored);
    end
  end

  // ----------------------------------------------------------------------
  // MAC output
  // ----------------------------------------------------------------------

  logic [511:0] source_data;
  logic         source_last;
  logic [5:0]   source_bytes;

  assign source_data  = from_store ? store_data[store_read]  : beat_data;
  assign source_last  = from_store ? store_last[store_read]  : beat_last;
  assign source_bytes = from_store ? store_bytes[store_read] : beat_bytes;

  always_ff @(posedge clk) begin
    if (load) begin
      mac_data <= source_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_valid <= 1'b0;
      mac_keep  <= '0;
      mac_last  <= 1'b0;
    end else begin
      mac_valid <= load | (mac_valid & ~mac_ready);
      if (load) begin
        mac_keep <= byte_keep(source_last, source_bytes);
        mac_last <= source_last;
      end
    end
  end

endmodule
