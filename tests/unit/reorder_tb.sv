// Unit testbench of dsr_reorder, whose log tests/unit/reorder_ref.py checks.
`timescale 1ns / 1ps

module reorder_tb;

  logic clk;
  logic rst_n = 1'b1;
  logic rx_run = 1'b0;
  logic run_latched;
  logic clk_w;

  initial begin
    clk = 1'b0;
    forever #4.4445 clk = ~clk;
  end

  always_latch begin
    if (!clk) run_latched = rx_run;
  end

  assign clk_w = clk & run_latched;

  logic        start = 1'b0;
  logic        sync = 1'b0;
  logic        sym_valid_in = 1'b0;
  logic [7:0]  sym_byte_in = '0;
  logic [13:0] deint_rows = 14'd4;
  logic [13:0] deint_cols = 14'd1;
  logic [13:0] sym_skip = '0;
  logic        sym_ready = 1'b0;
  logic [31:0] sym_data;
  logic        sym_valid;
  logic        sym_last;
  logic        overflow_event;
  logic        synced;

  dsr_reorder dut (
    .clk_w          (clk_w),
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .rx_run         (rx_run),
    .sym_valid_in   (sym_valid_in),
    .sym_byte_in    (sym_byte_in),
    .deint_rows     (deint_rows),
    .deint_cols     (deint_cols),
    .sync           (sync),
    .sym_skip       (sym_skip),
    .test_mode      (1'b0),
    .sym_ready      (sym_ready),
    .sym_data       (sym_data),
    .sym_valid      (sym_valid),
    .sym_last       (sym_last),
    .overflow_event (overflow_event),
    .synced         (synced)
  );

  int log_file;
  int cycle = 0;
  int errors = 0;

  // Everything the design sees or gives, as it stands at each rising edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      $fwrite(log_file, "reset %0d\n", cycle);
      if (sym_valid !== 1'b0) begin
        $display("cycle %0d: sym_valid %b during reset", cycle, sym_valid);
        errors++;
      end
    end else begin
      if (rx_run && (start || sync || sym_valid_in)) begin
        $fwrite(log_file, "in %0d %0d %0d %0d %0d %0d %0d %0d\n", cycle, start, sync, sym_valid_in,
                sym_byte_in, deint_rows, deint_cols, sym_skip);
      end
      if (sym_valid && sym_ready) begin
        $fwrite(log_file, "out %0d %08h %0d\n", cycle, sym_data, sym_last);
      end
      if (overflow_event) begin
        $fwrite(log_file, "overflow %0d\n", cycle);
      end
    end
  end

  task automatic step();
    @(posedge clk);
    #1;
    start = 1'b0;
    sync = 1'b0;
    sym_valid_in = 1'b0;
  endtask

  // ready: 0 always high, 1 random, 2 mostly low
  int ready_mode = 0;

  always @(ready_mode) begin
    $fwrite(log_file, "ready %0d %0d\n", cycle, ready_mode);
  end

  always @(posedge clk) begin
    #2;
    case (ready_mode)
      0: sym_ready = 1'b1;
      1: sym_ready = 1'($urandom_range(1));
      default: sym_ready = ($urandom_range(99) < 3);
    endcase
  end

  task automatic begin_run(input logic with_sync, input int skip);
    rx_run = 1'b1;
    start = 1'b1;
    sym_skip = 14'(skip);
    step();
    if (synced !== 1'b0) begin
      $display("cycle %0d: synced %b after a start", cycle, synced);
      errors++;
    end
    if (with_sync) begin
      sync = 1'b1;
      step();
      if (synced !== 1'b1) begin
        $display("cycle %0d: synced %b after a sync", cycle, synced);
        errors++;
      end
    end
  endtask

  task automatic symbols(input int count, input int gap_low, input int gap_high);
    for (int index = 0; index < count; index++) begin
      sym_valid_in = 1'b1;
      sym_byte_in = 8'($urandom());
      step();
      repeat ($urandom_range(gap_high, gap_low)) step();
    end
  endtask

  task automatic stop(input int cycles);
    rx_run = 1'b0;
    repeat (cycles) step();
  endtask

  // A symbol that arrives just as the gates close stays asserted while they are closed, as the
  // loop engine's frozen register would hold it
  task automatic stop_frozen(input int cycles);
    rx_run = 1'b0;
    sym_valid_in = 1'b1;
    sym_byte_in = 8'($urandom());
    repeat (cycles) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic geometry(input int rows, input int columns);
    stop(4);
    deint_rows = 14'(rows);
    deint_cols = 14'(columns);
  endtask

  initial begin
    string directory;
    if (!$value$plusargs("vectors=%s", directory)) directory = ".";
    log_file = $fopen({directory, "/reorder.log"}, "w");
    void'($urandom(11));

    #1 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    step();

    // Start and sync together, then slow symbols
    geometry(8, 4);
    rx_run = 1'b1;
    start = 1'b1;
    sync = 1'b1;
    sym_skip = 14'd3;
    step();
    symbols(32 * 12 + 3, 1, 4);

    // Back-pressure without loss
    ready_mode = 1;
    symbols(32 * 8, 3, 5);

    // Back-pressure that drops frames
    ready_mode = 2;
    symbols(32 * 20, 0, 0);
    ready_mode = 0;
    symbols(32 * 4 + 17, 0, 2);

    // Sync again with the last symbol of a frame in the same cycle
    for (int guard = 0; guard < 64 && !dut.u_write.frame_end; guard++) symbols(1, 0, 0);
    sym_skip = 14'd5;
    sync = 1'b1;
    sym_valid_in = 1'b1;
    step();
    symbols(32 * 3 + 11, 0, 3);

    // Stop inside a frame, with frames still to deliver
    ready_mode = 2;
    symbols(32 * 2 + 9, 0, 0);
    stop(100);
    ready_mode = 0;
    stop(100);
    begin_run(1'b0, 0);
    symbols(40, 0, 1);
    sym_skip = 14'd0;
    sync = 1'b1;
    step();
    symbols(32 * 3, 0, 1);

    // Stops with the symbol input left high: on the last symbol of a frame, and on the first
    // symbol of a frame that has no free half
    geometry(8, 4);
    begin_run(1'b1, 0);
    symbols(31, 0, 1);
    stop_frozen(50);
    begin_run(1'b1, 0);
    symbols(32 + 31, 0, 1);
    stop_frozen(50);
    ready_mode = 2;
    begin_run(1'b1, 0);
    symbols(64, 0, 0);
    stop_frozen(50);
    ready_mode = 0;
    stop(300);

    // Small frames back to back
    geometry(3, 4);
    begin_run(1'b1, 2);
    symbols(12 * 30, 0, 0);
    geometry(1, 4);
    begin_run(1'b1, 0);
    symbols(4 * 30, 0, 0);
    geometry(4, 1);
    begin_run(1'b1, 1);
    symbols(4 * 30, 0, 1);
    geometry(5, 12);
    begin_run(1'b1, 0);
    ready_mode = 1;
    symbols(60 * 10, 0, 0);
    ready_mode = 0;

    // Largest frames
    geometry(64, 128);
    begin_run(1'b1, 7);
    symbols(8192 * 3 + 7, 0, 0);
    geometry(8192, 1);
    begin_run(1'b1, 0);
    symbols(8192, 0, 0);
    stop(2100);

    // Reset with traffic on both sides
    geometry(8, 4);
    begin_run(1'b1, 0);
    ready_mode = 1;
    symbols(32 * 5 + 13, 0, 0);
    rst_n = 1'b0;
    rx_run = 1'b0;
    repeat (3) step();
    rst_n = 1'b1;
    step();
    ready_mode = 0;
    begin_run(1'b1, 0);
    symbols(32 * 4, 0, 2);
    stop(200);

    $fclose(log_file);
    $display("reorder: %0d cycles, %0d errors in the testbench", cycle, errors);
    if (errors != 0) $error("reorder: testbench checks failed");
    $finish;
  end

endmodule
