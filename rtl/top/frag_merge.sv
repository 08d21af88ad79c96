// ----------------------------------------------------------------------
// frag_merge.sv
// Frame-by-frame merge of slices onto one MAC stream
// ----------------------------------------------------------------------

module frag_merge #(
  parameter int INPUTS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [INPUTS-1:0]     slice_valid,
  output logic [INPUTS-1:0]     slice_ready,
  input  logic [128*INPUTS-1:0] slice_data,
  input  logic [4*INPUTS-1:0]   slice_bytes,
  input  logic [INPUTS-1:0]     slice_last,

  output logic                  mac_valid,
  input  logic                  mac_ready,
  output logic [511:0]          mac_data,
  output logic [63:0]           mac_keep,
  output logic                  mac_last
);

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

  function automatic logic [15:0] byte_keep(input logic [3:0] bytes,
                                            input logic       last);
    logic [15:0] keep;
    for (int b = 0; b < 16; b++) begin
      keep[b] = !last || bytes == 4'd0 || b < int'(bytes);
    end
    return keep;
  endfunction

  // ----------------------------------------------------------------------
  // Slice capture
  // ----------------------------------------------------------------------

  logic [INPUTS-1:0] ready;
  logic [INPUTS-1:0] held;
  logic [127:0]      held_data  [INPUTS];
  logic [3:0]        held_bytes [INPUTS];
  logic [INPUTS-1:0] held_last;
  logic [INPUTS-1:0] take;

  // A slice is ready only when its capture register is empty or sure to be
  // emptied at the same edge, so the data register can load whenever ready is high.
  always_ff @(posedge clk) begin
    for (int s = 0; s < INPUTS; s++) begin
      if (ready[s]) begin
        held_data[s]  <= slice_data[128*s +: 128];
        held_bytes[s] <= slice_bytes[4*s +: 4];
        held_last[s]  <= slice_last[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= (held & ~take) | (slice_valid & ready);
    end
  end

  assign slice_ready = ready;

  // ----------------------------------------------------------------------
  // Frame selection
  // ----------------------------------------------------------------------

  logic              active;
  logic [INPUTS-1:0] current;
  logic [INPUTS-1:0] current_next;
  logic [INPUTS-1:0] select;
  logic [INPUTS-1:0] select_next;
  logic [INPUTS-1:0] word_select;
  logic              active_next;
  logic [127:0]      word_data;
  logic [15:0]       word_keep;
  logic              word_last;
  logic              push;
  logic              room;

  // The slice of the next word is chosen a cycle ahead, so that the word
  // multiplexer is driven from a register. Between frames the choice falls on
  // a word already held, which stays until it is taken; a word that arrives
  // in the same cycle is considered a cycle later.
  assign take         = select & held & {INPUTS{room}};
  assign push         = take != '0;
  assign active_next  = push ? ~word_last : active;
  assign current_next = push ? select : current;
  assign select_next  = active_next ? current_next : round_robin(held & ~take, current_next);

  // Selected word. A slice drives zero bytes past the end of its last word,
  // so only the keep bits are formed here.
  always_comb begin
    word_data = '0;
    word_keep = '0;
    word_last = 1'b0;
    for (int s = 0; s < INPUTS; s++) begin
      word_data = word_data | ({128{word_select[s]}} & held_data[s]);
      word_keep = word_keep | ({16{select[s]}} & byte_keep(held_bytes[s], held_last[s]));
      word_last = word_last | (select[s] & held_last[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active  <= 1'b0;
      current <= INPUTS'(1) << (INPUTS - 1);
      select  <= '0;
    end else begin
      if (push) begin
        active  <= ~word_last;
        current <= select;
      end
      select  <= select_next;
    end
  end

  // A copy of select drives the 128-bit multiplexer alone
  always_ff @(posedge clk) begin
    word_select <= select_next;
  end

  // ----------------------------------------------------------------------
  // Beat assembly
  // ----------------------------------------------------------------------

  logic [1:0]   lane;
  logic         complete;
  logic         move;
  logic         beat_full;
  logic [511:0] beat_data;
  logic [63:0]  beat_keep;
  logic         beat_last;

  // The beat under assembly and the output beat are separate registers, so
  // that mac_ready reaches only the output load and not the word flow.
  assign complete = word_last | (lane == 2'd3);
  assign move     = beat_full & (~mac_valid | mac_ready);
  assign room     = ~beat_full | ~mac_valid;

  // Lane 0 of a new beat clears the other lanes, so a short last beat carries
  // zero data and keep beyond its last word.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (push && (lane == 2'(k) || lane == 2'd0)) begin
        beat_data[128*k +: 128] <= (lane == 2'(k)) ? word_data : '0;
        beat_keep[16*k +: 16]   <= (lane == 2'(k)) ? word_keep : '0;
      end
    end
    if (push && complete) begin
      beat_last <= word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane      <= '0;
      beat_full <= 1'b0;
    end else begin
      if (push) begin
        lane <= complete ? 2'd0 : lane + 2'd1;
      end
      beat_full <= (push & complete) | (beat_full & ~move);
    end
  end

  // ----------------------------------------------------------------------
  // MAC output
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (move) begin
      mac_data <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_valid <= 1'b0;
      mac_keep  <= '0;
      mac_last  <= 1'b0;
    end else begin
      mac_valid <= move | (mac_valid & ~mac_ready);
      if (move) begin
        mac_keep <= beat_keep;
        mac_last <= beat_last;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Slice ready
  // ----------------------------------------------------------------------

  logic [INPUTS-1:0] held_next;
  logic              beat_full_next;
  logic              mac_valid_next;
  logic              room_next;

  // Ready is set one edge ahead. A capture register counts as full whenever
  // its ready was high, because the valid from the slice is not looked at here.
  assign held_next      = (held & ~take) | ready;
  assign beat_full_next = (push & complete) | (beat_full & ~move);
  assign mac_valid_next = move | (mac_valid & ~mac_ready);
  assign room_next      = ~beat_full_next | ~mac_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
    end else begin
      ready <= ~held_next | (select_next & {INPUTS{room_next}});
    end
  end

endmodule
