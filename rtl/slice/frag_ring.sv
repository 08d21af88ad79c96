// ----------------------------------------------------------------------
// frag_ring.sv
// Four-bank packet ring with write holding registers
// ----------------------------------------------------------------------

module frag_ring (
  input  logic         clk,
  input  logic         rst_n,

  // writer
  input  logic         write_valid,
  input  logic [127:0] write_data,
  output logic         write_ready,

  // packet records, read in order
  input  logic [5:0]   record_write_pointer,
  output logic [5:0]   record_pointer,
  input  logic [9:0]   record_last_index,
  input  logic         record_drop,

  // read words, in ring order
  output logic         fifo_valid,
  output logic [127:0] fifo_data,
  input  logic         fifo_pop
);

  localparam int FIFO_DEPTH = 4;

  // ----------------------------------------------------------------------
  // Pointers
  // ----------------------------------------------------------------------

  // Both pointers carry a wrap bit above the 10-bit word address. Words
  // from read_pointer up to write_pointer are still needed.
  logic [10:0] write_pointer;
  logic [10:0] read_pointer;
  logic        ring_full;
  logic [1:0]  write_bank;
  logic [7:0]  write_row;
  logic        write_accept;
  logic [3:0]  hold_valid;
  logic [7:0]  hold_row  [4];
  logic [127:0] hold_data [4];

  assign ring_full    = (write_pointer[10] != read_pointer[10]) && (write_pointer[9:0] == read_pointer[9:0]);
  assign write_bank   = write_pointer[1:0];
  assign write_row    = write_pointer[9:2];
  assign write_ready  = !ring_full && !hold_valid[write_bank];
  assign write_accept = write_valid && write_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Reader
  // ----------------------------------------------------------------------

  logic        reader_active;
  logic [10:0] words_left;
  logic        record_available;
  logic        word_available;
  logic        credit;
  logic        issue;
  logic        issue_active;
  logic        issue_first;
  logic        last_issue;
  logic        start;
  logic        skip;
  logic        read_issue;
  logic [9:0]  read_address;
  logic        read_valid_1;
  logic [1:0]  read_bank_1;
  logic        read_bypass_1;
  logic [2:0]  fifo_count;

  assign record_available = (record_pointer != record_write_pointer);
  assign word_available   = (read_pointer != write_pointer);

  // Count reads in flight so that every word issued finds room
  assign credit = (3'(fifo_count) + 3'(read_issue) + 3'(read_valid_1)) < 3'(FIFO_DEPTH);

  // An idle reader issues the first word of a packet in the cycle it takes
  // the record. A busy one takes the next record with its last issue.
  assign issue_active = reader_active && word_available && credit;
  assign last_issue   = issue_active && (words_left == 11'd1);
  assign start        = record_available && !record_drop && (!reader_active || last_issue);
  assign skip         = record_available && record_drop && !reader_active;
  assign issue_first  = start && !reader_active && word_available && credit;
  assign issue        = issue_active || issue_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_active  <= 1'b0;
      words_left     <= '0;
      record_pointer <= '0;
      read_pointer   <= '0;
      read_issue     <= 1'b0;
    end else begin
      if (start && issue_first) begin
        reader_active <= (record_last_index != '0);
        words_left    <= 11'(record_last_index);
      end else if (start) begin
        reader_active <= 1'b1;
        words_left    <= 11'(record_last_index) + 11'd1;
      end else if (last_issue) begin
        reader_active <= 1'b0;
      end else if (issue) begin
        words_left <= words_left - 1'b1;
      end
      if (start || skip) begin
        record_pointer <= record_pointer + 1'b1;
      end
      if (skip) begin
        read_pointer <= read_pointer + 11'(record_last_index) + 11'd1;
      end else if (issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      read_issue <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_address <= read_pointer[9:0];
    end
  end

  // ----------------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------------

  // The reader has priority. A write that meets a read waits in its bank's
  // holding register and is written in the next cycle the bank is free.
  logic [1:0]   read_bank;
  logic [7:0]   read_row;
  logic [127:0] bank_read_data [4];

  assign read_bank = read_address[1:0];
  assign read_row  = read_address[9:2];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic         read_here;
    logic         write_here;
    logic         chip_enable;
    logic         write_enable;
    logic [7:0]   address;
    logic [127:0] data;

    assign read_here    = read_issue && (read_bank == 2'(b));
    assign write_here   = write_accept && (write_bank == 2'(b));
    assign chip_enable  = read_here || hold_valid[b] || write_here;
    assign write_enable = !read_here;
    assign address      = read_here ? read_row : (hold_valid[b] ? hold_row[b] : write_row);
    assign data         = hold_valid[b] ? hold_data[b] : write_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid[b] <= 1'b0;
      end else if (write_here && read_here) begin
        hold_valid[b] <= 1'b1;
      end else if (!read_here) begin
        hold_valid[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (write_here && read_here) begin
        hold_row[b]  <= write_row;
        hold_data[b] <= write_data;
      end
    end

    frag_sram u_bank (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (data),
      .read_data    (bank_read_data[b])
    );
  end

  // ----------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------

  // A read of a word still held returns the holding register, which
  // cannot change before the data is taken in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
    end else begin
      read_valid_1 <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_1   <= read_bank;
    read_bypass_1 <= hold_valid[read_bank] && (hold_row[read_bank] == read_row);
  end

  logic [127:0] selected_data;

  assign selected_data = read_bypass_1 ? hold_data[read_bank_1] : bank_read_data[read_bank_1];

  frag_fifo #(
    .WIDTH (128),
    .DEPTH (FIFO_DEPTH)
  ) u_read_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (read_valid_1),
    .push_data (selected_data),
    .pop       (fifo_pop),
    .head      (fifo_data),
    .not_empty (fifo_valid),
    .count     (fifo_count)
  );

endmodule
