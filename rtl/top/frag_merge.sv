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
  output logic [INPUTS-1:0]     read_allowed_next,
  input  logic [INPUTS-1:0]     holding,
  output logic [INPUTS-1:0]     others_holding,
  input  logic [INPUTS-1:0]     last_readable,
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

  logic [INPUTS-1:0] grant;
  logic              credit;
  logic              credit_next;
  logic [INPUTS-1:0] previous;
  logic [INPUTS-1:0] following;
  logic [INPUTS-1:0] grant_next;
  logic [INPUTS-1:0] following_next;
  logic              handover;

  // The buffer after the current frame is chosen a frame ahead, so that a
  // read of a last row hands the grant on at the next edge. The granted
  // buffer reads its last row when it has that row readable and the port
  // a credit. The buffer just left is not offered in that cycle, since its
  // ready still counts the frame that ends.
  assign handover = credit & ((grant & last_readable) != '0);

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
      if (grant != '0) begin
        previous <= grant;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Rows of the buffers
  // ----------------------------------------------------------------------

  localparam int COLUMNS = (INPUTS + 1) / 2;

  logic [511:0] column_data [COLUMNS];
  logic [511:0] beat_data;
  logic         beat_valid;
  logic         beat_last;
  logic [5:0]   beat_bytes;

  // A buffer's read row is zero unless valid. Buffers 2k and 2k+1 share a
  // slice column, so their rows are joined first and one set of wires
  // leaves each column.
  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      column_data[c] = row_data[1024*c +: 512];
      if (2 * c + 1 < INPUTS) begin
        column_data[c] = column_data[c] | row_data[1024*c+512 +: 512];
      end
    end
  end

  always_comb begin
    beat_data  = '0;
    beat_valid = 1'b0;
    beat_last  = 1'b0;
    beat_bytes = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      beat_data = beat_data | column_data[c];
    end
    for (int s = 0; s < INPUTS; s++) begin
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
  logic       pop;
  logic       unused;
  logic       credit_free;

  // A credit reserves a slot of the output stage for one row read. The
  // slot is freed when its beat leaves, or two cycles after the credit
  // when no row came, since the buffer gave the cycle to a write. At most
  // all slots are reserved, so a leaving beat always frees one, and
  // mac_ready meets the credit in its last gate.
  assign pop           = mac_valid & mac_ready;
  assign unused        = credit_late & ~beat_valid;
  assign reserved_left = reserved - 3'(pop) - 3'(unused);
  assign credit_free   = (reserved - 3'(unused)) < 3'(SLOTS);
  assign credit_next   = credit_free | pop;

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
  // Buffer controls
  // ----------------------------------------------------------------------

  // Each buffer registers its next grant and credit itself, and needs
  // them a cycle ahead for its exact ready
  assign read_allowed_next = grant_next & {INPUTS{credit_next}};

  // A buffer's read keeps its cycle only while another buffer of the
  // port holds its slice. The flags come from registers and return
  // registered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      others_holding <= '0;
    end else begin
      for (int s = 0; s < INPUTS; s++) begin
        others_holding[s] <= (holding & ~(INPUTS'(1) << s)) != '0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Beat store
  // ----------------------------------------------------------------------

  logic [511:0]     store_data  [STORE];
  logic [STORE-1:0] store_last;
  logic [5:0]       store_bytes [STORE];
  logic [STORE-1:0] store_write;
  logic [STORE-1:0] store_read;
  logic [STORE-1:0] read_next;
  logic [1:0]       stored;
  logic [1:0]       stored_next;
  logic             store_any;
  logic [STORE:0]   pick_next;
  logic [STORE:0]   lane_pick [4];
  logic [STORE:0]   keep_pick;
  logic             load;

  // Every beat is written to the store, and the output register takes the
  // oldest stored beat, or the new beat itself when none is stored. So
  // mac_ready drives only the output load, the read pointer and the
  // counts. Credits keep a beat from arriving at a full store unless its
  // oldest beat leaves at the same edge.
  assign load        = (~mac_valid | mac_ready) & (store_any | beat_valid);
  assign read_next   = load ? {store_read[STORE-2:0], store_read[STORE-1]} : store_read;
  assign stored_next = stored + 2'(beat_valid) - 2'(load);
  assign pick_next   = (stored_next != '0) ? {1'b0, read_next} : {1'b1, STORE'(0)};

  always_ff @(posedge clk) begin
    for (int e = 0; e < STORE; e++) begin
      if (beat_valid && store_write[e]) begin
        store_data[e]  <= beat_data;
        store_last[e]  <= beat_last;
        store_bytes[e] <= beat_bytes;
      end
    end
  end

  // The source of the output register is picked one-hot from registers,
  // the stored beats first and the arriving beat last, with a copy for
  // each lane of 128 bits and one for the byte enables, which keeps each
  // select's fanout small.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write <= STORE'(1);
      store_read  <= STORE'(1);
      stored      <= '0;
      store_any   <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        lane_pick[k] <= {1'b1, STORE'(0)};
      end
      keep_pick <= {1'b1, STORE'(0)};
    end else begin
      if (beat_valid) begin
        store_write <= {store_write[STORE-2:0], store_write[STORE-1]};
      end
      store_read <= read_next;
      stored     <= stored_next;
      store_any  <= stored_next != '0;
      for (int k = 0; k < 4; k++) begin
        lane_pick[k] <= pick_next;
      end
      keep_pick <= pick_next;
    end
  end

  // ----------------------------------------------------------------------
  // MAC output
  // ----------------------------------------------------------------------

  logic [511:0] source_data;
  logic         source_last;
  logic [5:0]   source_bytes;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      source_data[128*k +: 128] = {128{lane_pick[k][STORE]}} & beat_data[128*k +: 128];
      for (int e = 0; e < STORE; e++) begin
        source_data[128*k +: 128] = source_data[128*k +: 128]
                                  | ({128{lane_pick[k][e]}} & store_data[e][128*k +: 128]);
      end
    end
    source_last  = keep_pick[STORE] & beat_last;
    source_bytes = {6{keep_pick[STORE]}} & beat_bytes;
    for (int e = 0; e < STORE; e++) begin
      source_last  = source_last | (keep_pick[e] & store_last[e]);
      source_bytes = source_bytes | ({6{keep_pick[e]}} & store_bytes[e]);
    end
  end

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
