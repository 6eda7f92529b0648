// Unit testbench of dsr_rotator against the vectors of tests/unit/rotator_ref.py.
`timescale 1ns / 1ps

module rotator_tb;

  localparam int MAX_CYCLES = 100000;

  logic         clk;
  logic         rst_n = 1'b1;
  logic         gate = 1'b0;
  logic         gate_latched;
  logic         clk_unit;

  logic         start = 1'b0;
  logic         smp_valid = 1'b0;
  logic [63:0]  smp_data = '0;
  logic         code_ready = 1'b0;
  logic [31:0]  carrier_freq = '0;
  logic [31:0]  carrier_corr = '0;
  logic         corr_load = 1'b0;
  logic         rot_valid;
  logic [79:0]  rot_data;

  logic [132:0] stim [MAX_CYCLES + 1];
  logic [80:0]  expect_row [MAX_CYCLES];

  initial begin
    clk = 1'b0;
    forever #4.4445 clk = ~clk;
  end

  // Clock gate as in the design: the enable is latched while the clock is low
  always_latch begin
    if (!clk) gate_latched = gate;
  end

  assign clk_unit = clk & gate_latched;

  dsr_rotator dut (
      .clk(clk_unit),
      .rst_n(rst_n),
      .start(start),
      .smp_valid(smp_valid),
      .smp_data(smp_data),
      .code_ready(code_ready),
      .carrier_freq(carrier_freq),
      .carrier_corr(carrier_corr),
      .corr_load(corr_load),
      .rot_valid(rot_valid),
      .rot_data(rot_data)
  );

  initial begin
    string directory;
    int cycles;
    int errors;
    int checked;

    if (!$value$plusargs("vectors=%s", directory)) directory = ".";
    $readmemh({directory, "/stim.hex"}, stim);
    $readmemh({directory, "/expect.hex"}, expect_row);
    cycles = int'(stim[0]);
    errors = 0;
    checked = 0;

    #1 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #1;
      {gate, start, smp_valid, code_ready, corr_load} = stim[cycle + 1][132:128];
      carrier_freq = stim[cycle + 1][127:96];
      carrier_corr = stim[cycle + 1][95:64];
      smp_data = stim[cycle + 1][63:0];
      @(negedge clk);
      if (rot_valid !== expect_row[cycle][80]
          || (rot_valid && rot_data !== expect_row[cycle][79:0])) begin
        if (errors < 10) begin
          $display("cycle %0d: rot_valid %b rot_data %h, expected %b %h", cycle, rot_valid,
                   rot_data, expect_row[cycle][80], expect_row[cycle][79:0]);
        end
        errors++;
      end
      if (rot_valid) checked++;
    end

    $display("rotator: %0d cycles, %0d output words checked, %0d errors", cycles, checked, errors);
    if (errors != 0) $error("rotator: mismatches");
    $finish;
  end

endmodule
