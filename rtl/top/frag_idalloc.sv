// ----------------------------------------------------------------------
// frag_idalloc.sv
// Per-destination fragment identifier counters and grants
// ----------------------------------------------------------------------

module frag_idalloc #(
  parameter int SLICES = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [SLICES-1:0]   id_req,
  input  logic [5*SLICES-1:0] id_dest,
  output logic [SLICES-1:0]   id_grant,
  output logic [31:0]         id_value,

  input  logic [31:0]         write_select,
  input  logic [31:0]         write_data,
  input  logic [3:0]          write_strobe,
  input  logic [4:0]          read_dest,
  output logic [31:0]         read_value
);

  localparam int DESTS = 32;

  function automatic logic [SLICES-1:0] lowest_set(input logic [SLICES-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  // ----------------------------------------------------------------------
  // Request capture
  // ----------------------------------------------------------------------

  logic [SLICES-1:0]   request;
  logic [5*SLICES-1:0] request_dest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= '0;
    end else begin
      request <= id_req;
    end
  end

  always_ff @(posedge clk) begin
    request_dest <= id_dest;
  end

  // ----------------------------------------------------------------------
  // Round-robin decision
  // ----------------------------------------------------------------------

  logic [SLICES-1:0] winner;
  logic [DESTS-1:0]  winner_dest;
  logic [SLICES-1:0] after_last;
  logic [SLICES-1:0] granted_1;
  logic [SLICES-1:0] busy;
  logic [SLICES-1:0] candidates;
  logic [SLICES-1:0] pick;
  logic [DESTS-1:0]  pick_dest;

  // A slice sees its grant two cycles after the decision and drops or changes
  // its request two cycles later, and the captured request lags one more, so
  // a granted slice sits out the four decisions that follow.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= pick | winner | id_grant | granted_1;
    end
  end

  assign candidates = request & ~busy;

  always_comb begin
    if ((candidates & after_last) != '0) begin
      pick = lowest_set(candidates & after_last);
    end else begin
      pick = lowest_set(candidates);
    end
  end

  // Slices above the last one granted come first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (pick != '0) begin
      after_last <= ~((pick << 1) - 1'b1);
    end
  end

  // Destination decode runs beside the arbitration
  always_comb begin
    pick_dest = '0;
    for (int d = 0; d < DESTS; d++) begin
      for (int s = 0; s < SLICES; s++) begin
        pick_dest[d] = pick_dest[d] | (pick[s] & (request_dest[5*s +: 5] == 5'(d)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      winner      <= '0;
      winner_dest <= '0;
    end else begin
      winner      <= pick;
      winner_dest <= pick_dest;
    end
  end

  // ----------------------------------------------------------------------
  // Counter read and grant
  // ----------------------------------------------------------------------

  // The incremented value is written back a cycle after the read. Until then
  // it is pending, and a read of the same counter takes the pending bytes.
  logic [31:0]      counter [DESTS];
  logic [31:0]      stored_value;
  logic [31:0]      granted_value;
  logic [DESTS-1:0] pending_dest;
  logic [3:0]       pending_bytes;
  logic [31:0]      pending_count;
  logic [31:0]      pending_value;
  logic [2:0]       value_byte_full;
  logic             pending_hit;
  logic             write_on_winner;

  always_comb begin
    stored_value = '0;
    for (int d = 0; d < DESTS; d++) begin
      stored_value = stored_value | ({32{winner_dest[d]}} & counter[d]);
    end
  end

  assign pending_hit = (pending_dest & winner_dest) != '0;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      granted_value[8*b +: 8] = (pending_hit && pending_bytes[b]) ? pending_value[8*b +: 8] : stored_value[8*b +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_grant  <= '0;
      granted_1 <= '0;
    end else begin
      id_grant  <= winner;
      granted_1 <= id_grant;
    end
  end

  // id_value runs to every slice, so the write-back works from its own copy
  always_ff @(posedge clk) begin
    id_value      <= granted_value;
    pending_count <= granted_value;
    for (int b = 0; b < 3; b++) begin
      value_byte_full[b] <= granted_value[8*b +: 8] == 8'hFF;
    end
  end

  // Increment byte by byte, each carry taken from the registered byte flags
  always_comb begin
    logic carry;
    carry = 1'b1;
    for (int b = 0; b < 4; b++) begin
      pending_value[8*b +: 8] = pending_count[8*b +: 8] + {7'd0, carry};
      if (b < 3) begin
        carry = carry & value_byte_full[b];
      end
    end
  end

  // A register write on the granted counter in the cycle of the read lands
  // after the grant, so its strobed bytes are left out of the write-back.
  assign write_on_winner = (write_select & winner_dest) != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_dest <= '0;
    end else begin
      pending_dest <= winner_dest;
    end
  end

  always_ff @(posedge clk) begin
    pending_bytes <= write_on_winner ? ~write_strobe : 4'hF;
  end

  // ----------------------------------------------------------------------
  // Counter write-back and register writes
  // ----------------------------------------------------------------------

  logic [31:0] next_value;

  // Zero on the shared bus clears every counter during reset
  assign next_value = pending_value & {32{rst_n}};

  // A register write meeting a write-back on the same counter is the later of
  // the two, so its strobed bytes win.
  for (genvar d = 0; d < DESTS; d++) begin : g_counter
    logic [3:0] write_hit;
    logic [3:0] step;

    assign write_hit = {4{write_select[d]}} & write_strobe;
    assign step      = ({4{pending_dest[d]}} & pending_bytes) | {4{~rst_n}};

    always_ff @(posedge clk) begin
      for (int b = 0; b < 4; b++) begin
        if (write_hit[b]) begin
          counter[d][8*b +: 8] <= write_data[8*b +: 8];
        end else if (step[b]) begin
          counter[d][8*b +: 8] <= next_value[8*b +: 8];
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Register read port
  // ----------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (pending_dest[read_dest] && pending_bytes[b]) begin
        read_value[8*b +: 8] = pending_value[8*b +: 8];
      end else begin
        read_value[8*b +: 8] = counter[read_dest][8*b +: 8];
      end
    end
  end

endmodule
