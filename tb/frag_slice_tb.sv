// ----------------------------------------------------------------------
// frag_slice_tb.sv
// Self-checking testbench of one fragmentation slice
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module frag_slice_tb;

  // --------------------------------------------------------------------
  // Sizes and record fields
  // --------------------------------------------------------------------

  localparam int PACKETS_MAX   = 256;
  localparam int WORDS_MAX     = 16384;
  localparam int CYCLES_MAX    = 120000;
  localparam int QUIET_MAX     = 4000;
  localparam int ERRORS_MAX    = 8;
  localparam int DROP_WINDOW   = 16;
  localparam int PACKET_WINDOW = 32;
  localparam int REQUEST_DELAY = 12;
  localparam int OUTPUT_PIPELINE = 4;
  localparam int RESETS_MAX      = 10;
  localparam int FIRST_WORD_MAX  = 11;
  localparam int JUMBO_MAX       = 590;

  localparam int KIND_UNCUT = 0;
  localparam int KIND_CUT   = 1;
  localparam int KIND_DROP  = 2;

  localparam int FLAG_IN_RATE  = 1;
  localparam int FLAG_OUT_RATE = 2;
  localparam int FLAG_JUMBO    = 4;

  // --------------------------------------------------------------------
  // Slice ports
  // --------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic [63:0]  in_desc;
  logic [3:0]   in_bytes;
  logic         in_last;
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic [3:0]   out_bytes;
  logic         out_last;
  logic         id_req;
  logic [4:0]   id_dest;
  logic         id_grant;
  logic [31:0]  id_value;
  logic         cfg_enable;
  logic         stall;
  logic         sts_packet;
  logic         sts_fragment;
  logic         sts_drop;
  logic [1:0]   sts_cause;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  frag_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_desc      (in_desc),
    .in_bytes     (in_bytes),
    .in_last      (in_last),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_bytes    (out_bytes),
    .out_last     (out_last),
    .id_req       (id_req),
    .id_dest      (id_dest),
    .id_grant     (id_grant),
    .id_value     (id_value),
    .cfg_enable   (cfg_enable),
    .stall        (stall),
    .sts_packet   (sts_packet),
    .sts_fragment (sts_fragment),
    .sts_drop     (sts_drop),
    .sts_cause    (sts_cause),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------
  // Case data
  // --------------------------------------------------------------------

  logic [255:0] packet_mem [0:PACKETS_MAX-1];
  logic [135:0] in_mem     [0:WORDS_MAX-1];
  logic [135:0] out_mem    [0:WORDS_MAX-1];
  int           packet_count;

  function automatic int kind_of(int p);
    return int'(packet_mem[p][199:196]);
  endfunction

  function automatic int cause_of(int p);
    return int'(packet_mem[p][195:194]);
  endfunction

  function automatic int flags_of(int p);
    return int'(packet_mem[p][254:252]);
  endfunction

  function automatic logic [31:0] identifier_of(int p);
    return packet_mem[p][239:208];
  endfunction

  function automatic int out_start_of(int p);
    return int'(packet_mem[p][191:172]);
  endfunction

  function automatic int out_words_of(int p);
    return int'(packet_mem[p][171:156]);
  endfunction

  function automatic int in_start_of(int p);
    return int'(packet_mem[p][155:136]);
  endfunction

  function automatic int in_words_of(int p);
    return int'(packet_mem[p][135:120]);
  endfunction

  function automatic int length_word_of(int p);
    return int'(packet_mem[p][119:104]);
  endfunction

  function automatic logic [63:0] desc_of(int p);
    return packet_mem[p][63:0];
  endfunction

  function automatic logic [4:0] dest_of(int p);
    return packet_mem[p][31:27];
  endfunction

  // --------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------

  string       test_name;
  string       set_name;
  int          seed;
  real         period_ns;
  int          ready_percent;
  int          gap_percent;
  int          grant_min;
  int          grant_max;
  bit          wait_idle;
  bit          stall_mode;
  bit          reset_mode;
  bit          enable_mode;
  bit          spurious_grants;
  bit          rate_checks;
  logic [31:0] random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int between(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic logic [127:0] random_word();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  // --------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------

  initial begin
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // --------------------------------------------------------------------
  // Failure reporting
  // --------------------------------------------------------------------

  int cycle;
  int error_count;

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $error("%s", message);
    if (error_count >= ERRORS_MAX) begin
      $finish;
    end
  endtask

  // --------------------------------------------------------------------
  // Per-packet state
  // --------------------------------------------------------------------

  bit started       [PACKETS_MAX];
  bit input_done    [PACKETS_MAX];
  bit lost          [PACKETS_MAX];
  bit matched       [PACKETS_MAX];
  bit granted       [PACKETS_MAX];
  bit output_done   [PACKETS_MAX];
  bit drop_seen     [PACKETS_MAX];
  int first_in      [PACKETS_MAX];
  int last_in       [PACKETS_MAX];
  int length_in     [PACKETS_MAX];
  int grant_cycle   [PACKETS_MAX];
  int first_out     [PACKETS_MAX];
  int last_out      [PACKETS_MAX];

  function automatic bit complete(int p);
    if (lost[p]) return 1'b1;
    if (kind_of(p) == KIND_DROP) return drop_seen[p];
    return output_done[p];
  endfunction

  // --------------------------------------------------------------------
  // Stream and checker state
  // --------------------------------------------------------------------

  int  send_packet;
  int  send_word;
  int  started_count;
  int  last_in_transfer;
  bit  between_packets;

  int  expect_packet;
  int  expect_word;
  int  frame_index;
  int  frame_word;
  bit  offer_pending;
  logic [127:0] offer_data;
  logic [3:0]   offer_bytes;
  logic         offer_last;
  bit  held_valid;
  logic [127:0] held_data;
  logic [3:0]   held_bytes;
  logic         held_last;

  int  drop_pointer;
  int  packet_pulses_due [$];
  int  fragment_pulses_due [$];

  int  request_pointer;
  bit  request_active;
  int  request_packet;
  logic [4:0] request_dest;
  int  grant_due;
  int  last_grant;
  int  last_grant_driven;
  int  identifiers_held;
  bit  grant_is_real;

  bit  stall_history  [0:3];
  bit  enable_history [0:3];
  bit  reset_previous;
  int  reset_low_left;
  int  reset_delay;
  int  reset_resume;
  int  resets_done;
  int  next_reset;
  int  stall_end;
  int  enable_low_until;
  int  enable_check_packet;
  int  quiet_cycles;
  int  worst_first_word;
  int  frames_seen;
  int  drops_seen;
  int  grants_given;
  int  stray_grants;
  int  stall_cycles;
  int  enable_windows;
  bit  stall_check_armed;

  // --------------------------------------------------------------------
  // Reset of the bench's own view
  // --------------------------------------------------------------------

  task automatic forget_traffic();
    int resume;
    resume = (send_word == 0) ? send_packet : send_packet + 1;
    for (int p = 0; p < resume && p < packet_count; p++) begin
      if (!complete(p)) begin
        lost[p] = 1'b1;
      end
    end
    send_packet = resume;
    reset_resume = resume;
    send_word = 0;
    started_count = resume;
    between_packets = 1'b1;
    expect_packet = resume;
    expect_word = 0;
    frame_index = 0;
    frame_word = 0;
    drop_pointer = resume;
    request_pointer = resume;
    request_active = 1'b0;
    identifiers_held = 0;
    offer_pending = 1'b0;
    held_valid = 1'b0;
    packet_pulses_due.delete();
    fragment_pulses_due.delete();
  endtask

  // --------------------------------------------------------------------
  // Input side
  // --------------------------------------------------------------------

  task automatic accept_input();
    int p;
    p = send_packet;
    if (send_word == 0) begin
      if (enable_history[2] !== 1'b1) begin
        fail($sformatf("packet %0d: first word accepted with cfg_enable low", p));
      end
      started[p] = 1'b1;
      first_in[p] = cycle;
      started_count = p + 1;
    end
    if (send_word == length_word_of(p)) begin
      length_in[p] = cycle;
    end
    last_in_transfer = cycle;
    if (send_word == in_words_of(p) - 1) begin
      input_done[p] = 1'b1;
      last_in[p] = cycle;
      packet_pulses_due.push_back(cycle);
      send_packet++;
      send_word = 0;
      between_packets = 1'b1;
    end else begin
      send_word++;
      between_packets = 1'b0;
    end
  endtask

  function automatic bit idle_before(int p);
    for (int q = 0; q < p; q++) begin
      if (!complete(q)) return 1'b0;
    end
    return packet_pulses_due.size() == 0 && fragment_pulses_due.size() == 0 && !request_active;
  endfunction

  task automatic drive_input(input bit reset_next, input bit holding, input bit force_offer);
    logic [135:0] word;
    logic [127:0] junk;
    int valid_bytes;
    bit offer;

    if (holding && (!reset_next || force_offer)) begin
      return;
    end

    junk = random_word();
    offer = force_offer;
    if (!reset_next && send_packet < packet_count) begin
      offer = !chance(gap_percent);
      if (send_word == 0 && wait_idle && !(idle_before(send_packet) && quiet_cycles >= 4)) begin
        offer = 1'b0;
      end
      if (send_word == 0 && reset_mode && reset_kind() == 2 && send_packet > reset_resume) begin
        offer = 1'b0;
      end
      if (rst_n === 1'b0) begin
        offer = 1'b1;
      end
    end

    if (offer) begin
      word = in_mem[in_start_of(send_packet) + send_word];
      valid_bytes = int'(word[131:128]);
      if (word[132] && valid_bytes != 0) begin
        for (int b = valid_bytes; b < 16; b++) begin
          word[8*b +: 8] = junk[8*b +: 8];
        end
      end
      in_valid <= 1'b1;
      in_data  <= word[127:0];
      in_last  <= word[132];
      in_bytes <= word[132] ? word[131:128] : junk[3:0];
      in_desc  <= (send_word == 0) ? desc_of(send_packet) : junk[127:64];
    end else begin
      in_valid <= 1'b0;
      in_data  <= random_word();
      in_desc  <= junk[127:64];
      in_bytes <= junk[3:0];
      in_last  <= junk[4];
    end
  endtask

  // --------------------------------------------------------------------
  // Output side
  // --------------------------------------------------------------------

  task automatic skip_to_next_output();
    while (expect_packet < packet_count &&
           (kind_of(expect_packet) == KIND_DROP || lost[expect_packet])) begin
      expect_packet++;
    end
  endtask

  task automatic check_offer();
    int p;

    if (offer_pending) begin
      if (out_valid === 1'b1) begin
        if (out_data !== offer_data || out_last !== offer_last ||
            (offer_last && out_bytes !== offer_bytes)) begin
          fail("output word changed while offered and not taken");
        end
      end else if (!stall_history[2]) begin
        fail("out_valid fell without a transfer and without a stall");
      end else begin
        held_valid = 1'b1;
        held_data = offer_data;
        held_bytes = offer_bytes;
        held_last = offer_last;
      end
    end

    if (held_valid) begin
      if (out_valid === 1'b1) begin
        if (out_data !== held_data || out_last !== held_last ||
            (held_last && out_bytes !== held_bytes)) begin
          fail("word held over a stall was not offered again unchanged");
        end
        held_valid = 1'b0;
      end else if (!stall_history[2] && !stall_history[3]) begin
        fail("word held over a stall not offered again once stall was low for two edges");
        held_valid = 1'b0;
      end
    end

    if (stall_history[2] && out_valid !== 1'b0) begin
      fail("out_valid high three edges after stall");
    end

    skip_to_next_output();
    if (out_valid === 1'b1 && !offer_pending) begin
      if (expect_packet >= packet_count) begin
        fail("out_valid with no frame expected");
      end else if (expect_word == 0) begin
        p = expect_packet;
        if (kind_of(p) == KIND_CUT && !(granted[p] && grant_cycle[p] < cycle)) begin
          fail($sformatf("packet %0d: first fragment offered before its identifier was granted", p));
        end
        if (wait_idle && input_done[p]) begin
          if (kind_of(p) != KIND_CUT || grant_cycle[p] < last_in[p]) begin
            if (cycle - last_in[p] > worst_first_word) begin
              worst_first_word = cycle - last_in[p];
            end
            if (cycle - last_in[p] > FIRST_WORD_MAX) begin
              fail($sformatf("packet %0d: first word offered %0d cycles after the last input word, limit %0d",
                             p, cycle - last_in[p], FIRST_WORD_MAX));
            end
          end
        end
      end
    end
  endtask

  task automatic accept_output();
    int p;
    int index;
    logic [135:0] word;
    string differing;

    skip_to_next_output();
    if (expect_packet >= packet_count) begin
      fail("output word with no frame expected");
      return;
    end
    p = expect_packet;
    index = out_start_of(p) + expect_word;
    word = out_mem[index];
    if (out_data !== word[127:0] || out_last !== word[132] ||
        (word[132] && out_bytes !== word[131:128])) begin
      differing = "";
      for (int b = 0; b < 16; b++) begin
        if (out_data[8*b +: 8] !== word[8*b +: 8]) begin
          differing = {differing, $sformatf(" %0d", 16 * frame_word + b)};
        end
      end
      fail($sformatf("packet %0d frame %0d word %0d: expected data %h last %0d bytes %0d, seen %h last %0d bytes %0d, frame bytes differing:%s",
                     p, frame_index, frame_word, word[127:0], word[132], word[131:128],
                     out_data, out_last, out_bytes, differing));
    end
    if (expect_word == 0) begin
      first_out[p] = cycle;
    end
    frame_word++;
    if (out_last === 1'b1) begin
      frames_seen++;
      frame_index++;
      frame_word = 0;
      fragment_pulses_due.push_back(cycle);
    end
    last_out[p] = cycle;
    expect_word++;
    if (expect_word == out_words_of(p)) begin
      frame_index = 0;
      frame_word = 0;
      output_done[p] = 1'b1;
      if ((flags_of(p) & FLAG_JUMBO) != 0 && cycle - last_in[p] > JUMBO_MAX) begin
        fail($sformatf("packet %0d: last word accepted %0d cycles after the last input word, limit %0d",
                       p, cycle - last_in[p], JUMBO_MAX));
      end
      if (kind_of(p) == KIND_CUT && matched[p]) begin
        identifiers_held--;
      end
      expect_word = 0;
      expect_packet++;
    end
  endtask

  // --------------------------------------------------------------------
  // Rates of the workload
  // --------------------------------------------------------------------

  // Inside a run of back-to-back packets of one kind, from its first word
  // to its last, every cycle must carry a word.
  function automatic bit inside_run(int p, int word, int flag);
    if (p >= packet_count || (flags_of(p) & flag) == 0) return 1'b0;
    return word > 0 || (p > 0 && (flags_of(p - 1) & flag) != 0);
  endfunction

  task automatic check_rates(input bit in_transfer, input bit out_transfer);
    if (!rate_checks) begin
      return;
    end
    if (inside_run(send_packet, send_word, FLAG_IN_RATE) && !in_transfer) begin
      fail("no input word accepted inside back-to-back uncut packets with the output ready");
    end
    if (inside_run(expect_packet, expect_word, FLAG_OUT_RATE) && !out_transfer) begin
      fail("no output word sent inside back-to-back cut packets");
    end
  endtask

  // --------------------------------------------------------------------
  // Status pulses
  // --------------------------------------------------------------------

  task automatic check_status();
    int p;

    if (sts_packet === 1'b1) begin
      if (packet_pulses_due.size() == 0) begin
        fail("sts_packet with no packet completed");
      end else begin
        void'(packet_pulses_due.pop_front());
      end
    end
    if (packet_pulses_due.size() > 0 && cycle - packet_pulses_due[0] > PACKET_WINDOW) begin
      fail("sts_packet missing for a packet whose last word was accepted");
      void'(packet_pulses_due.pop_front());
    end

    if (sts_fragment === 1'b1) begin
      if (fragment_pulses_due.size() == 0 || cycle - fragment_pulses_due[0] > 1) begin
        fail("sts_fragment without an out_last transfer in this or the previous cycle");
      end else begin
        void'(fragment_pulses_due.pop_front());
      end
    end
    if (fragment_pulses_due.size() > 0 && fragment_pulses_due[0] < cycle) begin
      fail("sts_fragment missing after an out_last transfer");
      void'(fragment_pulses_due.pop_front());
    end

    while (drop_pointer < packet_count && started[drop_pointer] &&
           (lost[drop_pointer] || kind_of(drop_pointer) != KIND_DROP)) begin
      drop_pointer++;
    end
    if (sts_drop === 1'b1) begin
      p = drop_pointer;
      if (p >= packet_count || !started[p] || kind_of(p) != KIND_DROP) begin
        fail($sformatf("sts_drop with no dropped packet (next packet %0d)", p));
      end else begin
        if (sts_cause !== 2'(cause_of(p))) begin
          fail($sformatf("packet %0d: drop cause %0d, expected %0d", p, sts_cause, cause_of(p)));
        end
        drop_seen[p] = 1'b1;
        drops_seen++;
        drop_pointer++;
      end
    end
    p = drop_pointer;
    if (p < packet_count && input_done[p] && !lost[p] && kind_of(p) == KIND_DROP && !drop_seen[p] &&
        cycle - last_in[p] > DROP_WINDOW) begin
      fail($sformatf("packet %0d: no sts_drop within %0d cycles of its last word", p, DROP_WINDOW));
      drop_seen[p] = 1'b1;
      drop_pointer++;
    end
  endtask

  // --------------------------------------------------------------------
  // Identifier allocator
  // --------------------------------------------------------------------

  function automatic bit request_possible();
    for (int p = request_pointer; p < started_count; p++) begin
      if (!lost[p] && kind_of(p) != KIND_UNCUT) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic match_request();
    int p;
    bit found;

    found = 1'b0;
    p = request_pointer;
    while (p < started_count && !found) begin
      if (lost[p] || kind_of(p) == KIND_UNCUT) begin
        p++;
      end else if (kind_of(p) == KIND_DROP && dest_of(p) != id_dest) begin
        p++;
      end else if (kind_of(p) == KIND_CUT && dest_of(p) != id_dest) begin
        fail($sformatf("packet %0d: identifier requested for destination %0d, expected %0d",
                       p, id_dest, dest_of(p)));
        p++;
      end else begin
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("identifier request for destination %0d with no packet that needs one", id_dest));
      return;
    end
    matched[p] = 1'b1;
    request_pointer = p + 1;
    request_active = 1'b1;
    request_packet = p;
    request_dest = id_dest;
    grant_due = cycle + between(grant_min, grant_max);
    if (kind_of(p) == KIND_CUT) begin
      identifiers_held++;
      if (identifiers_held > 2 && !(matched[expect_packet] && kind_of(expect_packet) == KIND_CUT &&
                                    out_words_of(expect_packet) - expect_word <= OUTPUT_PIPELINE)) begin
        fail("identifiers requested for more than two packets at once");
      end
    end
  endtask

  task automatic check_identifier();
    if (id_grant === 1'b1 && grant_is_real) begin
      if (id_req !== 1'b1 || id_dest !== request_dest) begin
        fail("id_req or id_dest changed before the grant");
      end
      granted[request_packet] = 1'b1;
      grants_given++;
      grant_cycle[request_packet] = cycle;
      request_active = 1'b0;
      last_grant = cycle;
    end else if (cycle == last_grant + 1) begin
      // id_req may still show the request just granted
    end else if (request_active) begin
      if (id_req !== 1'b1 || id_dest !== request_dest) begin
        fail("id_req or id_dest changed before the grant");
      end
    end else if (id_req === 1'b1) begin
      match_request();
    end

    if (wait_idle) begin
      for (int p = request_pointer; p < started_count; p++) begin
        if (!lost[p] && kind_of(p) == KIND_CUT && !matched[p] && length_in[p] >= 0 &&
            cycle - length_in[p] > REQUEST_DELAY) begin
          fail($sformatf("packet %0d: no identifier request %0d cycles after its length field",
                         p, REQUEST_DELAY));
          matched[p] = 1'b1;
        end
      end
    end
  endtask

  task automatic drive_identifier(input bit reset_next);
    grant_is_real <= 1'b0;
    id_grant <= 1'b0;
    id_value <= next_random();
    if (reset_next || !reset_previous) begin
      // no grant while the slice is in reset
    end else if (cycle == last_grant_driven) begin
      // never two grant cycles in a row
    end else if (request_active && cycle + 1 >= grant_due) begin
      id_grant <= 1'b1;
      id_value <= identifier_of(request_packet);
      grant_is_real <= 1'b1;
    end else if (spurious_grants && !request_active && !request_possible() && chance(20)) begin
      id_grant <= 1'b1;
      stray_grants++;
    end
  endtask

  // --------------------------------------------------------------------
  // Reset outputs
  // --------------------------------------------------------------------

  task automatic check_reset_outputs();
    if (in_ready !== 1'b0 || out_valid !== 1'b0 || id_req !== 1'b0 ||
        sts_packet !== 1'b0 || sts_fragment !== 1'b0 || sts_drop !== 1'b0 || sts_cause !== 2'd0) begin
      fail($sformatf("in_ready %b out_valid %b id_req %b sts %b%b%b cause %b must be low while rst_n is low",
                     in_ready, out_valid, id_req, sts_packet, sts_fragment, sts_drop, sts_cause));
    end
  endtask

  task automatic check_known();
    if ($isunknown({in_ready, out_valid, id_req, sts_packet, sts_fragment, sts_drop})) begin
      fail("control output unknown after reset");
    end
    if (out_valid === 1'b1 && $isunknown({out_data, out_last})) begin
      fail("output word unknown while valid");
    end
    if (id_req === 1'b1 && $isunknown(id_dest)) begin
      fail("id_dest unknown while id_req is high");
    end
  endtask

  // --------------------------------------------------------------------
  // Scenario drivers
  // --------------------------------------------------------------------

  // Resets in mid-traffic take turns at five moments: the cycle in which a
  // last input word is accepted, the cycle of an out_last transfer, a few
  // cycles after a last input word, while an identifier request waits for
  // its grant, and any cycle.
  function automatic int reset_kind();
    return (resets_done + 1) % 5;
  endfunction

  function automatic bit reset_moment();
    if (cycle + 1 > next_reset + 400) return 1'b1;
    case (reset_kind())
      1:       return in_ready === 1'b1 && send_packet < packet_count &&
                      send_word == in_words_of(send_packet) - 1;
      2:       return out_valid === 1'b1 && out_last === 1'b1;
      3:       return started_count > 0 && input_done[started_count - 1] &&
                      cycle + 1 == last_in[started_count - 1] + reset_delay;
      4:       return id_req === 1'b1 && request_active;
      default: return 1'b1;
    endcase
  endfunction

  task automatic drive_reset(output bit reset_next, output bit force_offer, output bit force_ready);
    force_offer = 1'b0;
    force_ready = 1'b0;
    reset_next = (cycle + 1 < 10);
    if (reset_low_left > 0) begin
      reset_low_left--;
      reset_next = 1'b1;
      if (reset_low_left == 0) begin
        resets_done++;
        // The reset at an out_last transfer takes the first frame after
        // this one, and input waits for it, so the slice restarts right
        // after its first packet.
        next_reset = (reset_kind() == 2) ? cycle : cycle + between(300, 900);
        reset_delay = between(1, 8);
      end
    end else if (reset_mode && resets_done < RESETS_MAX && cycle + 1 >= next_reset && reset_moment()) begin
      reset_next = 1'b1;
      reset_low_left = (resets_done % 2 == 0) ? 7 : between(7, 13);
      force_offer = (reset_kind() == 1);
      force_ready = (reset_kind() == 2);
      if (reset_kind() >= 3) begin
        enable_low_until = cycle + reset_low_left + between(4, 30);
        enable_windows++;
      end
    end
    rst_n <= !reset_next;
  endtask

  task automatic drive_stall();
    if (!stall_mode) begin
      stall <= 1'b0;
    end else if (cycle < 260) begin
      stall <= (cycle >= 20);
      if (cycle == 259) begin
        stall_check_armed = 1'b1;
      end
    end else if (cycle < stall_end) begin
      stall <= 1'b1;
    end else if (chance(3)) begin
      stall_end = cycle + between(1, 24);
      stall <= 1'b1;
    end else begin
      stall <= 1'b0;
    end
  endtask

  task automatic check_stall_input();
    if (stall_check_armed) begin
      stall_check_armed = 1'b0;
      if (!input_done[0] || !input_done[1]) begin
        fail("input not accepted during a stall while the ring had room");
      end
    end
  endtask

  task automatic drive_enable();
    if (!enable_mode) begin
      cfg_enable <= (cycle >= enable_low_until);
    end else if (cycle < enable_low_until) begin
      cfg_enable <= 1'b0;
    end else begin
      if (cycle == enable_low_until && enable_check_packet >= 0) begin
        if (!input_done[enable_check_packet]) begin
          fail($sformatf("packet %0d: started packet not accepted through its last word while cfg_enable was low",
                         enable_check_packet));
        end
        for (int p = 0; p < enable_check_packet; p++) begin
          if (!complete(p)) begin
            fail($sformatf("packet %0d: packet in the ring not sent while cfg_enable was low", p));
          end
        end
        enable_check_packet = -1;
      end
      cfg_enable <= 1'b1;
      if (send_packet > 2 && send_packet < packet_count - 1 && chance(1)) begin
        if (send_word == 0) begin
          enable_low_until = cycle + between(30, 60);
          enable_check_packet = -1;
        end else begin
          enable_low_until = cycle + 700;
          enable_check_packet = send_packet;
        end
        cfg_enable <= 1'b0;
        enable_windows++;
      end
    end
  endtask

  // --------------------------------------------------------------------
  // Figures
  // --------------------------------------------------------------------

  task automatic print_figures();
    int first;
    int last;
    int words;
    real gbps;

    first = -1;
    words = 0;
    for (int p = 0; p < packet_count; p++) begin
      if ((flags_of(p) & FLAG_IN_RATE) != 0) begin
        if (first < 0) first = first_in[p];
        last = last_in[p];
        words += in_words_of(p);
      end
    end
    if (first >= 0) begin
      gbps = words * 128.0 * 1.0625 / (last - first + 1);
      $display("FIGURE in_gbps %0.3f", gbps);
    end

    first = -1;
    words = 0;
    for (int p = 0; p < packet_count; p++) begin
      if ((flags_of(p) & FLAG_OUT_RATE) != 0) begin
        if (first < 0) first = first_out[p];
        last = last_out[p];
        words += out_words_of(p);
      end
    end
    if (first >= 0) begin
      gbps = words * 128.0 * 1.0625 / (last - first + 1);
      $display("FIGURE out_gbps %0.3f", gbps);
    end

    for (int p = 0; p < packet_count; p++) begin
      if ((flags_of(p) & FLAG_JUMBO) != 0) begin
        $display("FIGURE jumbo_cycles %0d", last_out[p] - last_in[p]);
      end
    end

    if (wait_idle) begin
      $display("FIGURE first_word_cycles %0d", worst_first_word);
    end
  endtask

  // --------------------------------------------------------------------
  // Bench state at start
  // --------------------------------------------------------------------

  // Every variable is set here, because gate-level runs fill the bench's
  // uninitialised variables with random values or ones.
  task automatic clear_state();
    wait_idle = 1'b0;
    stall_mode = 1'b0;
    reset_mode = 1'b0;
    enable_mode = 1'b0;
    spurious_grants = 1'b0;
    rate_checks = 1'b0;
    cycle = 0;
    error_count = 0;
    for (int p = 0; p < PACKETS_MAX; p++) begin
      started[p] = 1'b0;
      input_done[p] = 1'b0;
      lost[p] = 1'b0;
      matched[p] = 1'b0;
      granted[p] = 1'b0;
      output_done[p] = 1'b0;
      drop_seen[p] = 1'b0;
      first_in[p] = 0;
      last_in[p] = 0;
      length_in[p] = -1;
      grant_cycle[p] = 0;
      first_out[p] = 0;
      last_out[p] = 0;
    end
    send_packet = 0;
    send_word = 0;
    started_count = 0;
    last_in_transfer = 0;
    between_packets = 1'b1;
    expect_packet = 0;
    expect_word = 0;
    frame_index = 0;
    frame_word = 0;
    offer_pending = 1'b0;
    offer_data = '0;
    offer_bytes = '0;
    offer_last = 1'b0;
    held_valid = 1'b0;
    held_data = '0;
    held_bytes = '0;
    held_last = 1'b0;
    drop_pointer = 0;
    packet_pulses_due.delete();
    fragment_pulses_due.delete();
    request_pointer = 0;
    request_active = 1'b0;
    request_packet = 0;
    request_dest = '0;
    grant_due = 0;
    last_grant = -10;
    last_grant_driven = -10;
    identifiers_held = 0;
    grant_is_real = 1'b0;
    for (int i = 0; i < 4; i++) begin
      stall_history[i] = 1'b0;
      enable_history[i] = 1'b1;
    end
    reset_previous = 1'b1;
    resets_done = 0;
    reset_low_left = 0;
    reset_delay = 3;
    reset_resume = 0;
    stall_end = 0;
    enable_low_until = 0;
    enable_check_packet = -1;
    quiet_cycles = 0;
    worst_first_word = 0;
    frames_seen = 0;
    drops_seen = 0;
    grants_given = 0;
    stray_grants = 0;
    stall_cycles = 0;
    enable_windows = 0;
    stall_check_armed = 1'b0;
  endtask

  // --------------------------------------------------------------------
  // Settings by run
  // --------------------------------------------------------------------

  task automatic configure();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E3779B9 ^ (seed * 32'h01000193);
    ready_percent = 100;
    gap_percent = 0;
    grant_min = 1;
    grant_max = 3;
    set_name = "mixed";
    case (test_name)
      "workload":  begin set_name = "workload"; rate_checks = 1'b1; end
      "directed":  begin set_name = "directed"; wait_idle = 1'b1; end
      "jumbo":     set_name = "jumbo";
      "malformed": begin set_name = "malformed"; ready_percent = 90; grant_max = 6; end
      "ipv6":      begin set_name = "ipv6"; ready_percent = 80; gap_percent = 10; end
      "random":    begin
        ready_percent = (seed % 3 == 1) ? 50 : (seed % 3 == 2) ? 85 : 25;
        gap_percent = (seed % 3 == 1) ? 30 : (seed % 3 == 2) ? 5 : 50;
        grant_max = 12;
      end
      "stall":     begin stall_mode = 1'b1; ready_percent = 70; gap_percent = 10; end
      "reset":     begin reset_mode = 1'b1; ready_percent = 80; gap_percent = 5; end
      "grant":     begin set_name = "cut"; grant_min = 1; grant_max = 60; spurious_grants = 1'b1; end
      "enable":    begin enable_mode = 1'b1; end
      default:     begin
        $display("BENCH FAIL unknown test %s", test_name);
        $fatal(1, "unknown test");
      end
    endcase
    $display("test %s seed %0d cases %s", test_name, seed, set_name);
  endtask

  task automatic load_cases();
    string base;
    base = {"tests/cases/slice/", set_name};
    for (int p = 0; p < PACKETS_MAX; p++) begin
      packet_mem[p] = '0;
    end
    $readmemh({base, ".pkt.hex"}, packet_mem);
    $readmemh({base, ".in.hex"}, in_mem);
    $readmemh({base, ".out.hex"}, out_mem);
    packet_count = 0;
    while (packet_count < PACKETS_MAX && packet_mem[packet_count][255] === 1'b1) begin
      packet_count++;
    end
    if (packet_count == 0) begin
      $display("BENCH FAIL no cases read from %s", base);
      $fatal(1, "no cases");
    end
  endtask

  // --------------------------------------------------------------------
  // Main loop
  // --------------------------------------------------------------------

  function automatic bit all_done();
    if (send_packet < packet_count) return 1'b0;
    for (int p = 0; p < packet_count; p++) begin
      if (!complete(p)) return 1'b0;
    end
    return packet_pulses_due.size() == 0 && fragment_pulses_due.size() == 0 && !request_active;
  endfunction

  initial begin
    bit reset_next;
    bit in_transfer;
    bit out_transfer;
    bit holding;
    bit force_offer;
    bit force_ready;
    int finish_cycle;

    clear_state();
    configure();
    load_cases();

    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_desc = '0;
    in_bytes = '0;
    in_last = 1'b0;
    out_ready = 1'b0;
    id_grant = 1'b0;
    id_value = '0;
    cfg_enable = 1'b1;
    stall = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    next_reset = between(60, 200);
    finish_cycle = -1;

    // Outputs are sampled at the falling edge and inputs change a quarter
    // period after the rising edge, so no input moves at the slice's own
    // edge in any simulator.
    forever begin
      @(negedge clk);

      // History of the bench's own inputs, index 0 the cycle just ended
      for (int i = 3; i > 0; i--) begin
        stall_history[i] = stall_history[i-1];
        enable_history[i] = enable_history[i-1];
      end
      stall_history[0] = stall;
      stall_cycles += (stall === 1'b1);
      enable_history[0] = cfg_enable;

      // Checks of the cycle just ended
      in_transfer = 1'b0;
      out_transfer = 1'b0;
      if (cycle == 0) begin
        // outputs are not yet defined
      end else if (!reset_previous) begin
        check_reset_outputs();
      end else begin
        check_known();
        check_offer();
        in_transfer = (in_valid === 1'b1 && in_ready === 1'b1);
        out_transfer = (out_valid === 1'b1 && out_ready === 1'b1);
        if (in_ready === 1'b1 && between_packets && enable_history[2] === 1'b0 &&
            cycle - last_in_transfer >= 2) begin
          fail("in_ready high between packets with cfg_enable low");
        end
        check_rates(in_transfer, out_transfer);
        if (in_transfer) begin
          accept_input();
        end
        if (out_transfer) begin
          accept_output();
        end
        check_status();
        check_identifier();
        check_stall_input();
        offer_pending = (out_valid === 1'b1 && !out_transfer);
        offer_data = out_data;
        offer_bytes = out_bytes;
        offer_last = out_last;
      end
      if (id_grant === 1'b1) begin
        last_grant_driven = cycle;
      end
      quiet_cycles = (in_transfer || out_transfer || sts_packet === 1'b1) ? 0 : quiet_cycles + 1;

      holding = (in_valid === 1'b1 && !in_transfer && rst_n === 1'b1);
      if (rst_n === 1'b0) begin
        forget_traffic();
      end
      reset_previous = (rst_n === 1'b1);

      // End of run and watchdogs
      if (finish_cycle < 0 && all_done()) begin
        finish_cycle = cycle + 60;
      end
      if (finish_cycle >= 0 && cycle >= finish_cycle) begin
        if (id_req !== 1'b0) begin
          fail("id_req high with no packet that needs an identifier");
        end
        $display("summary: %0d packets, %0d frames, %0d drops, %0d grants, %0d stray grants, %0d resets, %0d stall cycles, %0d enable windows, %0d cycles",
                 packet_count, frames_seen, drops_seen, grants_given, stray_grants, resets_done, stall_cycles,
                 enable_windows, cycle);
        print_figures();
        if (error_count == 0) begin
          $display("BENCH PASS");
        end
        $finish;
      end
      if (cycle > CYCLES_MAX || quiet_cycles > QUIET_MAX) begin
        fail($sformatf("watchdog: run stopped making progress (packet %0d sent, %0d expected next)",
                       send_packet, expect_packet));
        $finish;
      end

      // Inputs of the next cycle
      @(posedge clk);
      #(period_ns / 4.0);
      drive_reset(reset_next, force_offer, force_ready);
      drive_input(reset_next, holding, force_offer);
      drive_identifier(reset_next);
      drive_stall();
      drive_enable();
      out_ready <= force_ready || chance(ready_percent);
      cycle++;
    end
  end

endmodule
