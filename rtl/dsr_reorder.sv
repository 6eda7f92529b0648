// Reorder buffer. Soft symbols arrive in row order and are written one byte at a time at their
// column-order position into one of two 8192-byte halves, and a full half is read out in
// address order on the symbol port. The write counters run on the gated clock. The write
// requests, the macros and the state of the halves run on the ungated clock and take the write
// side's outputs only while rx_run is high, which is when the gated clock has an edge, so closing
// the gate can neither lose nor repeat a write or a hand-over.
module dsr_reorder (
  input  logic        clk_w,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        rx_run,
  input  logic        sym_valid_in,
  input  logic [7:0]  sym_byte_in,
  input  logic [13:0] deint_rows,
  input  logic [13:0] deint_cols,
  input  logic        sync,
  input  logic [13:0] sym_skip,
  input  logic        test_mode,
  input  logic        sym_ready,
  output logic [31:0] sym_data,
  output logic        sym_valid,
  output logic        sym_last,
  output logic        overflow_event,
  output logic        synced
);

  // Reset copy
  logic unit_reset_n;

  dsr_reset_copy u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .unit_reset_n (unit_reset_n)
  );

  // Write side
  logic        write_now;
  logic        write_half;
  logic [12:0] write_position;
  logic        frame_done;
  logic        frame_dropped;
  logic [1:0]  half_full;
  logic [1:0]  half_busy;

  dsr_reorder_write u_write (
    .clk            (clk_w),
    .rst_n          (unit_reset_n),
    .start          (start),
    .sync           (sync),
    .sym_skip       (sym_skip),
    .deint_rows     (deint_rows),
    .deint_cols     (deint_cols),
    .sym_valid_in   (sym_valid_in),
    .half_full      (half_busy),
    .write_now      (write_now),
    .write_half     (write_half),
    .write_position (write_position),
    .frame_done     (frame_done),
    .frame_dropped  (frame_dropped),
    .synced         (synced)
  );

  // Frames held for the port
  // A half is marked free once its last word is fetched into the output
  // buffer, but a short frame can be fetched whole while the port still
  // waits. We count frames that are complete but not yet delivered, and with
  // two of them neither half can take a new frame.
  logic [1:0] frames_held;
  logic       frame_in;
  logic       frame_out;

  assign frame_in = rx_run & frame_done;
  assign frame_out = sym_valid & sym_ready & sym_last;

  always_ff @(posedge clk or negedge unit_reset_n) begin
    if (!unit_reset_n) begin
      frames_held <= '0;
    end else if (frame_in && !frame_out) begin
      frames_held <= frames_held + 2'd1;
    end else if (frame_out && !frame_in) begin
      frames_held <= frames_held - 2'd1;
    end
  end

  assign half_busy = half_full | {2{frames_held == 2'd2}};


  // Write requests
  logic       write_enable;
  logic [7:0] write_csb;

  assign write_enable = rx_run & write_now;

  always_ff @(posedge clk or negedge unit_reset_n) begin
    if (!unit_reset_n) begin
      write_csb <= 8'hFF;
      overflow_event <= 1'b0;
    end else begin
      write_csb <= write_enable ? ~(8'd1 << {write_half, write_position[12:11]}) : 8'hFF;
      overflow_event <= rx_run & frame_dropped;
    end
  end

  // Each macro gets its own copy of the address, mask and byte registers, so
  // that every copy is placed at its macro. One shared set drove eight macros
  // across 1.5 mm and missed the clock by 4.7 ns at placement.
  // The copies load in every cycle, which keeps the deep write_enable decode
  // off their 168 enables. A macro only takes them in the cycle after a
  // write_enable, when they hold what an enable would have loaded. Position
  // and byte change at most once a symbol, so the copies seldom toggle.
  logic [7:0][8:0] write_addr_copy;
  logic [7:0][3:0] write_mask_copy;
  logic [7:0][7:0] write_byte_copy;

  for (genvar m = 0; m < 8; m++) begin : g_write_copy
    always_ff @(posedge clk) begin
      write_addr_copy[m] <= write_position[10:2];
      write_mask_copy[m] <= 4'd1 << write_position[1:0];
      write_byte_copy[m] <= sym_byte_in;
    end
  end

  // Read side
  logic [7:0]      read_csb;
  logic [71:0]     read_addr_copy;
  logic [255:0]    read_dout;

  dsr_reorder_read u_read (
    .clk             (clk),
    .rst_n           (unit_reset_n),
    .frame_done      (rx_run & frame_done),
    .frame_half      (write_half),
    .frame_last_word (write_position[12:2]),
    .half_full       (half_full),
    .read_csb        (read_csb),
    .read_addr_copy  (read_addr_copy),
    .read_dout       (read_dout),
    .sym_ready       (sym_ready),
    .sym_data        (sym_data),
    .sym_valid       (sym_valid),
    .sym_last        (sym_last)
  );

  // Memories
  for (genvar m = 0; m < 8; m++) begin : g_ram
    /* verilator lint_off PINCONNECTEMPTY */
    dsr_sram_reorder u_ram (
      .test_mode (test_mode),
      .clk0      (clk),
      .csb0      (write_csb[m]),
      .web0      (1'b0),
      .wmask0    (write_mask_copy[m]),
      .addr0     (write_addr_copy[m]),
      .din0      ({4{write_byte_copy[m]}}),
      .dout0     (),
      .clk1      (clk),
      .csb1      (read_csb[m]),
      .addr1     (read_addr_copy[9*m +: 9]),
      .dout1     (read_dout[32*m +: 32])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // Halves never shared
  // An unknown result passes, because the selects are unknown before the first reset in a
  // four-state simulator.
  /* verilator lint_off SYNCASYNCNET */
  write_to_free_half : assert property (@(posedge clk) disable iff (unit_reset_n !== 1'b1)
    (!write_enable || !half_full[write_half]) !== 1'b0);
  for (genvar m = 0; m < 8; m++) begin : g_collision
    no_read_of_written_word : assert property (@(posedge clk) disable iff (unit_reset_n !== 1'b1)
      (write_csb[m] || read_csb[m] || write_addr_copy[m] != read_addr_copy[9*m +: 9]) !== 1'b0);
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
