// Reorder write side: frame sync, symbol skip and the column-order position of each symbol.
// Row, column and position counters step together, so that p = c*R + r needs no multiplier.
// A frame takes the next half at its first symbol, or is dropped whole if that half is full.
module dsr_reorder_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        sync,
  input  logic [13:0] sym_skip,
  input  logic [13:0] deint_rows,
  input  logic [13:0] deint_cols,
  input  logic        sym_valid_in,
  input  logic [1:0]  half_full,
  output logic        write_now,
  output logic        write_half,
  output logic [12:0] write_position,
  output logic        frame_done,
  output logic        frame_dropped,
  output logic        synced
);

  logic [13:0] skip_left;
  logic [13:0] row;
  logic [13:0] column;
  logic        dropping;

  // Geometry
  // R and C change only while stopped, and the start cycle takes no symbol, so a copy taken
  // on every edge is current before the first symbol and keeps the configuration's wires out of
  // the counter paths.
  logic [13:0] last_row;
  logic [13:0] last_column;
  logic [12:0] row_step;

  always_ff @(posedge clk) begin
    last_row <= deint_rows - 14'd1;
    last_column <= deint_cols - 14'd1;
    row_step <= deint_rows[12:0];
  end

  // Symbol decode
  // A symbol in the cycle of a start or a sync belongs to no frame.
  logic symbol;
  logic framing;
  logic first;
  logic drop;
  logic row_end;
  logic frame_end;

  assign symbol = sym_valid_in & ~start & ~sync;
  assign framing = synced & (skip_left == 14'd0);
  assign first = (row == 14'd0) & (column == 14'd0);
  assign drop = first ? half_full[write_half] : dropping;
  assign row_end = (column == last_column);
  assign frame_end = row_end & (row == last_row);

  assign write_now = symbol & framing & ~drop;
  assign frame_done = write_now & frame_end;
  assign frame_dropped = symbol & framing & first & half_full[write_half];

  // Frame counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      skip_left <= '0;
      row <= '0;
      column <= '0;
      write_position <= '0;
      dropping <= 1'b0;
      write_half <= 1'b0;
    end else if (start || sync) begin
      synced <= sync;
      skip_left <= sym_skip;
      row <= '0;
      column <= '0;
      write_position <= '0;
      dropping <= 1'b0;
    end else if (symbol && synced) begin
      if (skip_left != 14'd0) begin
        skip_left <= skip_left - 14'd1;
      end else begin
        dropping <= drop;
        if (!row_end) begin
          column <= column + 14'd1;
          write_position <= write_position + row_step;
        end else if (!frame_end) begin
          column <= '0;
          row <= row + 14'd1;
          write_position <= row[12:0] + 13'd1;
        end else begin
          column <= '0;
          row <= '0;
          write_position <= '0;
        end
        if (frame_done) begin
          write_half <= ~write_half;
        end
      end
    end
  end

endmodule
