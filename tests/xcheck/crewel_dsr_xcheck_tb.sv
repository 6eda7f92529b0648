// Control outputs after a power-on reset from an unknown start
`timescale 1ns / 1ps

module crewel_dsr_xcheck_tb;

  localparam real HR_HALF_PERIOD = 4.4445;
  localparam real LR_HALF_PERIOD = 6.6665;
  localparam int CONTROLS = 12;

  // Ports of crewel_dsr
  logic        clk_hr = 1'b0;
  logic        clk_lr = 1'b0;
  logic        rate_sel = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  wire         clk_smp_out;
  wire  [31:0] sym_data;
  wire         sym_valid;
  wire         sym_last;
  logic        sym_ready = 1'b1;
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
  logic        cfg_aresetn = 1'b0;
  wire         clk_cfg_out;
  logic        clk_scan = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  crewel_dsr dut (.*);

  // Input clocks run from time 0; clk_scan stays low
  always #(HR_HALF_PERIOD) clk_hr = !clk_hr;
  always #(LR_HALF_PERIOD) clk_lr = !clk_lr;

  // Watched outputs
  wire [CONTROLS-1:0] controls = {sym_valid, sym_last, cfg_awready, cfg_wready, cfg_bvalid,
                                  cfg_arready, cfg_rvalid, cfg_irq, clk_core_out, clk_smp_out,
                                  clk_cfg_out, $isunknown(scan_out) ? 1'bx : |scan_out};
  string names [CONTROLS] = '{"scan_out", "clk_cfg_out", "clk_smp_out", "clk_core_out", "cfg_irq",
                              "cfg_rvalid", "cfg_arready", "cfg_bvalid", "cfg_wready", "cfg_awready",
                              "sym_last", "sym_valid"};

  // Unknown samples and edges, counted once watching starts
  bit watching = 1'b0;
  int unknown [CONTROLS];
  real first_unknown [CONTROLS];
  int rises [CONTROLS];
  logic [CONTROLS-1:0] previous;

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      unknown[i] = 0;
      rises[i] = 0;
      first_unknown[i] = -1.0;
    end
  end

  always begin
    #0.5;
    if (watching) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i])) begin
          if (unknown[i] == 0) begin
            first_unknown[i] = $realtime;
          end
          unknown[i]++;
        end else if (previous[i] === 1'b0 && controls[i] === 1'b1) begin
          rises[i]++;
        end
      end
    end
    previous = controls;
  end

  // AXI accesses on clk_cfg_out, each with a time limit
  task automatic wait_cfg_edges(int edges);
    repeat (edges) @(posedge clk_cfg_out);
    #1;
  endtask

  task automatic read_register(logic [13:0] address);
    int waited = 0;
    cfg_araddr = address;
    cfg_arvalid = 1'b1;
    cfg_rready = 1'b1;
    do begin
      @(posedge clk_cfg_out);
      waited++;
    end while (cfg_arready !== 1'b1 && waited < 64);
    #1;
    cfg_arvalid = 1'b0;
    while (cfg_rvalid !== 1'b1 && waited < 128) begin
      @(posedge clk_cfg_out);
      waited++;
    end
    #1;
    cfg_rready = 1'b0;
    $display("XCHECK ACCESS read %03h %s", address, waited < 128 ? "done" : "timeout");
  endtask

  task automatic write_register(logic [13:0] address, logic [31:0] data);
    int waited = 0;
    bit responded = 1'b0;
    cfg_awaddr = address;
    cfg_wdata = data;
    cfg_wstrb = 4'hf;
    cfg_awvalid = 1'b1;
    cfg_wvalid = 1'b1;
    cfg_bready = 1'b1;
    while (!responded && waited < 128) begin
      @(posedge clk_cfg_out);
      waited++;
      responded = cfg_bvalid === 1'b1;
      if (cfg_awready === 1'b1) begin
        cfg_awvalid <= 1'b0;
      end
      if (cfg_wready === 1'b1) begin
        cfg_wvalid <= 1'b0;
      end
    end
    #1;
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b0;
    $display("XCHECK ACCESS write %03h %s", address, responded ? "done" : "timeout");
  endtask

  // Power-on reset, then both rates
  // Both resets are held low for 32 clk_lr cycles, twice the minimum, while the clocks run.
  initial begin
    #(32 * 2 * LR_HALF_PERIOD);
    @(negedge clk_lr);
    rst_n = 1'b1;
    cfg_aresetn = 1'b1;
    $display("XCHECK RELEASE %0.1f", $realtime);

    // Switch, core reset and configuration reset release through their synchronizers
    #(40 * 2 * HR_HALF_PERIOD);
    watching = 1'b1;
    $display("XCHECK WATCH %0.1f", $realtime);

    wait_cfg_edges(8);
    read_register(14'h000);
    write_register(14'h00c, 32'h0);
    read_register(14'h00c);
    wait_cfg_edges(64);

    rate_sel = 1'b1;
    #(40 * 2 * LR_HALF_PERIOD);
    read_register(14'h008);
    write_register(14'h00c, 32'h0);
    wait_cfg_edges(64);

    for (int i = 0; i < CONTROLS; i++) begin
      $display("XCHECK OUTPUT %s %0d %0d %0.1f", names[i], unknown[i], rises[i], first_unknown[i]);
    end
    $display("XCHECK DONE %0.1f", $realtime);
    $finish;
  end

  // Watchdog
  initial begin
    #100us;
    $display("XCHECK WATCHDOG %0.1f", $realtime);
    $finish;
  end

endmodule
