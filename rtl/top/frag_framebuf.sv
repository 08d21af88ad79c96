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
  input  logic         grant,
  input  logic         credit,
  output logic         read_last,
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

  // Lane 0 of a new row clears the other lanes, so a frame's last row
  // carries zero beyond its last word.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (take && (assembly_lane == 2'(k) || assembly_lane == 2'd0)) begin
        assembly_data[128*k +: 128] <= (assembly_lane == 2'(k)) ? slice_data : '0;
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

  logic [5:0]             write_address;
  logic [5:0]             read_address;
  logic [6:0]             rows_held;
  logic [4:0]             records;
  logic [3:0]             record_write;
  logic [3:0]             record_read;
  logic [5:0]             record_end   [RECORDS];
  logic [5:0]             record_bytes [RECORDS];
  logic                   rows_free;
  logic                   records_free;
  logic                   write_room;
  logic                   read_due;
  logic                   read;
  logic                   at_last;
  logic [6:0]             rows_held_next;
  logic [4:0]             records_next;

  // A waiting row is written whenever the buffer is not read, and before
  // the read when the assembly holds the next row, so the read of a frame
  // never holds its own slice. Both depend on registers only.
  assign rows_free    = rows_held != 7'(ROWS);
  assign records_free = records != 5'(RECORDS);
  assign write_room   = staging_valid & rows_free & (~staging_last | records_free);
  assign read_due     = grant & credit & (rows_held != '0);
  assign write        = write_room & (assembly_complete | ~read_due);
  assign read         = read_due & ~write;
  assign at_last      = (records != '0) && (read_address == record_end[record_read]);
  assign read_last    = read & at_last;

  assign rows_held_next = rows_held + 7'(write) - 7'(read);
  assign records_next   = records + 5'(write & staging_last) - 5'(read_last);

  // A frame longer than the buffer is offered once the buffer is full
  assign frame_ready = (records != '0) | ~rows_free;

  // ----------------------------------------------------------------------
  // Pointers and frame records
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (write && staging_last) begin
      record_end[record_write]   <= write_address;
      record_bytes[record_write] <= staging_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address  <= '0;
      rows_held     <= '0;
      records       <= '0;
      record_write  <= '0;
      record_read   <= '0;
    end else begin
      if (write) begin
        write_address <= write_address + 6'd1;
      end
      if (read) begin
        read_address <= read_address + 6'd1;
      end
      rows_held <= rows_held_next;
      if (write && staging_last) begin
        record_write <= record_write + 4'd1;
      end
      if (read_last) begin
        record_read <= record_read + 4'd1;
      end
      records <= records_next;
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
  logic       fill;

  always_ff @(posedge clk) begin
    if (read_last) begin
      pending_bytes <= record_bytes[record_read];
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
  // buffers. Reset takes the same zero load.
  assign fill = rst_n & read_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || read_pending || row_valid) begin
      row_data <= {512{fill}} & read_data;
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
  // Slice ready
  // ----------------------------------------------------------------------

  logic       staging_last_next;
  logic       room_next;

  // Ready is set one edge ahead. The slice is held only when the next
  // cycle finds a complete row, an occupied staging row, and no room in
  // the SRAMs or the records to write it.
  assign staging_last_next = move ? assembly_last : staging_last;
  assign room_next         = (rows_held_next != 7'(ROWS))
                           & (~staging_last_next | (records_next != 5'(RECORDS)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ready <= 1'b0;
    end else begin
      slice_ready <= ~(complete_next & staging_valid_next & ~room_next);
    end
  end

endmodule
