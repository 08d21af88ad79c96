// ----------------------------------------------------------------------
// frag_framebuf.sv
// Frame buffer of one slice in two SRAMs
// ----------------------------------------------------------------------

module frag_framebuf (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         slice_valid,
  output logic         slice_ready,
  input  logic [127:0] slice_data,
  input  logic [3:0]   slice_bytes,
  input  logic         slice_last,

  output logic         frame_ready,
  input  logic         read_allowed_next,
  input  logic         others_holding,
  output logic         holding,
  output logic         last_readable,
  output logic         row_valid,
  output logic [511:0] row_data,
  output logic         row_last,
  output logic [5:0]   row_bytes
);

  localparam int ROWS    = 64;
  localparam int RECORDS = 16;

  // ----------------------------------------------------------------------
  // Row assembly
  // ----------------------------------------------------------------------

  logic [511:0] assembly_data;
  logic [1:0]   assembly_lane;
  logic         assembly_complete;
  logic         assembly_last;
  logic [5:0]   assembly_bytes;
  logic         take;
  logic         ends_row;
  logic         move;
  logic         complete_next;

  assign take          = slice_valid & slice_ready;
  assign ends_row      = slice_last | (assembly_lane == 2'd3);
  assign complete_next = (take & ends_row) | (assembly_complete & ~move);

  // A lane loads whenever ready is high, offered or not. Ready is high
  // only while the lane is free, so the load enable comes from registers
  // alone. Lanes past a frame's last word keep stale words, which the
  // read row register clears.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (slice_ready && assembly_lane == 2'(k)) begin
        assembly_data[128*k +: 128] <= slice_data;
      end
    end
  end

  // Bytes of the last row, 1 to 64 with 0 for 64
  always_ff @(posedge clk) begin
    if (take && ends_row) begin
      assembly_last  <= slice_last;
      assembly_bytes <= {assembly_lane + 2'(slice_bytes == 4'd0), slice_bytes};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly_lane     <= '0;
      assembly_complete <= 1'b0;
    end else begin
      if (take) begin
        assembly_lane <= ends_row ? 2'd0 : assembly_lane + 2'd1;
      end
      assembly_complete <= complete_next;
    end
  end

  // ----------------------------------------------------------------------
  // Staging row
  // ----------------------------------------------------------------------

  logic [511:0] staging_data;
  logic         staging_valid;
  logic         staging_last;
  logic [5:0]   staging_bytes;
  logic         write;
  logic         staging_valid_next;

  assign move               = assembly_complete & (~staging_valid | write);
  assign staging_valid_next = move | (staging_valid & ~write);

  always_ff @(posedge clk) begin
    if (move) begin
      staging_data  <= assembly_data;
      staging_last  <= assembly_last;
      staging_bytes <= assembly_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_valid <= 1'b0;
    end else begin
      staging_valid <= staging_valid_next;
    end
  end

  // ----------------------------------------------------------------------
  // Write and read choice
  // ----------------------------------------------------------------------

  logic [5:0] write_address;
  logic [5:0] read_address;
  logic [6:0] rows_held;
  logic [4:0] records;
  logic [3:0] record_write;
  logic [3:0] record_read;
  logic [5:0] record_end   [RECORDS];
  logic [5:0] record_bytes [RECORDS];
  logic [5:0] head_end;
  logic       rows_any;
  logic       rows_nearly_full;
  logic       rows_full;
  logic       records_any;
  logic       records_one;
  logic       records_nearly_full;
  logic       records_full;
  logic       at_last;
  logic       record_push;
  logic       read_allowed;
  logic       others_seen;
  logic       write_room;
  logic       keep_read;
  logic       write_first;
  logic       read_due;
  logic       readable;
  logic       read;
  logic       read_last;

  // The counts never pass ROWS and RECORDS, so their top bits mark full
  assign rows_full    = rows_held[6];
  assign records_full = records[4];

  // Next grant and credit of the merge, registered here. The merge's flag
  // that another buffer of the port holds its slice is registered once
  // more, so that the ready, set a cycle ahead, takes the merge's register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_allowed <= 1'b0;
      others_seen  <= 1'b0;
    end else begin
      read_allowed <= read_allowed_next;
      others_seen  <= others_holding;
    end
  end

  // A waiting row is written whenever the buffer is not read, and before
  // a due read when the assembly holds the next row, so that the slice
  // goes on. The read keeps its cycle instead when its frame is complete
  // and the port is saturated, which holds the slice for that cycle.
  assign write_room  = staging_valid & ~rows_full & (~staging_last | ~records_full);
  assign keep_read   = others_seen & records_any;
  assign write_first = write_room & assembly_complete & ~keep_read;
  assign readable    = rows_any & ~write_first;
  assign read_due    = read_allowed & rows_any;
  assign write       = write_first | (write_room & ~read_due);
  assign read        = read_allowed & readable;
  assign record_push = write & staging_last;
  assign read_last   = read & at_last;

  // The merge hands its grant on when a granted buffer with a credit has
  // its last row readable, so the flag depends on this buffer's registers
  // alone and crosses to the merge once.
  assign last_readable = readable & at_last;

  // ----------------------------------------------------------------------
  // Pointers and frame records
  // ----------------------------------------------------------------------

  logic [5:0] write_address_next;
  logic [5:0] read_address_next;
  logic [6:0] rows_held_next;
  logic [4:0] records_next;
  logic [5:0] head_end_next;
  logic       head_load;

  always_ff @(posedge clk) begin
    if (record_push) begin
      record_end[record_write]   <= write_address;
      record_bytes[record_write] <= staging_bytes;
    end
  end

  assign write_address_next = write_address + 6'(write);
  assign read_address_next  = read_address + 6'(read);
  assign rows_held_next     = rows_held + 7'(write) - 7'(read);
  assign records_next       = records + 5'(record_push) - 5'(read_last);

  // End address of the oldest record, kept apart so that the last-row
  // test needs no record select
  assign head_load     = (record_push & ~records_any) | read_last;
  assign head_end_next = read_last ? record_end[record_read + 4'd1] : write_address;

  // Flags of the counts are registered, which keeps the compares off the
  // paths of the write choice and of the ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address       <= '0;
      read_address        <= '0;
      rows_held           <= '0;
      records             <= '0;
      record_write        <= '0;
      record_read         <= '0;
      rows_any            <= 1'b0;
      rows_nearly_full    <= 1'b0;
      records_any         <= 1'b0;
      records_one         <= 1'b0;
      records_nearly_full <= 1'b0;
      at_last             <= 1'b0;
    end else begin
      if (write) begin
        write_address <= write_address_next;
      end
      if (read) begin
        read_address <= read_address_next;
      end
      if (write || read) begin
        rows_held <= rows_held_next;
      end
      if (record_push) begin
        record_write <= record_write + 4'd1;
      end
      if (read_last) begin
        record_read <= record_read + 4'd1;
      end
      if (record_push || read_last) begin
        records <= records_next;
      end
      rows_any            <= rows_held_next != '0;
      rows_nearly_full    <= rows_held_next == 7'(ROWS - 1);
      records_any         <= records_next != '0;
      records_one         <= records_next == 5'd1;
      records_nearly_full <= records_next == 5'(RECORDS - 1);
      at_last             <= records_next != '0 && read_address_next == (head_load ? head_end_next : head_end);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_end <= head_end_next;
    end
  end

  // ----------------------------------------------------------------------
  // SRAMs
  // ----------------------------------------------------------------------

  logic [5:0]   address;
  logic [511:0] read_data;

  assign address = write ? write_address : read_address;

  frag_sram_wide u_sram_low (
    .clk          (clk),
    .chip_enable  (write | read),
    .write_enable (write),
    .address      (address),
    .write_data   (staging_data[255:0]),
    .read_data    (read_data[255:0])
  );

  frag_sram_wide u_sram_high (
    .clk          (clk),
    .chip_enable  (write | read),
    .write_enable (write),
    .address      (address),
    .write_data   (staging_data[511:256]),
    .read_data    (read_data[511:256])
  );

  // ----------------------------------------------------------------------
  // Read row register
  // ----------------------------------------------------------------------

  logic       read_pending;
  logic       pending_last;
  logic [5:0] pending_bytes;
  logic [3:1] pending_lanes;
  logic [5:0] head_bytes;
  logic       row_load;

  assign head_bytes = record_bytes[record_read];

  always_ff @(posedge clk) begin
    if (read_last) begin
      pending_bytes <= head_bytes;
    end
  end

  // Lanes of the row that hold words of its frame
  always_ff @(posedge clk) begin
    if (read) begin
      for (int k = 1; k < 4; k++) begin
        pending_lanes[k] <= !at_last || head_bytes == '0 || head_bytes > 6'(16 * k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      pending_last <= 1'b0;
    end else begin
      read_pending <= read;
      pending_last <= read_last;
    end
  end

  // The row is zero unless valid, so the merge ORs the rows of its
  // buffers. It loads with a read, once more to clear, and in reset.
  always_ff @(posedge clk) begin
    row_load <= !rst_n || read || read_pending;
  end

  always_ff @(posedge clk) begin
    if (row_load) begin
      row_data[127:0] <= {128{read_pending}} & read_data[127:0];
      for (int k = 1; k < 4; k++) begin
        row_data[128*k +: 128] <= {128{read_pending & pending_lanes[k]}} & read_data[128*k +: 128];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_last  <= 1'b0;
      row_bytes <= '0;
    end else begin
      row_valid <= read_pending;
      row_last  <= pending_last;
      row_bytes <= {6{pending_last}} & pending_bytes;
    end
  end

  // ----------------------------------------------------------------------
  // Slice ready and frame ready
  // ----------------------------------------------------------------------

  logic moved_full;
  logic kept_full;
  logic rows_full_next;
  logic records_full_next;
  logic records_any_next;
  logic hold_room;
  logic hold_keep;
  logic hold_next;

  // Ready is set one edge ahead and is exact. The next cycle holds the
  // slice when both registers hold rows and the staging row is not
  // written: no room in the SRAMs or the records, or a due read that
  // keeps its cycle. Both registers are full next either when a row
  // moves on as the slice ends another, or when the staging row stays.
  // The two cases are taken apart so that the staging load enable, whose
  // net reaches every clock gate of the staging row, stays off this path.
  // The merge's next grant and credit come late and meet the rest in the
  // last gate.
  assign moved_full        = assembly_complete & take & ends_row;
  assign kept_full         = staging_valid & ~write & (assembly_complete | (take & ends_row));
  assign rows_full_next    = (rows_full & ~read) | (rows_nearly_full & write);
  assign records_full_next = (records_full & ~read_last) | (records_nearly_full & record_push);
  assign records_any_next  = record_push | (records_any & ~(records_one & read_last));
  assign hold_room         = (moved_full & (rows_full_next | (assembly_last & records_full_next)))
                           | (kept_full & (rows_full_next | (staging_last & records_full_next)));
  assign hold_keep         = (moved_full | kept_full) & others_holding & records_any_next;
  assign hold_next         = hold_room | (read_allowed_next & hold_keep);

  // A separate flag tells the merge, so the ready register drives only
  // the slice and the lane loads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ready <= 1'b0;
      holding     <= 1'b0;
    end else begin
      slice_ready <= ~hold_next;
      holding     <= hold_next;
    end
  end

  // A frame longer than the buffer is offered once the SRAMs are full
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_ready <= 1'b0;
    end else begin
      frame_ready <= records_any_next | rows_full_next;
    end
  end

endmodule
