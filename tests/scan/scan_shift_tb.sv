// Scan shift through every chain of the stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  import scan_shift_settings::*;

  localparam int CHAINS = 16;
  localparam real SCAN_HALF_PERIOD = 20.0;

  // Ports of crewel_dsr
  logic        clk_hr = 1'b0;
  logic        clk_lr = 1'b0;
  logic        rate_sel = 1'b0;
  logic        rst_n = 1'b1;
  logic [63:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  wire         clk_smp_out;
  wire  [31:0] sym_data;
  wire         sym_valid;
  wire         sym_last;
  logic        sym_ready = 1'b0;
  wire         clk_core_out;
  logic        cfg_awvalid = 1'b0;
  wire         cfg_awready;
  logic [13:0] cfg_awaddr = '0;
  logic        cfg_wvalid = 1'b0;
  wire         cfg_wready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0]  cfg_wstrb = '0;
  wire         cfg_bvalid;
  logic        cfg_bready = 1'b0;
  wire  [1:0]  cfg_bresp;
  logic        cfg_arvalid = 1'b0;
  wire         cfg_arready;
  logic [13:0] cfg_araddr = '0;
  wire         cfg_rvalid;
  logic        cfg_rready = 1'b0;
  wire  [31:0] cfg_rdata;
  wire  [1:0]  cfg_rresp;
  wire         cfg_irq;
  logic        cfg_aresetn = 1'b1;
  wire         clk_cfg_out;
  logic        clk_scan = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  crewel_dsr dut (.*);

  // Shift clock
  // clk_hr and clk_lr stay low, so the switch's own gates pass nothing and clk_core is the
  // scan gate's output alone. Both resets are held high through the shift.
  always #(SCAN_HALF_PERIOD) clk_scan = !clk_scan;

  // Pattern: a one walking across the chains as a marker, then a pseudo-random sequence per chain
  logic [15:0] sequence_state [CHAINS];

  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      sequence_state[chain] = 16'hACE1 ^ (16'(chain) * 16'h1D35);
    end
  end

  // Each falling edge presents the next bit and records what the chains return
  initial begin
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk_scan);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < CHAINS) begin
          scan_in[chain] = (chain == cycle);
        end else begin
          sequence_state[chain] = lfsr_step(sequence_state[chain]);
          scan_in[chain] = sequence_state[chain][0];
        end
      end
      #1;
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SHIFT DONE %0d", SHIFT_CYCLES);
    $finish;
  end

endmodule
