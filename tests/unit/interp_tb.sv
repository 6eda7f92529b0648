// Unit testbench of dsr_interp against the vectors of tests/unit/interp_ref.py.
`timescale 1ns / 1ps

module interp_tb;

  localparam int MAX_CLOCKS = 65536;
  localparam int STIM_WIDTH = 164;
  localparam int EXPECT_WIDTH = 228;

  logic          clk;
  logic          rst_n = 1'b0;
  logic          start = 1'b0;
  logic          code_ready = 1'b0;
  logic          rot_valid = 1'b0;
  logic [79:0]   rot_data = '0;
  logic [31:0]   chip_step = 32'h3000_0000;
  logic [31:0]   step_corr = '0;
  logic          corr_load = 1'b0;
  logic [15:0]   block_length = 16'd1023;
  logic [1:0]    chip_count_early;
  logic [1:0]    chip_count;
  logic [1:0]    chip_use;
  logic [2:0]    chip_dump;
  logic          chip_clear;
  logic [119:0]  chip_data;
  logic [31:0]   chip_total;
  logic [31:0]   block_total;
  logic [31:0]   step_now;

  dsr_interp dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (start),
    .code_ready       (code_ready),
    .rot_valid        (rot_valid),
    .rot_data         (rot_data),
    .chip_step        (chip_step),
    .step_corr        (step_corr),
    .corr_load        (corr_load),
    .block_length     (block_length),
    .chip_count_early (chip_count_early),
    .chip_count       (chip_count),
    .chip_use         (chip_use),
    .chip_dump        (chip_dump),
    .chip_clear       (chip_clear),
    .chip_data        (chip_data),
    .chip_total       (chip_total),
    .block_total      (block_total),
    .step_now         (step_now)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  logic [STIM_WIDTH-1:0]   stim     [MAX_CLOCKS + 1];
  logic [EXPECT_WIDTH-1:0] expected [MAX_CLOCKS + 1];

  // Expected outputs of one clock
  logic [1:0]   want_early;
  logic [1:0]   want_count;
  logic [1:0]   want_use;
  logic [2:0]   want_dump;
  logic         want_clear;
  logic [119:0] want_data;
  logic [31:0]  want_chip_total;
  logic [31:0]  want_block_total;
  logic [31:0]  want_step;
  logic [119:0] data_mask;

  int clocks;
  int errors = 0;
  int chips = 0;
  int used = 0;
  int dumps = 0;
  string stim_file;
  string expect_file;

  task automatic check(input string name, input logic [127:0] got, input logic [127:0] want, input int clock);
    if (got !== want) begin
      errors++;
      if (errors <= 20) begin
        $display("clock %0d: %s is %h, expected %h", clock, name, got, want);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("stim=%s", stim_file)) begin
      stim_file = "build/interp/interp_stim.hex";
    end
    if (!$value$plusargs("expect=%s", expect_file)) begin
      expect_file = "build/interp/interp_expect.hex";
    end
    $readmemh(stim_file, stim);
    $readmemh(expect_file, expected);
    clocks = int'(stim[0][31:0]);
    if (clocks < 1 || clocks > MAX_CLOCKS || int'(expected[0][31:0]) != clocks) begin
      $fatal(1, "vector files %s and %s do not agree", stim_file, expect_file);
    end

    // Reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int clock = 0; clock < clocks; clock++) begin
      {start, code_ready, rot_valid, corr_load, chip_step, step_corr, block_length, rot_data} = stim[clock + 1];
      {want_early, want_count, want_use, want_dump, want_clear, want_data, want_chip_total, want_block_total,
       want_step} = expected[clock + 1][EXPECT_WIDTH-3:0];
      #1;
      data_mask = {{60{want_use[1]}}, {60{want_use[0]}}};
      check("chip_count_early", 128'(chip_count_early), 128'(want_early), clock);
      check("chip_count", 128'(chip_count), 128'(want_count), clock);
      check("chip_use", 128'(chip_use), 128'(want_use), clock);
      check("chip_dump", 128'(chip_dump), 128'(want_dump), clock);
      check("chip_clear", 128'(chip_clear), 128'(want_clear), clock);
      check("chip_data", 128'(chip_data & data_mask), 128'(want_data), clock);
      check("chip_total", 128'(chip_total), 128'(want_chip_total), clock);
      check("block_total", 128'(block_total), 128'(want_block_total), clock);
      check("step_now", 128'(step_now), 128'(want_step), clock);
      chips += int'(chip_count);
      used += int'(chip_use[0]) + int'(chip_use[1]);
      dumps += int'(chip_dump != 3'd0);
      @(negedge clk);
    end

    $display("interp_tb: %0d clocks, %0d chips, %0d summed, %0d skipped, %0d dumps, %0d mismatches",
             clocks, chips, used, chips - used, dumps, errors);
    if (errors != 0) begin
      $fatal(1, "interp_tb failed");
    end
    $display("interp_tb passed");
    $finish;
  end

endmodule
