// ----------------------------------------------------------------------
// frag_slice_pkg.sv
// Record and command types shared by the slice units
// ----------------------------------------------------------------------

package frag_slice_pkg;

  // ----------------------------------------------------------------------
  // Record of a packet that is cut, made by the ingress
  // ----------------------------------------------------------------------

  typedef struct packed {
    logic        ipv6;
    logic [4:0]  half_offset;      // outer_l3_off / 2
    logic [6:0]  header_bytes;     // hlen
    logic [13:0] payload;          // bytes of payload per fragment (P)
    logic [14:0] data_bytes;       // fragmentable payload (D)
    logic [10:0] first_words;      // words of fragment 0
    logic [10:0] first_pops;       // ring words read by fragment 0
    logic [3:0]  first_end;        // valid bytes of the last word of fragment 0
    logic [15:0] first_length;     // length field of fragment 0
    logic [15:0] base;             // static IPv4 header words, folded
    logic [15:0] first_base;       // base plus fragment 0 length and flags, folded
    logic [1:0]  flags;            // reserved and don't-fragment flags
    logic [7:0]  next_header;      // IPv6 next header
  } cut_record_t;

  localparam int CUT_RECORD_BITS = $bits(cut_record_t);

  // ----------------------------------------------------------------------
  // Aligner word sources
  // ----------------------------------------------------------------------

  // POP takes the next ring word. HOLD and TAIL read nothing and use the
  // current word again.
  localparam logic [1:0] MODE_POP  = 2'd0;
  localparam logic [1:0] MODE_HOLD = 2'd1;
  localparam logic [1:0] MODE_TAIL = 2'd2;

endpackage
