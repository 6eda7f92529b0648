// Unit testbench of dsr_code, whose log tests/unit/code_ref.py checks.
`timescale 1ns / 1ps

module code_tb;

  localparam int NUM_SLICES = 16;

  logic clk;
  logic rst_n = 1'b1;
  logic run = 1'b0;
  logic run_latched;
  logic clk_unit;
  logic cfg_phase = 1'b0;
  logic cfg_phase_latched;
  logic clk_cfg;

  initial begin
    clk = 1'b0;
    forever #4.4445 clk = ~clk;
  end

  // Gates as in the design: the unit gate and the clk_cfg gate on alternate cycles
  always_latch begin
    if (!clk) run_latched = run;
  end

  always_latch begin
    if (!clk) cfg_phase_latched = cfg_phase;
  end

  always @(posedge clk) cfg_phase <= ~cfg_phase;

  assign clk_unit = clk & run_latched;
  assign clk_cfg = clk & cfg_phase_latched;

  logic                    start = 1'b0;
  logic                    restart = 1'b0;
  logic [14:0]             code_length = '0;
  logic [14:0]             code_phase = '0;
  logic [1:0]              chip_count_early = '0;
  logic [6*NUM_SLICES-1:0] slice_offset = '0;
  logic                    cm_en = 1'b0;
  logic                    cm_we = 1'b0;
  logic [3:0]              cm_wmask = '0;
  logic [9:0]              cm_addr = '0;
  logic [31:0]             cm_wdata = '0;
  logic [31:0]             cm_rdata;
  logic                    code_ready;
  logic [2*NUM_SLICES-1:0] code_bits;

  dsr_code #(
    .NUM_SLICES (NUM_SLICES)
  ) dut (
    .clk              (clk_unit),
    .rst_n            (rst_n),
    .start            (start),
    .restart          (restart),
    .code_length      (code_length),
    .code_phase       (code_phase),
    .chip_count_early (chip_count_early),
    .slice_offset     (slice_offset),
    .test_mode        (1'b0),
    .clk_cfg          (clk_cfg),
    .cm_en            (cm_en),
    .cm_we            (cm_we),
    .cm_wmask         (cm_wmask),
    .cm_addr          (cm_addr),
    .cm_wdata         (cm_wdata),
    .cm_rdata         (cm_rdata),
    .code_ready       (code_ready),
    .code_bits        (code_bits)
  );

  logic [31:0] memory [1024];
  int          log_file;
  int          errors = 0;

  // Configuration port, timed as the configuration unit drives it
  task automatic port_access(input logic write, input logic [9:0] addr, input logic [31:0] data,
                             input logic [3:0] mask, output logic [31:0] read_data);
    @(posedge clk_cfg);
    #1;
    cm_en = 1'b1;
    cm_we = write;
    cm_addr = addr;
    cm_wdata = data;
    cm_wmask = mask;
    @(posedge clk_cfg);
    #1;
    cm_en = 1'b0;
    cm_we = 1'b0;
    @(posedge clk_cfg);
    read_data = cm_rdata;
  endtask

  task automatic fill_memory(input int words);
    logic [31:0] value;
    logic [31:0] unused;
    logic [3:0]  mask;
    for (int w = 0; w < words; w++) begin
      value = $urandom();
      port_access(1'b1, 10'(w), value, 4'hF, unused);
      memory[w] = value;
    end
    // Partial writes, then a read back of some words
    for (int trial = 0; trial < 8; trial++) begin
      int w;
      w = $urandom_range(words - 1);
      value = $urandom();
      mask = 4'($urandom());
      port_access(1'b1, 10'(w), value, mask, unused);
      for (int b = 0; b < 4; b++) begin
        if (mask[b]) memory[w][8*b +: 8] = value[8*b +: 8];
      end
    end
    for (int trial = 0; trial < 8; trial++) begin
      int w;
      w = (trial == 0) ? words - 1 : $urandom_range(words - 1);
      port_access(1'b0, 10'(w), 32'd0, 4'h0, value);
      if (value !== memory[w]) begin
        $display("port 0 read of word %0d gave %h, expected %h", w, value, memory[w]);
        errors++;
      end
    end
  endtask

  // pattern: 0 three chips every cycle, 1 random 0..3, 2 one or two (high rate),
  // 3 two every cycle, 4 at most one
  function automatic logic [1:0] chips(input int pattern, input int cycle);
    case (pattern)
      0: return 2'd3;
      1: return 2'($urandom_range(3));
      2: return (cycle % 3 == 2) ? 2'd2 : 2'd1;
      3: return 2'd2;
      default: return 2'($urandom_range(1));
    endcase
  endfunction

  task automatic run_case(input int length, input int phase, input int pattern, input int cycles,
                          input int restart_a, input int restart_b);
    int words;
    words = (length + 31) / 32;
    run = 1'b0;
    repeat (3) @(posedge clk);
    fill_memory(words);
    code_length = 15'(length - 1);
    code_phase = 15'(phase);
    for (int s = 0; s < NUM_SLICES; s++) begin
      int offset;
      offset = (s == 0) ? 63 : (s == 1) ? 0 : (s == 2) ? 62 : $urandom_range(63);
      slice_offset[6*s +: 6] = 6'(offset);
    end
    $fwrite(log_file, "case %0d %0d %0d\n", length, phase, pattern);
    for (int s = 0; s < NUM_SLICES; s++) begin
      $fwrite(log_file, "offset %0d %0d\n", s, slice_offset[6*s +: 6]);
    end
    for (int w = 0; w < words; w++) begin
      $fwrite(log_file, "word %0d %08h\n", w, memory[w]);
    end
    @(posedge clk);
    #1;
    run = 1'b1;
    start = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) begin
        @(posedge clk);
        #1;
        start = 1'b0;
        restart = (cycle == restart_a) || (cycle == restart_b);
      end
      #1;
      chip_count_early = code_ready ? chips(pattern, cycle) : 2'd0;
      $fwrite(log_file, "cycle %0d %0d %0d %0d %08h %0d\n", start, restart, chip_count_early,
              code_ready, code_bits, dut.count);
    end
    @(posedge clk);
    #1;
    restart = 1'b0;
    chip_count_early = 2'd0;
    $fwrite(log_file, "cycle 0 0 0 %0d %08h %0d\n", code_ready, code_bits, dut.count);
    $fwrite(log_file, "end\n");
  endtask

  initial begin
    string directory;
    if (!$value$plusargs("vectors=%s", directory)) directory = ".";
    log_file = $fopen({directory, "/code.log"}, "w");
    void'($urandom(7));

    #1 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;

    run_case(1025, 0, 0, 3000, -1, -1);
    run_case(1025, 1024, 1, 2000, 700, 1500);
    run_case(1025, 990, 0, 1500, 400, -1);
    run_case(1024, 517, 2, 1500, -1, -1);
    run_case(33, 32, 0, 600, 300, -1);
    run_case(31, 5, 0, 600, -1, -1);
    run_case(64, 63, 0, 600, -1, -1);
    run_case(3, 2, 0, 400, -1, -1);
    run_case(2, 1, 3, 400, -1, -1);
    run_case(1, 0, 4, 400, -1, -1);
    run_case(32768, 32767, 1, 1500, -1, -1);
    run_case(32768, 12345, 0, 1500, 1000, -1);
    run_case(1000, 999, 1, 1500, 200, 201);

    $fclose(log_file);
    $display("code: port 0 errors %0d", errors);
    if (errors != 0) $error("code: port 0 mismatches");
    $finish;
  end

endmodule
