// Unit testbench of the clock unit, the configuration unit and the run control
`timescale 1ns / 1ps

module cfg_tb;

  localparam int NUM_SLICES = 16;
  localparam realtime MIN_PULSE = 4.4;
  localparam realtime HR_HIGH = 4.444;
  localparam realtime HR_LOW = 4.445;
  localparam realtime LR_HIGH = 6.666;
  localparam realtime LR_LOW = 6.667;
  localparam realtime SCAN_HALF = 20.0;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  int errors = 0;

  // Input clocks
  logic clk_hr = 1'b0;
  logic clk_lr = 1'b0;
  logic clk_scan = 1'b0;

  initial begin
    #1.3;
    forever begin
      clk_hr = 1'b1;
      #(HR_HIGH);
      clk_hr = 1'b0;
      #(HR_LOW);
    end
  end

  initial begin
    #5.9;
    forever begin
      clk_lr = 1'b1;
      #(LR_HIGH);
      clk_lr = 1'b0;
      #(LR_LOW);
    end
  end

  initial begin
    forever begin
      #(SCAN_HALF);
      clk_scan = !clk_scan;
    end
  end

  // Pins
  logic rate_sel = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_aresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  // Clock unit
  logic clk_core;
  logic clk_cfg;
  logic rst_core_n;
  logic rst_cfg_n;
  logic clk_lr_active;
  logic clk_core_out;
  logic clk_smp_out;
  logic clk_cfg_out;

  dsr_clocks u_clocks (
    .clk_hr        (clk_hr),
    .clk_lr        (clk_lr),
    .clk_scan      (clk_scan),
    .rate_sel      (rate_sel),
    .rst_n         (rst_n),
    .cfg_aresetn   (cfg_aresetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .clk_lr_active (clk_lr_active),
    .clk_core_out  (clk_core_out),
    .clk_smp_out   (clk_smp_out),
    .clk_cfg_out   (clk_cfg_out)
  );

  // AXI master side
  logic        awvalid = 1'b0;
  logic        awready;
  logic [13:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b1;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [13:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b1;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        irq;

  // Configuration outputs
  logic                    rx_enable;
  logic                    code_restart_toggle;
  logic                    sym_sync_toggle;
  logic [31:0]             carrier_freq;
  logic [31:0]             chip_step;
  logic [14:0]             code_length;
  logic [14:0]             code_phase;
  logic [15:0]             block_length;
  logic [3:0]              dump_shift;
  logic [3:0]              sym_shift;
  logic [31:0]             loop_gains;
  logic [4:0]              track_slice;
  logic [31:0]             lock_threshold;
  logic [NUM_SLICES-1:0]   slice_enable;
  logic [13:0]             deint_rows;
  logic [13:0]             deint_cols;
  logic [13:0]             sym_skip;
  logic [6*NUM_SLICES-1:0] slice_offset;

  // Core side model
  logic [4:0]               core_status;
  logic                     lock_event_held;
  logic                     block_event_held;
  logic                     overflow_event_held;
  logic [31:0]              block_total = 32'h0B0C_0001;
  logic [31:0]              chip_total = 32'h0C41_0002;
  logic [31:0]              code_corr = 32'hFFFF_FF03;
  logic [31:0]              carrier_corr = 32'h0000_0104;
  logic [31:0]              track_e = 32'h7E00_0005;
  logic [31:0]              track_p = 32'h7F00_0006;
  logic [31:0]              track_l = 32'h7100_0007;
  logic [31:0]              track_iq = 32'h8001_7FFF;
  logic [32*NUM_SLICES-1:0] slice_energy;

  logic lock = 1'b0;
  logic code_ready = 1'b0;
  logic synced = 1'b0;
  logic lock_event = 1'b0;
  logic block_event = 1'b0;
  logic overflow_event = 1'b0;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_energy
    assign slice_energy[32*s +: 32] = 32'hE000_0000 + 32'(s * 257);
  end

  // Code memory model: data is valid after the falling edge that follows the read
  logic        cm_en;
  logic        cm_we;
  logic [3:0]  cm_wmask;
  logic [9:0]  cm_addr;
  logic [31:0] cm_wdata;
  logic [31:0] cm_rdata = '0;
  logic [31:0] code_memory [1024];
  logic        memory_read = 1'b0;
  logic [9:0]  memory_address = '0;
  int          cm_accesses = 0;

  always @(posedge clk_cfg) begin
    if (cm_en) begin
      cm_accesses++;
      if (cm_we) begin
        for (int b = 0; b < 4; b++) begin
          if (cm_wmask[b]) begin
            code_memory[cm_addr][8*b +: 8] <= cm_wdata[8*b +: 8];
          end
        end
      end else begin
        memory_read <= 1'b1;
        memory_address <= cm_addr;
        cm_rdata <= 32'hBAD0_BAD0;
      end
    end
  end

  always @(negedge clk_cfg) begin
    if (memory_read) begin
      cm_rdata <= code_memory[memory_address];
      memory_read <= 1'b0;
    end
  end

  dsr_cfg #(
    .NUM_SLICES (NUM_SLICES)
  ) u_cfg (
    .clk                 (clk_cfg),
    .rst_n               (rst_cfg_n),
    .core_rst_n          (rst_core_n),
    .awvalid             (awvalid),
    .awready             (awready),
    .awaddr              (awaddr),
    .wvalid              (wvalid),
    .wready              (wready),
    .wdata               (wdata),
    .wstrb               (wstrb),
    .bvalid              (bvalid),
    .bready              (bready),
    .bresp               (bresp),
    .arvalid             (arvalid),
    .arready             (arready),
    .araddr              (araddr),
    .rvalid              (rvalid),
    .rready              (rready),
    .rdata               (rdata),
    .rresp               (rresp),
    .irq                 (irq),
    .rx_enable           (rx_enable),
    .code_restart_toggle (code_restart_toggle),
    .sym_sync_toggle     (sym_sync_toggle),
    .carrier_freq        (carrier_freq),
    .chip_step           (chip_step),
    .code_length         (code_length),
    .code_phase          (code_phase),
    .block_length        (block_length),
    .dump_shift          (dump_shift),
    .sym_shift           (sym_shift),
    .loop_gains          (loop_gains),
    .track_slice         (track_slice),
    .lock_threshold      (lock_threshold),
    .slice_enable        (slice_enable),
    .deint_rows          (deint_rows),
    .deint_cols          (deint_cols),
    .sym_skip            (sym_skip),
    .slice_offset        (slice_offset),
    .core_status         (core_status),
    .lock_event          (lock_event_held),
    .block_event         (block_event_held),
    .overflow_event      (overflow_event_held),
    .block_total         (block_total),
    .chip_total          (chip_total),
    .code_corr           (code_corr),
    .carrier_corr        (carrier_corr),
    .track_e             (track_e),
    .track_p             (track_p),
    .track_l             (track_l),
    .track_iq            (track_iq),
    .slice_energy        (slice_energy),
    .cm_en               (cm_en),
    .cm_we               (cm_we),
    .cm_wmask            (cm_wmask),
    .cm_addr             (cm_addr),
    .cm_wdata            (cm_wdata),
    .cm_rdata            (cm_rdata)
  );

  // Run control
  logic                  rx_en_q;
  logic                  start;
  logic [NUM_SLICES-1:0] slice_run;
  logic                  code_restart;
  logic                  sym_sync;

  dsr_run_control #(
    .NUM_SLICES (NUM_SLICES)
  ) u_run (
    .clk                 (clk_core),
    .rst_n               (rst_core_n),
    .rx_enable           (rx_enable),
    .slice_enable        (slice_enable),
    .code_restart_toggle (code_restart_toggle),
    .sym_sync_toggle     (sym_sync_toggle),
    .rx_en_q             (rx_en_q),
    .start               (start),
    .slice_run           (slice_run),
    .code_restart        (code_restart),
    .sym_sync            (sym_sync),
    .lock_event          (lock_event),
    .block_event         (block_event),
    .overflow_event      (overflow_event),
    .lock_event_held     (lock_event_held),
    .block_event_held    (block_event_held),
    .overflow_event_held (overflow_event_held),
    .lock                (lock),
    .code_ready          (code_ready),
    .clk_lr_active       (clk_lr_active),
    .synced              (synced),
    .core_status         (core_status)
  );

  // A gated unit as the rotator sees it
  logic clk_unit;
  int   unit_edges = 0;
  int   unit_starts = 0;
  int   unit_restarts = 0;
  int   unit_syncs = 0;
  int   start_edge = -1;
  int   sync_edge = -1;

  dsr_clock_gate u_gate_unit (
    .clk         (clk_core),
    .enable      (rx_en_q),
    .test_enable (scan_en),
    .gated_clk   (clk_unit)
  );

  always @(posedge clk_unit) begin
    unit_edges++;
    if (start) begin
      unit_starts++;
      start_edge = unit_edges;
    end
    if (code_restart) begin
      unit_restarts++;
    end
    if (sym_sync) begin
      unit_syncs++;
      sync_edge = unit_edges;
    end
  end

  // Core pulses seen on the ungated clock while stopped count as faults
  int idle_commands = 0;

  always @(posedge clk_core) begin
    if (!rx_en_q && (code_restart || sym_sync)) begin
      idle_commands++;
    end
  end

  // Event samples on clk_cfg
  int lock_samples = 0;
  int block_samples = 0;
  int overflow_samples = 0;

  always @(posedge clk_cfg) begin
    if (lock_event_held) begin
      lock_samples++;
    end
    if (block_event_held) begin
      block_samples++;
    end
    if (overflow_event_held) begin
      overflow_samples++;
    end
  end

  // Pulse widths on clk_core_out
  bit      check_pulses = 1'b1;
  realtime last_rise = 0.0;
  realtime last_fall = 0.0;
  realtime min_high = 1000.0;
  realtime min_low = 1000.0;
  realtime period = 0.0;
  int      core_rises = 0;

  always @(posedge clk_core_out) begin
    if (last_fall > 0.0 && check_pulses) begin
      if ($realtime - last_fall < min_low) begin
        min_low = $realtime - last_fall;
      end
      if ($realtime - last_fall < MIN_PULSE) begin
        $error("clk_core low phase of %0.3f ns at %0.3f ns", $realtime - last_fall, $realtime);
        errors++;
      end
    end
    period = $realtime - last_rise;
    last_rise = $realtime;
    core_rises++;
  end

  always @(negedge clk_core_out) begin
    if (last_rise > 0.0 && check_pulses) begin
      if ($realtime - last_rise < min_high) begin
        min_high = $realtime - last_rise;
      end
      if ($realtime - last_rise < MIN_PULSE) begin
        $error("clk_core high phase of %0.3f ns at %0.3f ns", $realtime - last_rise, $realtime);
        errors++;
      end
    end
    last_fall = $realtime;
  end

  // Reset edges must fall on edges of their own clocks
  realtime core_edge_time = -1.0;
  realtime cfg_edge_time = -1.0;

  always @(posedge clk_core) begin
    core_edge_time = $realtime;
  end

  always @(posedge clk_cfg) begin
    cfg_edge_time = $realtime;
  end

  // Only the power-on reset may assert them away from a clock edge.
  always @(rst_core_n) begin
    if (!test_mode && $realtime > 0.0 && (rst_core_n || rst_n || cfg_aresetn) && $realtime != core_edge_time) begin
      $error("rst_core_n changed at %0.3f ns, away from a clk_core edge", $realtime);
      errors++;
    end
  end

  always @(rst_cfg_n) begin
    if (!test_mode && $realtime > 0.0 && (rst_cfg_n || rst_n || cfg_aresetn) && $realtime != cfg_edge_time) begin
      $error("rst_cfg_n changed at %0.3f ns, away from a clk_cfg edge", $realtime);
      errors++;
    end
  end

  // Checks
  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  task automatic expect_value(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, seen, expected));
    end
  endtask

  task automatic expect_response(input string what, input logic [1:0] seen, input logic [1:0] expected);
    if (seen !== expected) begin
      fail($sformatf("%s: response %0d, expected %0d", what, seen, expected));
    end
  endtask

  // AXI master
  // Inputs change on the falling edge of clk_cfg, and a handshake takes place on the next rising
  // edge when valid and ready are both high at the falling edge. Every access starts on the
  // next falling edge.
  int          write_responses = 0;
  logic [1:0]  write_response_seen;
  realtime     write_done_time;
  int          read_responses = 0;
  logic [1:0]  read_response_seen;
  logic [31:0] read_data_seen;
  realtime     read_done_time;

  always @(posedge clk_cfg) begin
    if (bvalid && bready) begin
      write_responses++;
      write_response_seen = bresp;
      write_done_time = $realtime;
    end
    if (rvalid && rready) begin
      read_responses++;
      read_response_seen = rresp;
      read_data_seen = rdata;
      read_done_time = $realtime;
    end
  end

  task automatic axi_write_timed(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input int address_delay, input int data_delay, output logic [1:0] response);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit address_taken;
    bit data_taken;
    int responses;
    responses = write_responses;
    @(negedge clk_cfg);
    for (int cycle = 0; !(address_done && data_done); cycle++) begin
      if (!address_done && cycle >= address_delay) begin
        awaddr = address;
        awvalid = 1'b1;
      end
      if (!data_done && cycle >= data_delay) begin
        wdata = data;
        wstrb = strobe;
        wvalid = 1'b1;
      end
      address_taken = awvalid && awready;
      data_taken = wvalid && wready;
      @(negedge clk_cfg);
      if (address_taken) begin
        address_done = 1'b1;
        awvalid = 1'b0;
      end
      if (data_taken) begin
        data_done = 1'b1;
        wvalid = 1'b0;
      end
    end
    while (write_responses == responses) begin
      @(negedge clk_cfg);
    end
    response = write_response_seen;
  endtask

  task automatic axi_write(input logic [13:0] address, input logic [31:0] data, output logic [1:0] response);
    axi_write_timed(address, data, 4'hF, 0, 0, response);
  endtask

  task automatic axi_read(input logic [13:0] address, output logic [31:0] data, output logic [1:0] response);
    int responses;
    responses = read_responses;
    @(negedge clk_cfg);
    araddr = address;
    arvalid = 1'b1;
    while (!arready) begin
      @(negedge clk_cfg);
    end
    @(negedge clk_cfg);
    arvalid = 1'b0;
    while (read_responses == responses) begin
      @(negedge clk_cfg);
    end
    data = read_data_seen;
    response = read_response_seen;
  endtask

  task automatic write_expect(input logic [13:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, response);
    expect_response($sformatf("write 0x%03h", address), response, expected);
  endtask

  task automatic read_expect(input logic [13:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    expect_response($sformatf("read 0x%03h", address), response, expected_response);
    expect_value($sformatf("read 0x%03h", address), data, expected);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #0.1;
  endtask

  task automatic pulse_event(input int which, input int delay);
    wait_core(delay);
    unique case (which)
      0: lock_event = 1'b1;
      1: overflow_event = 1'b1;
      default: block_event = 1'b1;
    endcase
    wait_core(1);
    lock_event = 1'b0;
    overflow_event = 1'b0;
    block_event = 1'b0;
    wait_core(4);
  endtask

  task automatic wait_ready();
    while (!(awready && wready && arready)) begin
      @(negedge clk_cfg);
    end
  endtask

  // Tests
  task automatic test_power_on();
    int rises;
    #200;
    rises = core_rises;
    #200;
    if (core_rises != rises) begin
      fail("clk_core runs while both resets are low");
    end
    if (rst_core_n !== 1'b0 || rst_cfg_n !== 1'b0) begin
      fail("resets not asserted at power-on");
    end
    rst_n = 1'b1;
    #37.1;
    cfg_aresetn = 1'b1;
    #300;
    if (rst_core_n !== 1'b1 || rst_cfg_n !== 1'b1) begin
      fail("resets not released after power-on");
    end
    if (period < 8.8 || period > 8.9) begin
      fail($sformatf("clk_core period %0.3f ns after power-on", period));
    end
  endtask

  task automatic test_reset_values();
    wait_ready();
    read_expect(14'h000, 32'h4453_5210, OKAY);
    read_expect(14'h004, 32'h0, OKAY);
    read_expect(14'h00C, 32'h0, OKAY);
    read_expect(14'h010, 32'h0, OKAY);
    read_expect(14'h020, 32'h0, OKAY);
    read_expect(14'h024, 32'h3000_0000, OKAY);
    read_expect(14'h028, 32'h3FF, OKAY);
    read_expect(14'h02C, 32'h0, OKAY);
    read_expect(14'h030, 32'h3FF, OKAY);
    read_expect(14'h034, 32'h0, OKAY);
    read_expect(14'h038, 32'h0, OKAY);
    read_expect(14'h03C, 32'h0, OKAY);
    read_expect(14'h040, 32'h0, OKAY);
    read_expect(14'h044, 32'hFFFF, OKAY);
    read_expect(14'h048, 32'd4, OKAY);
    read_expect(14'h04C, 32'd1, OKAY);
    read_expect(14'h050, 32'h0, OKAY);
    for (int s = 0; s < 32; s++) begin
      read_expect(14'h080 + 14'(4 * s), (s < NUM_SLICES) ? 32'((4 * s) % 64) : 32'h0, OKAY);
    end
  endtask

  task automatic test_register_writes();
    write_expect(14'h020, 32'h1234_5678, OKAY);
    read_expect(14'h020, 32'h1234_5678, OKAY);
    begin
      logic [1:0] response;
      axi_write_timed(14'h020, 32'hAABB_CCDD, 4'b0101, 0, 0, response);
      expect_response("strobed write", response, OKAY);
    end
    read_expect(14'h020, 32'h12BB_56DD, OKAY);
    if (carrier_freq !== 32'h12BB_56DD) begin
      fail("carrier_freq output");
    end

    write_expect(14'h028, 32'hFFFF_FFFF, OKAY);
    read_expect(14'h028, 32'h7FFF, OKAY);
    write_expect(14'h034, 32'hFFFF_FFFF, OKAY);
    read_expect(14'h034, 32'h0F0F, OKAY);
    if (dump_shift !== 4'd15 || sym_shift !== 4'd15) begin
      fail("shift outputs");
    end
    write_expect(14'h038, 32'hFFFF_FFFF, OKAY);
    read_expect(14'h038, 32'h1F1F_1F1F, OKAY);
    write_expect(14'h03C, 32'hFF, OKAY);
    read_expect(14'h03C, 32'h1F, OKAY);
    if (track_slice !== 5'h1F) begin
      fail("track_slice output");
    end
    write_expect(14'h03C, 32'd7, OKAY);
    if (track_slice !== 5'd7) begin
      fail("track_slice output");
    end
    write_expect(14'h030, 32'd16, OKAY);
    read_expect(14'h030, 32'd16, OKAY);
    if (block_length !== 16'd16) begin
      fail("block_length output");
    end
    write_expect(14'h044, 32'hFFFF_FFFF, OKAY);
    read_expect(14'h044, 32'hFFFF, OKAY);
    write_expect(14'h048, 32'hFFFF_FFFF, OKAY);
    read_expect(14'h048, 32'h3FFF, OKAY);
    write_expect(14'h04C, 32'h0000_0008, OKAY);
    write_expect(14'h048, 32'h0000_0004, OKAY);
    write_expect(14'h050, 32'h0001_0003, OKAY);
    read_expect(14'h050, 32'h3, OKAY);
    write_expect(14'h084, 32'hFFFF_FFFF, OKAY);
    read_expect(14'h084, 32'h3F, OKAY);
    if (slice_offset[11:6] !== 6'h3F) begin
      fail("slice_offset output");
    end
    write_expect(14'h084, 32'h4, OKAY);
    write_expect(14'h034, 32'h0000_0304, OKAY);
    write_expect(14'h038, 32'h0, OKAY);
    write_expect(14'h028, 32'h3FF, OKAY);
    write_expect(14'h030, 32'h3FF, OKAY);

    // W1P bits read 0, and do nothing while stopped
    write_expect(14'h004, 32'h6, OKAY);
    read_expect(14'h004, 32'h0, OKAY);
  endtask

  task automatic test_decode();
    read_expect(14'h014, 32'h0, DECERR);
    write_expect(14'h014, 32'h1, DECERR);
    read_expect(14'h058, 32'h0, DECERR);
    read_expect(14'h180, 32'h0, DECERR);
    read_expect(14'h0FFC, 32'h0, DECERR);
    read_expect(14'h2000, 32'h0, DECERR);
    write_expect(14'h3FFC, 32'h1, DECERR);
    read_expect(14'h3FFC, 32'h0, DECERR);

    // Read-only registers refuse writes
    write_expect(14'h000, 32'h0, SLVERR);
    read_expect(14'h000, 32'h4453_5210, OKAY);
    write_expect(14'h008, 32'h0, SLVERR);
    write_expect(14'h064, 32'h0, SLVERR);

    // Words past the last slice
    write_expect(14'h0C0, 32'h15, OKAY);
    read_expect(14'h0C0, 32'h0, OKAY);
    read_expect(14'h140, 32'h0, OKAY);
    write_expect(14'h140, 32'h1, OKAY);

    // Byte address bits are ignored
    read_expect(14'h026, 32'h3000_0000, OKAY);
  endtask

  task automatic test_core_values();
    read_expect(14'h060, block_total, OKAY);
    read_expect(14'h064, chip_total, OKAY);
    read_expect(14'h068, code_corr, OKAY);
    read_expect(14'h06C, carrier_corr, OKAY);
    read_expect(14'h070, track_e, OKAY);
    read_expect(14'h074, track_p, OKAY);
    read_expect(14'h078, track_l, OKAY);
    read_expect(14'h07C, track_iq, OKAY);
    for (int s = 0; s < NUM_SLICES; s++) begin
      read_expect(14'h100 + 14'(4 * s), 32'hE000_0000 + 32'(s * 257), OKAY);
    end
    lock = 1'b1;
    code_ready = 1'b1;
    synced = 1'b1;
    wait_core(4);
    read_expect(14'h008, 32'b10101, OKAY);
    lock = 1'b0;
    synced = 1'b0;
    wait_core(4);
    read_expect(14'h008, 32'b00100, OKAY);
  endtask

  task automatic test_code_memory();
    int accesses;
    for (int w = 0; w < 8; w++) begin
      write_expect(14'h1000 + 14'(4 * w), 32'hC0DE_0000 + 32'(w * 4369), OKAY);
    end
    write_expect(14'h1FFC, 32'h8765_4321, OKAY);
    for (int w = 0; w < 8; w++) begin
      read_expect(14'h1000 + 14'(4 * w), 32'hC0DE_0000 + 32'(w * 4369), OKAY);
    end
    read_expect(14'h1FFC, 32'h8765_4321, OKAY);
    begin
      logic [1:0] response;
      axi_write_timed(14'h1008, 32'h1122_3344, 4'b1001, 0, 0, response);
      expect_response("code strobed write", response, OKAY);
    end
    read_expect(14'h1008, 32'h11DE_2244, OKAY);
    if (code_memory[2] !== 32'h11DE_2244) begin
      fail($sformatf("code memory word 2 holds 0x%08h", code_memory[2]));
    end

    // Refused while running
    write_expect(14'h004, 32'h1, OKAY);
    accesses = cm_accesses;
    write_expect(14'h1000, 32'h0, SLVERR);
    read_expect(14'h1000, 32'h0, SLVERR);
    write_expect(14'h028, 32'h7, SLVERR);
    read_expect(14'h028, 32'h3FF, OKAY);
    write_expect(14'h030, 32'h7, SLVERR);
    write_expect(14'h048, 32'h7, SLVERR);
    write_expect(14'h04C, 32'h7, SLVERR);
    read_expect(14'h04C, 32'h8, OKAY);
    if (cm_accesses != accesses) begin
      fail("code memory accessed while running");
    end
    write_expect(14'h004, 32'h0, OKAY);
    read_expect(14'h1000, 32'hC0DE_0000, OKAY);
  endtask

  task automatic test_run_control();
    int starts;
    int edges;
    starts = unit_starts;
    edges = unit_edges;
    write_expect(14'h004, 32'h1, OKAY);
    wait_core(8);
    if (unit_starts != starts + 1 || start_edge != edges + 1) begin
      fail("start is not seen exactly once in the first gated cycle");
    end
    if (rx_en_q !== 1'b1 || slice_run !== slice_enable) begin
      fail("enables not set");
    end

    // Commands while running
    write_expect(14'h004, 32'h3, OKAY);
    write_expect(14'h004, 32'h5, OKAY);
    write_expect(14'h004, 32'h7, OKAY);
    wait_core(8);
    if (unit_restarts != 2 || unit_syncs != 2) begin
      fail($sformatf("%0d restarts and %0d syncs seen, expected 2 each", unit_restarts, unit_syncs));
    end
    write_expect(14'h044, 32'h00F0, OKAY);
    wait_core(4);
    if (slice_run !== 16'h00F0) begin
      fail("slice_run does not follow SLICE_ENABLE");
    end
    write_expect(14'h044, 32'hFFFF, OKAY);

    // Start and sync in one write
    write_expect(14'h004, 32'h0, OKAY);
    wait_core(4);
    if (rx_en_q !== 1'b0) begin
      fail("rx_en_q not cleared");
    end
    edges = unit_edges;
    write_expect(14'h004, 32'h5, OKAY);
    wait_core(8);
    if (start_edge != edges + 1 || sync_edge != edges + 2 || unit_syncs != 3) begin
      fail($sformatf("start at gated edge %0d and sync at %0d after %0d", start_edge, sync_edge, edges));
    end
    write_expect(14'h004, 32'h0, OKAY);
    write_expect(14'h004, 32'h6, OKAY);
    wait_core(8);
    if (unit_restarts != 2 || unit_syncs != 3 || idle_commands != 0) begin
      fail("a command was passed while stopped");
    end
  endtask

  task automatic test_events();
    logic [31:0] data;
    logic [1:0]  response;

    // Every event is sampled once, in both clk_cfg phases
    for (int phase = 0; phase < 4; phase++) begin
      pulse_event(0, phase);
      pulse_event(1, phase);
      pulse_event(2, phase);
    end
    if (lock_samples != 4 || overflow_samples != 4 || block_samples != 4) begin
      fail($sformatf("event samples %0d %0d %0d, expected 4 each", lock_samples, overflow_samples, block_samples));
    end
    read_expect(14'h010, 32'h7, OKAY);
    read_expect(14'h008, 32'b00110, OKAY);
    if (irq !== 1'b0) begin
      fail("irq without enable");
    end
    write_expect(14'h00C, 32'h1, OKAY);
    @(negedge clk_cfg);
    if (irq !== 1'b1) begin
      fail("irq not raised");
    end
    write_expect(14'h010, 32'h1, OKAY);
    @(negedge clk_cfg);
    if (irq !== 1'b0) begin
      fail("irq not cleared");
    end
    read_expect(14'h010, 32'h6, OKAY);
    write_expect(14'h010, 32'h2, OKAY);
    read_expect(14'h010, 32'h4, OKAY);
    read_expect(14'h008, 32'b00100, OKAY);

    // OVERFLOW stays until a start
    pulse_event(1, 0);
    read_expect(14'h008, 32'b00110, OKAY);
    write_expect(14'h004, 32'h1, OKAY);
    axi_read(14'h008, data, response);
    expect_value("STATUS after start", data, 32'b00100);
    read_expect(14'h010, 32'h6, OKAY);
    write_expect(14'h004, 32'h0, OKAY);
    write_expect(14'h010, 32'h7, OKAY);
    write_expect(14'h00C, 32'h0, OKAY);
  endtask

  task automatic test_ordering();
    logic [1:0]  write_response;
    logic [31:0] data;
    logic [1:0]  read_response;

    // AW and W apart, in both orders
    axi_write_timed(14'h040, 32'h0000_1111, 4'hF, 0, 3, write_response);
    expect_response("AW first", write_response, OKAY);
    read_expect(14'h040, 32'h0000_1111, OKAY);
    axi_write_timed(14'h040, 32'h0000_2222, 4'hF, 4, 0, write_response);
    expect_response("W first", write_response, OKAY);
    read_expect(14'h040, 32'h0000_2222, OKAY);

    // Write and read of one address together: the write goes first
    fork
      axi_write(14'h040, 32'h0000_3333, write_response);
      axi_read(14'h040, data, read_response);
    join
    expect_value("read with a write", data, 32'h0000_3333);
    if (!(write_done_time < read_done_time)) begin
      fail("read answered before the write");
    end

    // A read while the write response is held back
    bready = 1'b0;
    fork
      begin
        axi_write(14'h040, 32'h0000_4444, write_response);
      end
      begin
        repeat (2) @(negedge clk_cfg);
        axi_read(14'h040, data, read_response);
      end
      begin
        repeat (10) @(negedge clk_cfg);
        if (rvalid) begin
          fail("read answered while a write response waits");
        end
        bready = 1'b1;
      end
    join
    expect_value("read after held write", data, 32'h0000_4444);

    // Read data held until taken
    rready = 1'b0;
    fork
      axi_read(14'h024, data, read_response);
      begin
        repeat (6) @(negedge clk_cfg);
        rready = 1'b1;
      end
    join
    expect_value("held read", data, 32'h3000_0000);

    // AW held without W leaves a read free
    fork
      begin
        axi_write_timed(14'h040, 32'h0000_5555, 4'hF, 0, 12, write_response);
      end
      begin
        repeat (2) @(negedge clk_cfg);
        axi_read(14'h040, data, read_response);
        expect_value("read ahead of a half write", data, 32'h0000_4444);
      end
    join
    read_expect(14'h040, 32'h0000_5555, OKAY);
  endtask

  task automatic test_core_reset();
    int starts;
    write_expect(14'h004, 32'h1, OKAY);
    starts = unit_starts;
    wait_core(3);
    rst_n = 1'b0;
    wait_core(4);
    if (rx_en_q !== 1'b0) begin
      fail("rx_en_q not cleared by the core reset");
    end
    read_expect(14'h008, 32'h0, SLVERR);
    read_expect(14'h060, 32'h0, SLVERR);
    read_expect(14'h100, 32'h0, SLVERR);
    write_expect(14'h1000, 32'h0, SLVERR);
    read_expect(14'h1000, 32'h0, SLVERR);
    read_expect(14'h000, 32'h4453_5210, OKAY);
    read_expect(14'h004, 32'h1, OKAY);
    write_expect(14'h004, 32'h7, OKAY);
    wait_core(16);
    rst_n = 1'b1;
    while (rst_core_n !== 1'b1) begin
      @(posedge clk_core);
    end
    @(negedge clk_cfg);
    read_expect(14'h008, 32'b00100, OKAY);
    wait_core(8);
    if (unit_starts != starts + 1) begin
      fail("no start after the core reset with RX_ENABLE set");
    end
    if (unit_restarts != 2 || unit_syncs != 3) begin
      fail("command passed across a core reset");
    end

    // Stopped: the code memory is open again once the core is out of reset
    write_expect(14'h004, 32'h0, OKAY);
    rst_n = 1'b0;
    wait_core(20);
    rst_n = 1'b1;
    @(posedge clk_core);
    while (rst_core_n !== 1'b1) begin
      @(posedge clk_core);
    end
    @(negedge clk_cfg);
    read_expect(14'h1000, 32'hC0DE_0000, OKAY);
  endtask

  task automatic test_cfg_reset();
    int syncs;
    write_expect(14'h020, 32'h5555_AAAA, OKAY);
    write_expect(14'h004, 32'h1, OKAY);
    write_expect(14'h004, 32'h5, OKAY);
    wait_core(6);
    syncs = unit_syncs;
    @(negedge clk_cfg);
    cfg_aresetn = 1'b0;
    arvalid = 1'b1;
    araddr = 14'h000;
    repeat (20) begin
      @(negedge clk_cfg);
      if (rst_cfg_n === 1'b0 && (awready || wready || arready || bvalid || rvalid)) begin
        fail("AXI channel active during the configuration reset");
      end
    end
    arvalid = 1'b0;
    @(negedge clk_cfg);
    if (rx_en_q !== 1'b0) begin
      fail("receiver not stopped by the configuration reset");
    end
    cfg_aresetn = 1'b1;
    wait_ready();
    read_expect(14'h020, 32'h0, OKAY);
    read_expect(14'h004, 32'h0, OKAY);
    if (unit_syncs != syncs || idle_commands != 0) begin
      fail("command pulse from the configuration reset");
    end
  endtask

  task automatic test_rate_switch();
    int   switches = 0;
    logic [31:0] data;
    logic [1:0]  response;
    for (int n = 0; n < 40; n++) begin
      #(real'($urandom_range(0, 13333)) / 1000.0);
      rate_sel = !rate_sel;
      #(real'($urandom_range(400, 700)));
      @(posedge clk_core_out);
      @(posedge clk_core_out);
      if (rate_sel && (period < 13.3 || period > 13.4)) begin
        fail($sformatf("clk_core period %0.3f ns after switch %0d to clk_lr", period, n));
      end
      if (!rate_sel && (period < 8.85 || period > 8.93)) begin
        fail($sformatf("clk_core period %0.3f ns after switch %0d to clk_hr", period, n));
      end
      if (clk_lr_active !== rate_sel) begin
        fail("clk_lr_active does not follow the switch");
      end
      @(negedge clk_cfg);
      axi_read(14'h008, data, response);
      expect_value("STATUS.CLK_LR", 32'(data[3]), 32'(rate_sel));
      switches++;
    end
    $display("FIGURE rate_switches %0d", switches);
  endtask

  task automatic test_power_on_again();
    int rises;
    @(negedge clk_cfg);
    rst_n = 1'b0;
    cfg_aresetn = 1'b0;
    #100;
    rises = core_rises;
    #300;
    if (core_rises != rises) begin
      fail("clk_core runs during the power-on reset");
    end
    if (rst_core_n !== 1'b0 || rst_cfg_n !== 1'b0) begin
      fail("resets not cleared by the power-on reset");
    end
    rate_sel = 1'b1;
    cfg_aresetn = 1'b1;
    #50;
    rst_n = 1'b1;
    #300;
    if (period < 13.3 || period > 13.4 || clk_lr_active !== 1'b1) begin
      fail($sformatf("clk_core period %0.3f ns after power-on at low rate", period));
    end
    wait_ready();
    read_expect(14'h000, 32'h4453_5210, OKAY);
    read_expect(14'h008, 32'b01100, OKAY);
  endtask

  task automatic test_scan_mode();
    check_pulses = 1'b0;
    test_mode = 1'b1;
    #400;
    @(posedge clk_core_out);
    @(posedge clk_core_out);
    if (period < 39.9 || period > 40.1) begin
      fail($sformatf("clk_core period %0.3f ns in test mode", period));
    end
    rst_n = 1'b0;
    #1;
    if (rst_core_n !== 1'b0 || rst_cfg_n !== 1'b0) begin
      fail("resets do not follow rst_n in test mode");
    end
    rst_n = 1'b1;
    #1;
    if (rst_core_n !== 1'b1 || rst_cfg_n !== 1'b1) begin
      fail("resets do not follow rst_n in test mode");
    end
  endtask

  initial begin
    $display("power_on");
    test_power_on();
    $display("reset_values");
    test_reset_values();
    $display("register_writes");
    test_register_writes();
    $display("decode");
    test_decode();
    $display("core_values");
    test_core_values();
    $display("code_memory");
    test_code_memory();
    $display("run_control");
    test_run_control();
    $display("events");
    test_events();
    $display("ordering");
    test_ordering();
    $display("core_reset");
    test_core_reset();
    $display("cfg_reset");
    test_cfg_reset();
    $display("rate_switch");
    test_rate_switch();
    $display("power_on_again");
    test_power_on_again();
    $display("scan_mode");
    test_scan_mode();
    $display("FIGURE min_high_ns %0.3f", min_high);
    $display("FIGURE min_low_ns %0.3f", min_low);
    if (errors == 0) begin
      $display("CFG_TB PASS");
    end else begin
      $display("CFG_TB FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

endmodule
