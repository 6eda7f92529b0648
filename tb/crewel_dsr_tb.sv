`timescale 1ns/1ps

package crewel_dsr_tb_pkg;

  localparam int MAX_SLICES = 20;

  typedef struct packed {
    logic signed [9:0] early_i;
    logic signed [9:0] early_q;
    logic signed [9:0] prompt_i;
    logic signed [9:0] prompt_q;
    logic signed [9:0] late_i;
    logic signed [9:0] late_q;
  } chip_t;

  function automatic longint saturate(longint value, int bits);
    longint top = (longint'(1) <<< (bits - 1)) - 1;
    if (value > top) return top;
    if (value < -top - 1) return -top - 1;
    return value;
  endfunction

  function automatic longint wrap(longint value, int bits);
    longint span = longint'(1) <<< bits;
    longint low = value & (span - 1);
    return (low >= (span >>> 1)) ? low - span : low;
  endfunction

  // Receiver model for the testbench's own streams. The half-chip step is
  // exactly one sample, so every point falls on a rotated sample (phase 0,
  // taps 0, 256, 0, 0) and chip k takes samples 2k, 2k+1 and 2k+2. The loop
  // gains are zero. Everything else follows the specification.
  class dsr_predictor;

    // configuration, in register terms
    int code_length = 1023;
    int code_phase = 0;
    int block_length = 1023;
    int dump_shift = 0;
    int sym_shift = 0;
    int rows = 4;
    int cols = 1;
    int track_slice = 0;
    int unsigned carrier_freq = 0;
    int unsigned lock_threshold = 0;
    int slices = 16;
    int slice_offset [MAX_SLICES];
    bit slice_enable [MAX_SLICES];
    bit code [32768];

    // chips that the hardware still holds at a pause
    int hold = 0;

    // stream shape: half-chip samples with the early or the late chip's code
    // instead of noise, and the prompt turned onto Q
    bit half_signal = 0;
    bit half_late = 0;
    bit quadrature = 0;

    // receiver state
    int accepted;
    int tuples;
    int code_pos;
    int in_block;
    int blocks;
    int prev_i [4];
    int prev_q [4];
    chip_t fifo [$];
    longint sums [MAX_SLICES][6];
    int unsigned energy [MAX_SLICES];
    int unsigned track_early;
    int unsigned track_prompt;
    int unsigned track_late;
    int unsigned track_iq;
    bit lock;
    int lock_run;
    bit irq_lock;
    bit irq_block;
    bit irq_overflow;
    bit overflow;

    // reorder write side
    bit synced;
    int skip_left;
    byte frame [8192];
    int fill;
    int frames;
    int drop_frames [$];
    logic [32:0] words [$];

    int sine [256];

    function new();
      for (int k = 0; k < 256; k++)
        sine[k] = $rtoi(255.0 * $sin(2.0 * 3.14159265358979323846 * (k + 0.5) / 1024.0) + 0.5);
      for (int s = 0; s < MAX_SLICES; s++) begin
        slice_offset[s] = (4 * s) % 64;
        slice_enable[s] = 1;
      end
      core_reset();
    endfunction

    function int block_chips();
      return ((block_length < 255) ? 255 : block_length) + 1;
    endfunction

    function int tracking();
      return (track_slice >= slices) ? slices - 1 : track_slice;
    endfunction

    function void sin_cos(int unsigned phase, output int sn, output int cs);
      int a = int'(phase >> 22);
      int k = a % 256;
      case (a / 256)
        0: begin sn = sine[k]; cs = sine[255 - k]; end
        1: begin sn = sine[255 - k]; cs = -sine[k]; end
        2: begin sn = -sine[k]; cs = -sine[255 - k]; end
        default: begin sn = -sine[255 - k]; cs = sine[k]; end
      endcase
    endfunction

    function void rotate(logic [15:0] sample, int unsigned phase, output int out_i, output int out_q);
      int si = int'($signed(sample[15:8]));
      int sq = int'($signed(sample[7:0]));
      int sn, cs;
      sin_cos(phase, sn, cs);
      out_i = int'(saturate(longint'((si * cs + sq * sn + 64) >>> 7), 10));
      out_q = int'(saturate(longint'((sq * cs - si * sn + 64) >>> 7), 10));
    endfunction

    // rst_n: counters, status and the reorder buffer
    function void core_reset();
      start(0, 0);
      for (int s = 0; s < slices; s++) energy[s] = 0;
      track_early = 0;
      track_prompt = 0;
      track_late = 0;
      track_iq = 0;
      frames = 0;
      drop_frames.delete();
      words.delete();
    endfunction

    function void start(bit sync, int skip);
      accepted = 0;
      tuples = 0;
      code_pos = 0;
      in_block = 0;
      blocks = 0;
      fifo.delete();
      for (int s = 0; s < slices; s++)
        for (int a = 0; a < 6; a++) sums[s][a] = 0;
      lock = 0;
      lock_run = 0;
      overflow = 0;
      synced = sync;
      skip_left = skip;
      fill = 0;
    endfunction

    function void stop();
      fifo.delete();
      fill = 0;
    endfunction

    function void sync(int skip);
      synced = 1;
      skip_left = skip;
      fill = 0;
    endfunction

    function void restart_code(int phase);
      code_phase = phase;
      code_pos = 0;
      in_block = 0;
      for (int s = 0; s < slices; s++)
        for (int a = 0; a < 6; a++) sums[s][a] = 0;
    endfunction

    function void clear_irq();
      irq_lock = 0;
      irq_block = 0;
      irq_overflow = 0;
      overflow = 0;
    endfunction

    function void cycle(logic [63:0] samples);
      int ri [4];
      int rq [4];
      chip_t chip;
      for (int n = 0; n < 4; n++)
        rotate(samples[16*n +: 16], 32'(4 * accepted + n) * carrier_freq, ri[n], rq[n]);
      if (accepted > 0) begin
        chip.early_i = 10'(prev_i[2]);
        chip.early_q = 10'(prev_q[2]);
        chip.prompt_i = 10'(prev_i[3]);
        chip.prompt_q = 10'(prev_q[3]);
        chip.late_i = 10'(ri[0]);
        chip.late_q = 10'(rq[0]);
        fifo.push_back(chip);
      end
      chip.early_i = 10'(ri[0]);
      chip.early_q = 10'(rq[0]);
      chip.prompt_i = 10'(ri[1]);
      chip.prompt_q = 10'(rq[1]);
      chip.late_i = 10'(ri[2]);
      chip.late_q = 10'(rq[2]);
      fifo.push_back(chip);
      prev_i = ri;
      prev_q = rq;
      accepted++;
      tuples = 2 * accepted - 1;
      while (fifo.size() > hold) enter(fifo.pop_front());
    endfunction

    function void settle(int keep);
      while (fifo.size() > keep) enter(fifo.pop_front());
    endfunction

    function void enter(chip_t chip);
      int length = code_length + 1;
      for (int s = 0; s < slices; s++) begin
        int sign;
        if (!slice_enable[s]) continue;
        sign = code[(code_phase + code_pos + slice_offset[s]) % length] ? -1 : 1;
        sums[s][0] = wrap(sums[s][0] + sign * chip.early_i, 28);
        sums[s][1] = wrap(sums[s][1] + sign * chip.early_q, 28);
        sums[s][2] = wrap(sums[s][2] + sign * chip.prompt_i, 28);
        sums[s][3] = wrap(sums[s][3] + sign * chip.prompt_q, 28);
        sums[s][4] = wrap(sums[s][4] + sign * chip.late_i, 28);
        sums[s][5] = wrap(sums[s][5] + sign * chip.late_q, 28);
      end
      code_pos = (code_pos + 1) % length;
      in_block++;
      if (in_block == block_chips()) dump();
    endfunction

    function void dump();
      int shift = (dump_shift > 12) ? 12 : dump_shift;
      int value = 0;
      for (int s = 0; s < slices; s++) begin
        longint v [6];
        if (!slice_enable[s]) continue;
        for (int a = 0; a < 6; a++) begin
          v[a] = saturate(sums[s][a] >>> shift, 16);
          sums[s][a] = 0;
        end
        energy[s] = 32'(v[2] * v[2] + v[3] * v[3]);
        if (s == tracking()) begin
          track_early = 32'(v[0] * v[0] + v[1] * v[1]);
          track_prompt = energy[s];
          track_late = 32'(v[4] * v[4] + v[5] * v[5]);
          track_iq = {v[3][15:0], v[2][15:0]};
          value = int'(saturate(v[2] >>> sym_shift, 8));
          if ((track_prompt >= lock_threshold) != lock) begin
            lock_run++;
            if (lock_run == 4) begin
              lock = !lock;
              lock_run = 0;
              irq_lock = 1;
            end
          end else begin
            lock_run = 0;
          end
        end
      end
      in_block = 0;
      blocks++;
      irq_block = 1;
      symbol(value);
    endfunction

    function void symbol(int value);
      int size = rows * cols;
      bit dropped = 0;
      if (!synced) return;
      if (skip_left > 0) begin
        skip_left--;
        return;
      end
      foreach (drop_frames[i]) if (drop_frames[i] == frames) dropped = 1;
      if (fill == 0 && dropped) begin
        overflow = 1;
        irq_overflow = 1;
      end
      frame[(fill % cols) * rows + fill / cols] = byte'(value);
      fill++;
      if (fill == size) begin
        if (!dropped)
          for (int w = 0; w < size / 4; w++)
            words.push_back({w == size / 4 - 1, frame[4*w+3], frame[4*w+2], frame[4*w+1], frame[4*w]});
        frames++;
        fill = 0;
      end
    endfunction

    // Symbols of the own streams: strong and weak runs of six blocks each,
    // so that the lock toggles, and a spread of values within each run.
    function int level(int block);
      int spread = (block * 37 + 11) % 23;
      int magnitude = ((block / 6) % 2 == 0) ? 40 + spread : 3 + spread / 2;
      return ((block * 7) % 5 < 2) ? -magnitude : magnitude;
    endfunction

    // Prompt samples carry the code times the block's level, turned by the
    // carrier phase so that the rotator takes it off again. The half-chip
    // samples are noise, or carry the code of the chip they start or end.
    function logic [63:0] make_sample();
      logic [63:0] samples;
      int length = code_length + 1;
      int entered = tuples - fifo.size();
      for (int n = 0; n < 4; n++) begin
        int part_i, part_q;
        if (n % 2 == 0 && !half_signal) begin
          part_i = $urandom_range(0, 80) - 40;
          part_q = $urandom_range(0, 80) - 40;
        end else begin
          int ahead, index, amplitude, sn, cs;
          ahead = 2 * accepted + n / 2 - entered - ((n % 2 == 0 && half_late) ? 1 : 0);
          index = (code_phase + code_pos + ahead + slice_offset[tracking()] + length) % length;
          amplitude = (code[index] ? -1 : 1) * level(blocks + (in_block + ahead) / block_chips());
          sin_cos(32'(4 * accepted + n) * carrier_freq, sn, cs);
          part_i = (amplitude * cs) / 255;
          part_q = (amplitude * sn) / 255;
          if (quadrature) begin
            part_i = -(amplitude * sn) / 255;
            part_q = (amplitude * cs) / 255;
          end
        end
        samples[16*n +: 16] = {8'(part_i), 8'(part_q)};
      end
      return samples;
    endfunction

    function int blocks_to_frame_end();
      if (!synced) return 0;
      if (fill == 0 && skip_left == 0) return 0;
      return skip_left + rows * cols - fill;
    endfunction

  endclass

endpackage

module crewel_dsr_tb;
  import crewel_dsr_tb_pkg::*;

  // Register map
  localparam logic [13:0] REG_ID = 14'h000;
  localparam logic [13:0] REG_CTRL = 14'h004;
  localparam logic [13:0] REG_STATUS = 14'h008;
  localparam logic [13:0] REG_IRQ_ENABLE = 14'h00C;
  localparam logic [13:0] REG_IRQ_STATUS = 14'h010;
  localparam logic [13:0] REG_CARRIER_FREQ = 14'h020;
  localparam logic [13:0] REG_CHIP_STEP = 14'h024;
  localparam logic [13:0] REG_CODE_LENGTH = 14'h028;
  localparam logic [13:0] REG_CODE_PHASE = 14'h02C;
  localparam logic [13:0] REG_BLOCK_LENGTH = 14'h030;
  localparam logic [13:0] REG_SHIFTS = 14'h034;
  localparam logic [13:0] REG_LOOP_GAINS = 14'h038;
  localparam logic [13:0] REG_TRACK_SLICE = 14'h03C;
  localparam logic [13:0] REG_LOCK_THRESHOLD = 14'h040;
  localparam logic [13:0] REG_SLICE_ENABLE = 14'h044;
  localparam logic [13:0] REG_DEINT_ROWS = 14'h048;
  localparam logic [13:0] REG_DEINT_COLS = 14'h04C;
  localparam logic [13:0] REG_SYM_SKIP = 14'h050;
  localparam logic [13:0] REG_BLOCK_COUNT = 14'h060;
  localparam logic [13:0] REG_CHIP_COUNT = 14'h064;
  localparam logic [13:0] REG_CODE_CORR = 14'h068;
  localparam logic [13:0] REG_CARRIER_CORR = 14'h06C;
  localparam logic [13:0] REG_TRACK_EARLY = 14'h070;
  localparam logic [13:0] REG_TRACK_PROMPT = 14'h074;
  localparam logic [13:0] REG_TRACK_LATE = 14'h078;
  localparam logic [13:0] REG_TRACK_IQ = 14'h07C;
  localparam logic [13:0] REG_SLICE_OFFSET = 14'h080;
  localparam logic [13:0] REG_SLICE_ENERGY = 14'h100;
  localparam logic [13:0] REG_CODE_MEM = 14'h1000;

  localparam logic [31:0] STEP_ONE_SAMPLE = 32'h2000_0000;

  localparam int LOCK = 0;
  localparam int OVERFLOW = 1;
  localparam int CODE_READY = 2;
  localparam int CLK_LR = 3;
  localparam int SYNCED = 4;

  // AXI responses, and the bench's own code for a transfer that its reset abandoned
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int DECERR = 3;
  localparam int ABANDONED = 4;

  // Input clocks
  logic clk_hr = 0;
  logic clk_lr = 0;
  logic clk_scan = 0;

  // Inputs written by the bench tasks. They carry the public attribute
  // because the simulator does not otherwise re-evaluate the design's
  // combinational logic after a class method writes a module variable
  // (the reset OR of the clock switch stayed low without it).
  logic rate_sel /*verilator public_flat_rw*/ = 0;
  logic rst_n /*verilator public_flat_rw*/ = 1;
  logic cfg_aresetn /*verilator public_flat_rw*/ = 1;
  logic [63:0] smp_data /*verilator public_flat_rw*/ = '0;
  logic smp_valid /*verilator public_flat_rw*/ = 0;
  logic sym_ready /*verilator public_flat_rw*/ = 0;
  logic cfg_awvalid /*verilator public_flat_rw*/ = 0;
  logic [13:0] cfg_awaddr /*verilator public_flat_rw*/ = '0;
  logic cfg_wvalid /*verilator public_flat_rw*/ = 0;
  logic [31:0] cfg_wdata /*verilator public_flat_rw*/ = '0;
  logic [3:0] cfg_wstrb /*verilator public_flat_rw*/ = '0;
  logic cfg_bready /*verilator public_flat_rw*/ = 0;
  logic cfg_arvalid /*verilator public_flat_rw*/ = 0;
  logic [13:0] cfg_araddr /*verilator public_flat_rw*/ = '0;
  logic cfg_rready /*verilator public_flat_rw*/ = 0;
  logic test_mode /*verilator public_flat_rw*/ = 0;
  logic scan_en /*verilator public_flat_rw*/ = 0;
  logic [15:0] scan_in /*verilator public_flat_rw*/ = '0;

  // Outputs
  wire clk_smp_out;
  wire [31:0] sym_data;
  wire sym_valid;
  wire sym_last;
  wire clk_core_out;
  wire cfg_awready;
  wire cfg_wready;
  wire cfg_bvalid;
  wire [1:0] cfg_bresp;
  wire cfg_arready;
  wire cfg_rvalid;
  wire [31:0] cfg_rdata;
  wire [1:0] cfg_rresp;
  wire cfg_irq;
  wire clk_cfg_out;
  wire [15:0] scan_out;

  crewel_dsr dut (
    .clk_hr(clk_hr),
    .clk_lr(clk_lr),
    .rate_sel(rate_sel),
    .rst_n(rst_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .clk_smp_out(clk_smp_out),
    .sym_data(sym_data),
    .sym_valid(sym_valid),
    .sym_last(sym_last),
    .sym_ready(sym_ready),
    .clk_core_out(clk_core_out),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_araddr(cfg_araddr),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_irq(cfg_irq),
    .cfg_aresetn(cfg_aresetn),
    .clk_cfg_out(clk_cfg_out),
    .clk_scan(clk_scan),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  dsr_predictor pred = new();

  // The number of slices is read from ID at power-on
  int slice_count = 16;

  function automatic logic [31:0] id_value();
    return 32'h4453_5200 + 32'(slice_count);
  endfunction

  // Results
  string test_name;
  int checks;
  longint monitor_checks;
  int errors;
  bit power_done;

  bit finished;

  function automatic void finish_bench();
    if (finished) return;
    finished = 1;
    $display("FIGURE cycles %0d", core_cycle);
    $display("%s: %0d checks, %0d monitor samples, %0d errors, %0.1f us simulated",
             test_name, checks, monitor_checks, errors, $realtime / 1000.0);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    errors++;
    $display("[%0.3f ns] ERROR: %s", $realtime, message);
    if (errors >= 25) begin
      $display("too many errors, stopping");
      finish_bench();
    end
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  // Watchdog
  realtime deadline = 50000.0;

  function automatic void allow(real ns);
    deadline = $realtime + ns;
  endfunction

  initial begin
    forever begin
      #1000;
      if ($realtime > deadline) begin
        fail("watchdog: the run did not finish in its time");
        finish_bench();
      end
    end
  end

  // Clock generators
  real hr_period = 8.889;
  real lr_period = 13.333;
  real scan_period = 40.0;
  real hr_high;
  real lr_high;

  initial begin
    if (!$value$plusargs("period_ns=%f", hr_period)) hr_period = 8.889;
    hr_high = $rtoi(hr_period * 500.0 + 0.5) / 1000.0;
    lr_high = $rtoi(lr_period * 500.0 + 0.5) / 1000.0;
    fork
      begin
        #1.250;
        forever begin
          clk_hr = 1;
          #(hr_high);
          clk_hr = 0;
          #(hr_period - hr_high);
        end
      end
      begin
        #5.377;
        forever begin
          clk_lr = 1;
          #(lr_high);
          clk_lr = 0;
          #(lr_period - lr_high);
        end
      end
      begin
        #11.0;
        forever begin
          clk_scan = 1;
          #(scan_period / 2.0);
          clk_scan = 0;
          #(scan_period / 2.0);
        end
      end
    join_none
  end

  function automatic real selected_period();
    return rate_sel ? lr_period : hr_period;
  endfunction

  // Forwarded clocks: every pulse is measured
  longint core_cycle;
  longint cfg_cycle;
  realtime core_rise = -1;
  realtime core_fall = -1;
  realtime cfg_rise = -1;
  realtime cfg_fall = -1;
  real core_period_seen;
  real cfg_period_seen;
  real cfg_high_seen;
  real core_min_high = 1.0e9;
  real core_min_low = 1.0e9;
  real cfg_min_high = 1.0e9;
  real cfg_min_low = 1.0e9;
  bit pulse_check;

  function automatic void pulse(string clock, bit high, real width, inout real minimum);
    if (!pulse_check) return;
    monitor_checks++;
    if (width < minimum) minimum = width;
    if (width < 4.4 - 1.0e-6)
      fail($sformatf("%s %s pulse of %0.3f ns, shorter than 4.4 ns", clock,
                     high ? string'("high") : string'("low"), width));
  endfunction

  always @(posedge clk_core_out) begin
    core_cycle++;
    if (core_fall >= 0) pulse("clk_core_out", 0, $realtime - core_fall, core_min_low);
    if (core_rise >= 0) core_period_seen = $realtime - core_rise;
    core_rise = $realtime;
    symbol_port_sample();
  end

  always @(negedge clk_core_out) begin
    if (core_rise >= 0) pulse("clk_core_out", 1, $realtime - core_rise, core_min_high);
    core_fall = $realtime;
  end

  always @(posedge clk_cfg_out) begin
    cfg_cycle++;
    if (cfg_fall >= 0) pulse("clk_cfg_out", 0, $realtime - cfg_fall, cfg_min_low);
    if (cfg_rise >= 0) cfg_period_seen = $realtime - cfg_rise;
    cfg_rise = $realtime;
    axi_monitor_sample();
  end

  always @(negedge clk_cfg_out) begin
    if (cfg_rise >= 0) begin
      cfg_high_seen = $realtime - cfg_rise;
      pulse("clk_cfg_out", 1, cfg_high_seen, cfg_min_high);
    end
    cfg_fall = $realtime;
  end

  // Reset history, for judging responses near a reset edge
  realtime core_reset_fall [$];
  realtime core_reset_rise [$];
  realtime cfg_reset_fall [$];
  realtime cfg_reset_rise [$];

  always @(negedge rst_n) core_reset_fall.push_back($realtime);
  always @(posedge rst_n) if (core_reset_fall.size() > core_reset_rise.size()) core_reset_rise.push_back($realtime);
  always @(negedge cfg_aresetn) cfg_reset_fall.push_back($realtime);
  always @(posedge cfg_aresetn)
    if (cfg_reset_fall.size() > cfg_reset_rise.size()) cfg_reset_rise.push_back($realtime);

  localparam int CORE_IN_RESET = 0;
  localparam int CORE_RUNNING = 1;
  localparam int CORE_EITHER = 2;

  // A transfer from t0 to t1 sees the core in reset for certain when it lies
  // between four clk_cfg periods after the fall of rst_n and its rise, and
  // sees it running when it keeps six periods clear of the reset on the
  // release side. Between the two either response is right.
  function automatic int core_state_during(realtime t0, realtime t1);
    real margin = 2.0 * lr_period;
    for (int i = 0; i < core_reset_fall.size(); i++) begin
      realtime fall = core_reset_fall[i];
      realtime rise = (i < core_reset_rise.size()) ? core_reset_rise[i] : 1.0e12;
      if (t0 >= fall + 4.0 * margin && t1 <= rise) return CORE_IN_RESET;
      if (t1 >= fall && t0 <= rise + 6.0 * margin) return CORE_EITHER;
    end
    return CORE_RUNNING;
  endfunction

  // Model cases
  string case_dir = "tests/cases";
  logic [63:0] case_cfg [0:8191];
  logic [63:0] case_smp [0:131071];
  logic [35:0] case_sym [0:32767];
  logic [31:0] case_info [0:63];
  logic [63:0] case_chk [0:4095];
  int case_cfg_n;
  int case_smp_n;
  // Valid cycles to stream: the sample file is sent again from its start until then
  int case_cycles;
  int case_sym_n;
  int case_chk_n;

  // Checkpoint file entries: a loop pause or a checkpoint after a number of valid
  // cycles, the registers to read there, and the end of the list
  localparam logic [31:0] CHECK_GAP = 32'hFFFF_FFFD;
  localparam logic [31:0] CHECK_POINT = 32'hFFFF_FFFE;
  localparam logic [31:0] CHECK_END = 32'hFFFF_FFFF;
  localparam int CASE_GAP_CYCLES = 32;

  // Symbol port
  localparam int COMPARE_NONE = 0;
  localparam int COMPARE_PREDICTED = 1;
  localparam int COMPARE_CASE = 2;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  int compare_mode = COMPARE_NONE;
  int ready_mode = READY_LOW;
  int ready_percent = 50;
  int words_received;
  int case_word;
  bit word_held;
  logic [32:0] held_word;
  int core_reset_edges;
  longint frame_first_cycle;
  int frame_words;
  bit frame_ready_throughout;
  real symbol_rate_min = 1.0e9;
  int frames_timed;

  function automatic void word_received(logic [32:0] word);
    logic [32:0] expected;
    words_received++;
    if (frame_words == 0) begin
      frame_first_cycle = core_cycle;
      frame_ready_throughout = 1;
    end
    frame_words++;
    if (word[32]) begin
      if (frame_ready_throughout) begin
        real rate = real'(frame_words) / real'(core_cycle - frame_first_cycle + 1);
        if (rate < symbol_rate_min) symbol_rate_min = rate;
        frames_timed++;
      end
      frame_words = 0;
    end
    case (compare_mode)
      COMPARE_PREDICTED: begin
        checks++;
        if (pred.words.size() == 0) begin
          fail($sformatf("symbol word %09h arrived, none was due", word));
        end else begin
          expected = pred.words.pop_front();
          if (word !== expected)
            fail($sformatf("symbol word %0d: last %b data %08h, expected last %b data %08h",
                           words_received, word[32], word[31:0], expected[32], expected[31:0]));
        end
      end
      COMPARE_CASE: begin
        checks++;
        if (case_word >= case_sym_n) begin
          fail($sformatf("symbol word %09h arrived after the case's %0d words", word, case_sym_n));
        end else begin
          expected = case_sym[1 + case_word][32:0];
          if (word !== expected)
            fail($sformatf("case word %0d: last %b data %08h, expected last %b data %08h",
                           case_word, word[32], word[31:0], expected[32], expected[31:0]));
          case_word++;
        end
      end
      default: fail($sformatf("symbol word %09h arrived while no symbols may appear", word));
    endcase
  endfunction

  function automatic void symbol_port_sample();
    logic [32:0] word = {sym_last, sym_data};
    if (!rst_n) core_reset_edges++;
    else core_reset_edges = 0;
    if (!power_done) return;
    monitor_checks++;
    if (rst_n && $isunknown(sym_valid))
      fail("sym_valid unknown");
    if (sym_valid === 1'b1 && $isunknown({sym_last, sym_data}))
      fail("symbol word unknown while sym_valid is high");
    if (core_reset_edges >= 3 && sym_valid !== 1'b0)
      fail("sym_valid high during a core reset");
    if (word_held && core_reset_edges == 0 && !(sym_valid === 1'b1 && word === held_word))
      fail($sformatf("symbol word %09h changed or withdrawn while sym_ready was low", held_word));
    word_held = (sym_valid === 1'b1) && !sym_ready && core_reset_edges == 0;
    held_word = word;
    if (frame_words > 0 && !sym_ready) frame_ready_throughout = 0;
    if (sym_valid === 1'b1 && sym_ready) word_received(word);
  endfunction

  always @(posedge clk_core_out) begin
    #1;
    case (ready_mode)
      READY_HIGH: sym_ready = 1;
      READY_RANDOM: sym_ready = ($urandom_range(0, 99) < ready_percent);
      default: sym_ready = 0;
    endcase
  end

  // Sample port
  localparam int SAMPLES_OFF = 0;
  localparam int SAMPLES_RANDOM = 1;
  localparam int SAMPLES_CASE = 2;
  localparam int SAMPLES_PATTERN = 3;

  int sample_mode = SAMPLES_OFF;
  int sample_percent = 100;
  int case_pos;
  int case_limit;
  int case_gap_left;
  int case_gaps [$];
  longint case_last_cycle;
  longint pattern_sent;
  longint pattern_limit;

  always @(posedge clk_smp_out) begin
    #1;
    smp_valid = 0;
    smp_data = {$urandom, $urandom};
    case (sample_mode)
      SAMPLES_RANDOM: smp_valid = ($urandom_range(0, 99) < sample_percent);
      SAMPLES_CASE:
        if (case_gap_left > 0) begin
          case_gap_left--;
        end else if (case_pos < case_limit && $urandom_range(0, 99) < sample_percent) begin
          smp_valid = 1;
          smp_data = case_smp[1 + case_pos % case_smp_n];
          case_pos++;
          case_last_cycle = core_cycle;
          if (case_gaps.size() > 0 && case_gaps[0] == case_pos) begin
            void'(case_gaps.pop_front());
            case_gap_left = CASE_GAP_CYCLES;
          end
        end
      SAMPLES_PATTERN:
        if (pattern_sent < pattern_limit && $urandom_range(0, 99) < sample_percent) begin
          smp_valid = 1;
          smp_data = pred.make_sample();
          pred.cycle(smp_data);
          pattern_sent++;
        end
      default: ;
    endcase
  end

  // Interrupt line
  bit irq_must_stay_low;

  always @(posedge clk_cfg_out) begin
    if (irq_must_stay_low && power_done) begin
      monitor_checks++;
      if (cfg_irq !== 1'b0) fail("cfg_irq rose while no enabled event may occur");
    end
  end

  // AXI protocol monitor
  int cfg_reset_edges;
  int cfg_quiet;
  bit b_waiting;
  bit r_waiting;
  logic [1:0] b_held;
  logic [33:0] r_held;
  int aw_count;
  int w_count;
  int b_count;
  int ar_count;
  int r_count;

  function automatic void axi_monitor_sample();
    if (!cfg_aresetn) cfg_reset_edges++;
    else cfg_reset_edges = 0;
    if (!cfg_aresetn) cfg_quiet = 6;
    else if (cfg_quiet > 0) cfg_quiet--;
    if (!power_done) return;
    monitor_checks++;
    if (cfg_reset_edges >= 3 && (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid))
      fail("an AXI channel is ready, or a response valid, during a configuration reset");
    if (!cfg_aresetn) begin
      b_waiting = 0;
      r_waiting = 0;
      {aw_count, w_count, b_count, ar_count, r_count} = '0;
      return;
    end

    // The master may start in the first cycle after the release, so the
    // handshakes are counted from there, and the other checks start a few
    // cycles later.
    if (cfg_quiet == 0) begin
      if ($isunknown({cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid, cfg_irq}))
        fail("AXI output unknown");
      if (b_waiting && !(cfg_bvalid === 1'b1 && cfg_bresp === b_held))
        fail("bvalid withdrawn or bresp changed while bready was low");
      if (r_waiting && !(cfg_rvalid === 1'b1 && {cfg_rresp, cfg_rdata} === r_held))
        fail("rvalid withdrawn or read data changed while rready was low");
    end
    b_waiting = cfg_bvalid && !cfg_bready;
    b_held = cfg_bresp;
    r_waiting = cfg_rvalid && !cfg_rready;
    r_held = {cfg_rresp, cfg_rdata};
    if (cfg_bvalid && cfg_bready) begin
      b_count++;
      if (b_count > aw_count || b_count > w_count) fail("write response without a write");
    end
    if (cfg_rvalid && cfg_rready) begin
      r_count++;
      if (r_count > ar_count) fail("read response without a read");
    end
    if (cfg_awvalid && cfg_awready) aw_count++;
    if (cfg_wvalid && cfg_wready) w_count++;
    if (cfg_arvalid && cfg_arready) ar_count++;
  endfunction

  // AXI master on clk_cfg_out. Each channel task starts just after an edge
  // and returns 1 ns after its handshake edge. A configuration reset resets
  // the master too: valids drop and waiting transfers are abandoned.
  int cfg_epoch;
  bit axi_busy;
  int axi_timeout = 3000;
  realtime axi_begin;
  realtime ar_time;

  always @(negedge cfg_aresetn) begin
    cfg_epoch++;
    cfg_awvalid = 0;
    cfg_wvalid = 0;
    cfg_arvalid = 0;
  end

  function automatic string resp_name(int resp);
    case (resp)
      OKAY: return "OKAY";
      1: return "EXOKAY";
      SLVERR: return "SLVERR";
      DECERR: return "DECERR";
      default: return "no response";
    endcase
  endfunction

  // W handshakes are counted rather than signalled by a named event. The
  // simulator left an event triggered from a class method set, so that a
  // later wait on it returned at once.
  int w_handshakes;

  localparam int SKIPPED = 5;
  bit bus_reserved;

  // Ordinary transfers go through one server process, in the order asked,
  // so that a register access in the runs is a request and a wait.
  localparam int JUDGE_NONE = 0;
  localparam int JUDGE_RESPONSE = 1;
  localparam int JUDGE_VALUE = 2;
  localparam int JUDGE_SHADOW = 3;

  typedef struct packed {
    logic write;
    logic polite;
    logic [1:0] judge;
    logic [2:0] expected_resp;
    logic [13:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [31:0] expected;
    logic [31:0] mask;
  } axi_request_t;

  axi_request_t requests [$];
  string request_notes [$];
  int requests_made;
  int requests_served;
  int result_resp [64];
  logic [31:0] result_data [64];
  realtime result_begin [64];

  // Registers that software can write, with their masks and reset values
  logic [31:0] shadow [logic [13:0]];
  logic [31:0] code_shadow [0:1023];

  function automatic bit offset_register(logic [13:0] address);
    return address >= REG_SLICE_OFFSET && address < REG_SLICE_OFFSET + 14'(4 * slice_count);
  endfunction

  function automatic logic [31:0] writable_mask(logic [13:0] address);
    if (offset_register(address)) return 32'h3F;
    case (address)
      REG_CTRL: return 32'h1;
      REG_IRQ_ENABLE: return 32'h7;
      REG_CARRIER_FREQ, REG_CHIP_STEP, REG_LOCK_THRESHOLD: return 32'hFFFF_FFFF;
      REG_CODE_LENGTH, REG_CODE_PHASE: return 32'h7FFF;
      REG_BLOCK_LENGTH: return 32'hFFFF;
      REG_SLICE_ENABLE: return (32'h1 << slice_count) - 1;
      REG_SHIFTS: return 32'hF0F;
      REG_LOOP_GAINS: return 32'h1F1F_1F1F;
      REG_TRACK_SLICE: return 32'h1F;
      REG_DEINT_ROWS, REG_DEINT_COLS, REG_SYM_SKIP: return 32'h3FFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [13:0] address);
    if (offset_register(address)) return 32'((address - REG_SLICE_OFFSET) % 64);
    case (address)
      REG_CHIP_STEP: return 32'h3000_0000;
      REG_CODE_LENGTH, REG_BLOCK_LENGTH: return 32'h3FF;
      REG_SLICE_ENABLE: return (32'h1 << slice_count) - 1;
      REG_DEINT_ROWS: return 32'd4;
      REG_DEINT_COLS: return 32'd1;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit stopped_register(logic [13:0] address);
    return address == REG_CODE_LENGTH || address == REG_BLOCK_LENGTH ||
           address == REG_DEINT_ROWS || address == REG_DEINT_COLS;
  endfunction

  function automatic bit core_register(logic [13:0] address);
    return address == REG_STATUS || (address >= REG_BLOCK_COUNT && address <= REG_TRACK_IQ) ||
           (address >= REG_SLICE_ENERGY && address < REG_SLICE_ENERGY + 14'(4 * slice_count)) ||
           address >= REG_CODE_MEM;
  endfunction

  // Masks and reset values as tables, filled once
  logic [31:0] mask_table [logic [13:0]];
  logic [31:0] default_table [logic [13:0]];

  int map_top = 14'h100;

  function automatic void build_tables();
    mask_table.delete();
    default_table.delete();
    for (int a = 0; a < map_top; a += 4) begin
      if (writable_mask(14'(a)) != 0) begin
        mask_table[14'(a)] = writable_mask(14'(a));
        default_table[14'(a)] = reset_value(14'(a));
      end
    end
  endfunction

  function automatic void shadow_defaults();
    shadow = default_table;
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic void shadow_write(logic [13:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] mask = strobe_mask(strobe);
    if (address >= REG_CODE_MEM) begin
      int w = (address - REG_CODE_MEM) / 4;
      code_shadow[w] = (code_shadow[w] & ~mask) | (data & mask);
    end else if (shadow.exists(address)) begin
      shadow[address] = ((shadow[address] & ~mask) | (data & mask)) & mask_table[address];
    end
  endfunction

  // Case files
  function automatic bit file_present(string path);
    int fd = $fopen(path, "r");
    if (fd != 0) $fclose(fd);
    return fd != 0;
  endfunction

  function automatic int info(int index);
    return int'(case_info[1 + index]);
  endfunction

  // The bench's own streams (step of one sample, loop gains zero)
  bit hold_known;

  // Lock threshold between the prompt energies of strong and weak blocks
  function automatic int unsigned own_threshold();
    int shift = (pred.dump_shift > 12) ? 12 : pred.dump_shift;
    longint prompt = longint'(2 * 25 * 256) >>> shift;
    return 32'(prompt * prompt);
  endfunction

  bit check_lock_state = 1;

  // AXI traffic behind the resets: reads of both sides and writes to two
  // registers that the checks of that run leave alone
  bit background_on;
  bit background_idle = 1;

  function automatic bit cfg_reset_since(realtime t0);
    foreach (cfg_reset_fall[i]) if (cfg_reset_fall[i] >= t0 - 1.0) return 1;
    return 0;
  endfunction

  function automatic void judge_transfer(logic [13:0] address, bit write, logic [31:0] data, int resp,
                                         realtime t0, realtime t1);
    string what = $sformatf("%s 0x%03h from %0.1f to %0.1f ns", write ? string'("write") : string'("read"),
                            address, t0, t1);
    if (resp == ABANDONED) begin
      check(cfg_reset_since(t0), {what, ": abandoned without a configuration reset"});
      return;
    end
    if (core_register(address)) begin
      case (core_state_during(t0, t1))
        CORE_IN_RESET: check(resp == SLVERR, $sformatf("%s during a core reset: %s", what, resp_name(resp)));
        CORE_RUNNING: check(resp == OKAY, $sformatf("%s: %s", what, resp_name(resp)));
        default: check(resp == OKAY || resp == SLVERR, $sformatf("%s near a core reset: %s", what, resp_name(resp)));
      endcase
      return;
    end
    check(resp == OKAY, $sformatf("%s: %s", what, resp_name(resp)));
    if (write || resp != OKAY) return;
    if (address == REG_ID) check(data == id_value(), $sformatf("%s: ID %08h", what, data));
    else if (shadow.exists(address))
      check(data == shadow[address], $sformatf("%s: %08h, expected %08h", what, data, shadow[address]));
  endfunction

  // Stops around a block end: the first at this many chips sent, then two cycles later every other try
  localparam int STOP_TRIGGER = 262;
  localparam int STOP_SWEEP = 8;

  // clk_core cycle of the last release of rst_n
  longint release_cycle;

  // Every task with a delay lives in this class. The simulator inlines module
  // tasks into their callers, which made the whole bench one C++ function
  // that did not compile in forty minutes. Class methods are compiled one by
  // one.
  class bench_tasks;

    task automatic serve();
      forever begin
        axi_request_t request;
        string note;
        int slot;
        int resp;
        logic [31:0] data;
        bit aw_done, w_done, done;
        wait (requests_made > requests_served);
        request = requests.pop_front();
        note = request_notes.pop_front();
        slot = requests_served % 64;
        data = '0;
        if (request.polite && bus_reserved) begin
          resp = SKIPPED;
          cfg_edges(1);
        end else begin
          axi_take();
          cfg_edges(1);
          result_begin[slot] = $realtime;
          if (request.write) begin
            fork
              send_aw(request.address, 0, aw_done);
              send_w(request.data, request.strobe, 0, w_done);
            join
            if (aw_done && w_done) take_b(0, resp);
            else resp = ABANDONED;
          end else begin
            send_ar(request.address, 0, done);
            if (done) take_r(0, data, resp);
            else resp = ABANDONED;
          end
          axi_busy = 0;
        end
        if (request.write && resp == OKAY) shadow_write(request.address, request.data, request.strobe);
        if (request.judge == JUDGE_RESPONSE)
          check(resp == int'(request.expected_resp),
                $sformatf("%s 0x%03h%s: %s, expected %s", request.write ? string'("write") : string'("read"),
                          request.address,
                          request.write ? $sformatf(" = %08h (strobe %b)", request.data, request.strobe) : "",
                          resp_name(resp), resp_name(int'(request.expected_resp))));
        if (request.judge == JUDGE_SHADOW) begin
          request.expected = shadow[request.address];
          request.judge = JUDGE_VALUE;
        end
        if (request.judge == JUDGE_VALUE)
          check(resp == OKAY && (data & request.mask) == (request.expected & request.mask),
                $sformatf("%s (0x%03h): read %08h with %s, expected %08h (mask %08h)", note, request.address,
                          data, resp_name(resp), request.expected, request.mask));
        result_resp[slot] = resp;
        result_data[slot] = data;
        requests_served++;
      end
    endtask

    // A master in reset drives no valid: the earliest is just after the first
    // clk_cfg edge with cfg_aresetn high.
    task automatic out_of_reset();
      if (cfg_aresetn !== 1'b1) begin
        wait (cfg_aresetn === 1'b1);
        @(posedge clk_cfg_out);
        #1;
      end
    endtask

    task automatic cfg_edges(int count);
      repeat (count) @(posedge clk_cfg_out);
      #1;
    endtask

    task automatic core_edges(int count);
      repeat (count) @(posedge clk_core_out);
      #1;
    endtask

    task automatic send_aw(input logic [13:0] address, input int delay, output bit done);
      int epoch = cfg_epoch;
      int waited = 0;
      done = 0;
      repeat (delay) cfg_edges(1);
      out_of_reset();
      if (epoch != cfg_epoch) epoch = cfg_epoch;
      cfg_awaddr = address;
      cfg_awvalid = 1;
      forever begin
        @(posedge clk_cfg_out);
        if (epoch != cfg_epoch) return;
        if (cfg_awready) break;
        if (++waited > axi_timeout) begin
          fail($sformatf("write address 0x%03h not accepted", address));
          break;
        end
      end
      done = (waited <= axi_timeout);
      #1 cfg_awvalid = 0;
    endtask

    task automatic send_w(input logic [31:0] data, input logic [3:0] strobe, input int delay, output bit done);
      int epoch = cfg_epoch;
      int waited = 0;
      done = 0;
      repeat (delay) cfg_edges(1);
      out_of_reset();
      if (epoch != cfg_epoch) epoch = cfg_epoch;
      cfg_wdata = data;
      cfg_wstrb = strobe;
      cfg_wvalid = 1;
      forever begin
        @(posedge clk_cfg_out);
        if (epoch != cfg_epoch) return;
        if (cfg_wready) break;
        if (++waited > axi_timeout) begin
          fail("write data not accepted");
          break;
        end
      end
      w_handshakes++;
      done = (waited <= axi_timeout);
      #1 cfg_wvalid = 0;
    endtask

    task automatic send_ar(input logic [13:0] address, input int delay, output bit done);
      int epoch = cfg_epoch;
      int waited = 0;
      done = 0;
      repeat (delay) cfg_edges(1);
      out_of_reset();
      if (epoch != cfg_epoch) epoch = cfg_epoch;
      cfg_araddr = address;
      cfg_arvalid = 1;
      forever begin
        @(posedge clk_cfg_out);
        if (epoch != cfg_epoch) return;
        if (cfg_arready) break;
        if (++waited > axi_timeout) begin
          fail($sformatf("read address 0x%03h not accepted", address));
          break;
        end
      end
      ar_time = $realtime;
      done = (waited <= axi_timeout);
      #1 cfg_arvalid = 0;
    endtask

    task automatic take_b(input int hold, output int resp);
      int epoch = cfg_epoch;
      int waited = 0;
      resp = ABANDONED;
      cfg_bready = (hold <= 0);
      forever begin
        @(posedge clk_cfg_out);
        if (epoch != cfg_epoch) break;
        if (cfg_bvalid && cfg_bready) begin
          resp = cfg_bresp;
          break;
        end
        if (++waited > axi_timeout) begin
          fail("no write response");
          break;
        end
        #1 if (waited >= hold) cfg_bready = 1;
      end
      #1 cfg_bready = 0;
    endtask

    task automatic take_r(input int hold, output logic [31:0] data, output int resp);
      int epoch = cfg_epoch;
      int waited = 0;
      resp = ABANDONED;
      data = '0;
      cfg_rready = (hold <= 0);
      forever begin
        @(posedge clk_cfg_out);
        if (epoch != cfg_epoch) break;
        if (cfg_rvalid && cfg_rready) begin
          resp = cfg_rresp;
          data = cfg_rdata;
          break;
        end
        if (++waited > axi_timeout) begin
          fail("no read response");
          break;
        end
        #1 if (waited >= hold) cfg_rready = 1;
      end
      #1 cfg_rready = 0;
    endtask

    task automatic axi_take();
      wait (!axi_busy);
      axi_busy = 1;
    endtask

    task automatic axi_transfer(input axi_request_t request, input string note, output logic [31:0] read_data,
                                output int resp);
      int ticket = requests_made;
      requests.push_back(request);
      request_notes.push_back(note);
      requests_made++;
      wait (requests_served > ticket);
      resp = result_resp[ticket % 64];
      read_data = result_data[ticket % 64];
      axi_begin = result_begin[ticket % 64];
    endtask

    task automatic axi_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output int resp, input bit polite = 0);
      logic [31:0] unused;
      axi_transfer({1'b1, polite, 2'(JUDGE_NONE), 3'(OKAY), address, data, strobe, 32'h0, 32'h0}, "", unused, resp);
    endtask

    task automatic axi_read(input logic [13:0] address, output logic [31:0] data, output int resp,
                            input bit polite = 0);
      axi_transfer({1'b0, polite, 2'(JUDGE_NONE), 3'(OKAY), address, 32'h0, 4'h0, 32'h0, 32'h0}, "", data, resp);
    endtask

    task automatic reg_write(input logic [13:0] address, input logic [31:0] data,
                             input int expected = OKAY, input logic [3:0] strobe = 4'hF);
      logic [31:0] unused;
      int resp;
      axi_transfer({1'b1, 1'b0, 2'(JUDGE_RESPONSE), 3'(expected), address, data, strobe, 32'h0, 32'h0}, "",
                   unused, resp);
    endtask

    task automatic reg_read(input logic [13:0] address, output logic [31:0] data, input int expected = OKAY);
      int resp;
      axi_transfer({1'b0, 1'b0, 2'(JUDGE_RESPONSE), 3'(expected), address, 32'h0, 4'h0, 32'h0, 32'h0}, "",
                   data, resp);
    endtask

    task automatic reg_expect(input logic [13:0] address, input logic [31:0] value, input string what,
                              input logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] data;
      int resp;
      axi_transfer({1'b0, 1'b0, 2'(JUDGE_VALUE), 3'(OKAY), address, 32'h0, 4'h0, value, mask}, what, data, resp);
    endtask

    task automatic status_expect(input int bit_index, input bit value, input string what);
      reg_expect(REG_STATUS, 32'(value) << bit_index, what, 32'h1 << bit_index);
    endtask

    task automatic wait_status(input int bit_index, input bit value, input int tries, input string what);
      logic [31:0] data;
      int resp;
      for (int i = 0; i < tries; i++) begin
        axi_read(REG_STATUS, data, resp);
        if (resp == OKAY && data[bit_index] == value) begin
          checks++;
          return;
        end
        cfg_edges(4);
      end
      fail($sformatf("%s: STATUS bit %0d did not become %0d", what, bit_index, value));
    endtask

    // Compared with the shadow when the read is served, after any write queued ahead of it
    task automatic check_configuration(input string when);
      logic [31:0] data;
      int resp;
      foreach (shadow[address])
        axi_transfer({1'b0, 1'b0, 2'(JUDGE_SHADOW), 3'(OKAY), address, 32'h0, 4'h0, 32'h0, 32'hFFFF_FFFF},
                     {"register ", when}, data, resp);
    endtask

    // Power-on: both resets low together for 16 clk_lr cycles after the clocks run
    task automatic power_on(input bit low_rate);
      logic [31:0] id;
      // The pins stay high for the first 200 ns, so that the design's
      // synchronized resets are driven high before power-on pulls them
      // low. A two-state simulator starts them at 0, and the flops that
      // they clear would never see a falling edge.
      if ($realtime < 1.0) #200;
      rst_n = 0;
      cfg_aresetn = 0;
      rate_sel = low_rate;
      #(16.0 * lr_period + 20.0);
      rst_n = 1;
      cfg_aresetn = 1;
      pred.core_reset();
      cfg_edges(4);
      power_done = 1;
      pulse_check = 1;
      reg_read(REG_ID, id);
      check(id[31:8] == 24'h445352 && id[7:0] >= 6 && id[7:0] <= 20, $sformatf("ID %08h", id));
      slice_count = int'(id[7:0]);
      pred.slices = slice_count;
      build_tables();
      shadow_defaults();
      status_expect(CLK_LR, low_rate, "clock source after power-on");
    endtask

    task automatic configuration_reset(input int cycles);
      cfg_edges(1);
      cfg_aresetn = 0;
      cfg_edges(cycles);
      cfg_aresetn = 1;
      shadow_defaults();
      cfg_edges(4);
    endtask

    task automatic check_core_period(input string when);
      real expected = selected_period();
      repeat (3) begin
        @(posedge clk_core_out);
        #0.01;
        check(core_period_seen > expected - 0.002 && core_period_seen < expected + 0.002,
              $sformatf("%s: clk_core_out period %0.3f ns, expected %0.3f ns", when, core_period_seen, expected));
      end
    endtask

    task automatic switch_rate(input bit low_rate, input string when);
      rate_sel = low_rate;
      #400;
      check_core_period(when);
      status_expect(CLK_LR, low_rate, when);
    endtask

    task automatic load_case(input string name, output bit ok);
      string base = {case_dir, "/", name};
      string parts [5] = '{".cfg.hex", ".smp.hex", ".sym.hex", ".info.hex", ".chk.hex"};
      int errors_before = errors;
      ok = 1;
      foreach (parts[i]) begin
        if (!file_present({base, parts[i]})) begin
          fail($sformatf("case file %s%s is missing", base, parts[i]));
          ok = 0;
        end
      end
      if (!ok) return;
      foreach (case_cfg[i]) case_cfg[i] = '0;
      case_info[0] = '0;
      case_smp[0] = '0;
      case_sym[0] = '0;
      case_chk[0] = '0;
      $readmemh({base, ".cfg.hex"}, case_cfg);
      $readmemh({base, ".smp.hex"}, case_smp);
      $readmemh({base, ".sym.hex"}, case_sym);
      $readmemh({base, ".info.hex"}, case_info);
      $readmemh({base, ".chk.hex"}, case_chk);
      case_cfg_n = -1;
      foreach (case_cfg[i]) begin
        if (case_cfg[i][63:32] == 32'hFFFF_FFFF) begin
          case_cfg_n = i;
          break;
        end
      end
      case_smp_n = int'(case_smp[0]);
      case_cycles = (case_info[0] > 7) ? int'(case_info[8]) : case_smp_n;
      case_sym_n = int'(case_sym[0]);
      case_chk_n = int'(case_chk[0]);
      case_gaps.delete();
      if (case_cfg_n < 0) fail($sformatf("%s.cfg.hex has no closing CTRL entry", base));
      if (case_smp_n <= 0 || case_smp_n >= $size(case_smp))
        fail($sformatf("%s.smp.hex holds %0d cycles", base, case_smp_n));
      if (case_sym_n <= 0 || case_sym_n >= $size(case_sym))
        fail($sformatf("%s.sym.hex holds %0d words", base, case_sym_n));
      if (case_info[0] < 7) fail($sformatf("%s.info.hex holds %0d figures", base, case_info[0]));
      if (case_cycles < case_smp_n)
        fail($sformatf("%s.info.hex streams %0d cycles of the %0d in its samples", base, case_cycles, case_smp_n));
      if (case_chk_n <= 0 || case_chk_n >= $size(case_chk) || case_chk[case_chk_n][63:32] != CHECK_END)
        fail($sformatf("%s.chk.hex holds %0d entries and no end mark", base, case_chk_n));
      for (int i = 1; i < case_chk_n; i++)
        if (case_chk[i][63:32] == CHECK_GAP) case_gaps.push_back(int'(case_chk[i][31:0]));
      ok = errors == errors_before;
    endtask

    task automatic wait_code_ready(input string what);
      cfg_edges(8);
      wait_status(CODE_READY, 1, 200, what);
    endtask

    // Chip rate from two reads of CHIP_COUNT a known number of clk_cfg cycles
    // apart. The span is a multiple of three clk_cfg cycles (six clk_core
    // cycles), a whole number of periods of the chip pattern at 4/3 and at 2.
    task automatic measure_chip_rate(input string figure, input real expected, input int stream_cycles);
      logic [31:0] first_count, second_count;
      realtime first_time, second_time;
      real cfg_period = 2.0 * selected_period();
      int span = ((stream_cycles - 900) / 2) / 3 * 3;
      int elapsed, apart, resp;
      bit done;
      real rate;
      core_edges(300);
      axi_read(REG_CHIP_COUNT, first_count, resp);
      first_time = ar_time;
      check(resp == OKAY, "first CHIP_COUNT read");
      axi_take();
      elapsed = $rtoi(($realtime - first_time) / cfg_period + 0.5);
      cfg_edges(span - 1 - elapsed);
      send_ar(REG_CHIP_COUNT, 0, done);
      second_time = ar_time;
      take_r(0, second_count, resp);
      axi_busy = 0;
      check(resp == OKAY, "second CHIP_COUNT read");
      apart = $rtoi((second_time - first_time) / cfg_period + 0.5);
      check(case_pos < case_cycles, "the chip rate window ended before the samples");
      if (apart != span) $display("note: CHIP_COUNT reads %0d clk_cfg cycles apart, planned %0d", apart, span);
      rate = real'(second_count - first_count) / real'(2 * apart);
      $display("CHIP_COUNT %0d then %0d over %0d clk_core cycles", first_count, second_count, 2 * apart);
      $display("FIGURE %s %0.4f", figure, rate);
      check(rate > expected - 1.0e-4 && rate < expected + 1.0e-4,
            $sformatf("%s %0.6f, expected %0.6f", figure, rate, expected));
    endtask

    task automatic watch_lock(output bit acquired);
      logic [31:0] status;
      acquired = 0;
      while (case_pos < case_cycles) begin
        cfg_edges(64);
        reg_read(REG_STATUS, status);
        if (status[LOCK] && !acquired) begin
          acquired = 1;
          $display("[%0.3f ns] lock acquired after %0d sample cycles", $realtime, case_pos);
          reg_write(REG_IRQ_STATUS, 32'h1);
          reg_write(REG_IRQ_ENABLE, 32'h1);
          irq_must_stay_low = 1;
        end else if (acquired) begin
          check(status[LOCK], "lock lost after it was acquired");
        end
      end
    endtask

    // Checkpoints of a model case: the stream stops after the given number of
    // valid cycles, and once the pipeline has settled every listed register
    // must read the model's value. Energy words above the last slice read 0.
    task automatic case_checkpoints(input string name);
      int judged = 0;
      int at = 0;
      bit missed = 0;
      for (int i = 1; i < case_chk_n && !missed; i++) begin
        logic [31:0] kind, value;
        logic [13:0] address;
        kind = case_chk[i][63:32];
        value = case_chk[i][31:0];
        address = kind[13:0];
        if (kind == CHECK_POINT) begin
          at = int'(value);
          missed = at < case_pos;
          if (missed) begin
            fail($sformatf("%s: checkpoint after %0d cycles, but %0d were streamed", name, at, case_pos));
          end else begin
            case_limit = at;
            wait (case_pos == at);
            core_edges(120);
            judged++;
          end
        end else if (kind != CHECK_GAP) begin
          if (address >= REG_SLICE_ENERGY && address < REG_SLICE_ENERGY + 14'(4 * MAX_SLICES) &&
              (address - REG_SLICE_ENERGY) / 4 >= slice_count)
            value = 0;
          reg_expect(address, value, $sformatf("%s after %0d cycles", name, at));
        end
      end
      case_limit = case_cycles;
      $display("%s: %0d checkpoints judged", name, judged);
    endtask

    // One model case: configure from the .cfg file, start, wait for
    // CODE_READY, stream every sample cycle with the case's pauses and
    // compare the symbol port and the registers at the checkpoints.
    task automatic run_case(input string name, input bit first, input string chip_figure);
      bit ok, acquired;
      int closed, ctrl;
      real expected_rate;
      longint stream_begin;
      load_case(name, ok);
      if (!ok) return;
      closed = info(4);
      expected_rate = info(1) / 65536.0;
      $display("case %s: %0d sample cycles, %0d symbol words, %s rate, %s loop", name, case_cycles, case_sym_n,
               info(0) ? string'("low") : string'("high"), closed ? string'("closed") : string'("open"));
      allow(case_cycles * 30.0 + 200000.0);
      if (first) begin
        power_on(info(0));
      end else begin
        reg_write(REG_CTRL, 32'h0);
        configuration_reset(16);
        if (rate_sel != info(0)) switch_rate(info(0), {"clock source for ", name});
      end
      irq_must_stay_low = 0;
      for (int i = 0; i < case_cfg_n; i++) begin
        check(case_cfg[i][63:46] == 0, $sformatf("%s.cfg.hex entry %0d: address %08h", name, i, case_cfg[i][63:32]));
        reg_write(case_cfg[i][45:32], case_cfg[i][31:0]);
      end
      ctrl = int'(case_cfg[case_cfg_n][31:0]);
      case_word = 0;
      compare_mode = COMPARE_CASE;
      ready_mode = READY_HIGH;
      reg_write(REG_CTRL, ctrl);
      wait_code_ready({name, " start"});
      case_pos = 0;
      case_limit = case_cycles;
      case_gap_left = 0;
      sample_percent = 100;
      stream_begin = core_cycle;
      if (name == "workload") $display("FIGURE workload_start_ns %0.0f", $realtime);
      sample_mode = SAMPLES_CASE;
      // The chip rate is measured over the first two fifths, before the first checkpoint
      fork
        begin
          if (chip_figure != "") measure_chip_rate(chip_figure, expected_rate, case_cycles * 2 / 5);
          case_checkpoints(name);
        end
        if (closed) watch_lock(acquired);
      join
      wait (case_pos == case_cycles);
      core_edges(1);
      sample_mode = SAMPLES_OFF;
      if (name == "workload") $display("FIGURE workload_end_ns %0.0f", $realtime);
      $display("%s: %0d sample cycles streamed in %0d clk_core cycles", name, case_cycles,
               case_last_cycle - stream_begin);
      core_edges(600);
      // A long last frame is still being read out, one word a cycle
      for (int edges = 0; edges < case_sym_n && case_word < case_sym_n; edges++) core_edges(1);

      check(case_word == case_sym_n, $sformatf("%s: %0d of %0d symbol words arrived", name, case_word, case_sym_n));
      status_expect(LOCK, info(5), {name, ": lock at the end"});
      if (closed && info(5)) check(acquired, {name, ": lock was never acquired"});
      status_expect(OVERFLOW, 0, {name, ": overflow"});
      compare_mode = COMPARE_NONE;
      irq_must_stay_low = 0;
    endtask

    task automatic own_configure(input bit new_code);
      int words = (pred.code_length + 32) / 32;
      logic [31:0] enables = '0;
      if (new_code)
        for (int j = 0; j <= pred.code_length; j++) pred.code[j] = 1'($urandom_range(0, 1));
      for (int s = 0; s < slice_count; s++) enables[s] = pred.slice_enable[s];
      reg_write(REG_CHIP_STEP, STEP_ONE_SAMPLE);
      reg_write(REG_CARRIER_FREQ, pred.carrier_freq);
      reg_write(REG_LOOP_GAINS, 32'h0);
      reg_write(REG_CODE_LENGTH, 32'(pred.code_length));
      reg_write(REG_CODE_PHASE, 32'(pred.code_phase));
      reg_write(REG_BLOCK_LENGTH, 32'(pred.block_length));
      reg_write(REG_SHIFTS, 32'((pred.sym_shift << 8) | pred.dump_shift));
      reg_write(REG_TRACK_SLICE, 32'(pred.track_slice));
      reg_write(REG_LOCK_THRESHOLD, pred.lock_threshold);
      reg_write(REG_SLICE_ENABLE, 32'(enables));
      reg_write(REG_DEINT_ROWS, 32'(pred.rows));
      reg_write(REG_DEINT_COLS, 32'(pred.cols));
      for (int s = 0; s < slice_count; s++) reg_write(REG_SLICE_OFFSET + 14'(4 * s), 32'(pred.slice_offset[s]));
      for (int w = 0; w < words; w++) begin
        logic [31:0] value;
        // ones above the code length, which the code unit must leave out
        for (int j = 0; j < 32; j++) value[j] = (32 * w + j <= pred.code_length) ? pred.code[32 * w + j] : 1'b1;
        reg_write(REG_CODE_MEM + 14'(4 * w), value);
      end
    endtask

    task automatic own_start(input bit sync, input int skip, input bit keep_irq = 0);
      sample_mode = SAMPLES_OFF;
      pattern_limit = pattern_sent;
      reg_write(REG_SYM_SKIP, 32'(skip));
      if (!keep_irq) begin
        reg_write(REG_IRQ_STATUS, 32'h7);
        pred.clear_irq();
      end
      pred.start(sync, skip);
      compare_mode = COMPARE_PREDICTED;
      reg_write(REG_CTRL, sync ? 32'h5 : 32'h1);
      wait_code_ready("start of the own stream");
      sample_mode = SAMPLES_PATTERN;
    endtask

    task automatic stream_cycles(input int count);
      pattern_limit = pattern_sent + count;
      wait (pattern_sent == pattern_limit);
    endtask

    // Streams until the predictor has dumped the given number of blocks,
    // plus four cycles so that the hardware, which holds a few chips in its
    // pipeline, has dumped them too.
    task automatic stream_blocks(input int target);
      while (pred.blocks < target) stream_cycles(1);
      stream_cycles(4);
    endtask

    task automatic stream_frames(input int count);
      stream_blocks(pred.blocks + pred.blocks_to_frame_end() + count * pred.rows * pred.cols);
    endtask

    task automatic pause();
      pattern_limit = pattern_sent;
      pred.settle(pred.hold);
      core_edges(80);
    endtask

    // The first pause of a stream tells how many chips the hardware holds:
    // the interpolator works one accepted cycle behind its input.
    task automatic learn_hold();
      logic [31:0] count;
      int held;
      reg_read(REG_CHIP_COUNT, count);
      held = pred.tuples - int'(count);
      check(held >= 0 && held <= 8, $sformatf("CHIP_COUNT %0d after %0d accepted cycles", count, pred.accepted));
      if (held < 0 || held > 8) return;
      if (hold_known) check(held == pred.hold, $sformatf("%0d chips held at a pause, earlier %0d", held, pred.hold));
      else $display("at a pause the pipeline holds %0d chips (CHIP_COUNT %0d after %0d cycles)",
                    held, count, pred.accepted);
      pred.hold = held;
      hold_known = 1;
    endtask

    task automatic check_receiver(input string where);
      logic [31:0] irq;
      reg_expect(REG_BLOCK_COUNT, pred.blocks, {"BLOCK_COUNT ", where});
      reg_expect(REG_CHIP_COUNT, pred.tuples - pred.hold, {"CHIP_COUNT ", where});
      if (pred.blocks > 0) begin
        reg_expect(REG_TRACK_EARLY, pred.track_early, {"TRACK_EARLY ", where});
        reg_expect(REG_TRACK_PROMPT, pred.track_prompt, {"TRACK_PROMPT ", where});
        reg_expect(REG_TRACK_LATE, pred.track_late, {"TRACK_LATE ", where});
        reg_expect(REG_TRACK_IQ, pred.track_iq, {"TRACK_IQ ", where});
        for (int s = 0; s < slice_count; s++)
          if (check_lock_state || s != slice_count - 1)
            reg_expect(REG_SLICE_ENERGY + 14'(4 * s), pred.energy[s], $sformatf("SLICE_ENERGY[%0d] %s", s, where));
      end
      reg_expect(REG_CODE_CORR, 0, {"CODE_CORR ", where});
      reg_expect(REG_CARRIER_CORR, 0, {"CARRIER_CORR ", where});
      reg_expect(REG_STATUS, (32'(pred.synced) << SYNCED) | (32'(rate_sel) << CLK_LR) | (32'h1 << CODE_READY) |
                 (32'(pred.overflow) << OVERFLOW) | 32'(pred.lock),
                 {"STATUS ", where}, check_lock_state ? 32'h1F : 32'h1E);
      reg_read(REG_IRQ_STATUS, irq);
      check(irq[2] == pred.irq_block && irq[1] == pred.irq_overflow && (!check_lock_state || irq[0] == pred.irq_lock),
            $sformatf("IRQ_STATUS %s: %03b, expected %b%b%b", where, irq[2:0],
                      pred.irq_block, pred.irq_overflow, pred.irq_lock));
      reg_write(REG_IRQ_STATUS, 32'h7);
      pred.clear_irq();
    endtask

    task automatic drain(input string what);
      int waited = 0;
      while (pred.words.size() != 0 && waited < 20000) begin
        @(posedge clk_core_out);
        waited++;
      end
      check(pred.words.size() == 0, $sformatf("%s: %0d symbol words did not arrive", what, pred.words.size()));
      pred.words.delete();
      core_edges(20);
    endtask

    task automatic own_stop();
      pattern_limit = pattern_sent;
      reg_write(REG_CTRL, 32'h0);
      pred.stop();
    endtask

    task automatic random_offsets();
      foreach (pred.slice_offset[s]) pred.slice_offset[s] = $urandom_range(0, 63);
    endtask

    task automatic background_traffic();
      background_idle = 0;
      while (background_on) begin
        logic [13:0] address;
        logic [31:0] data;
        bit write;
        int resp;
        realtime t0;
        int pick = $urandom_range(0, 9);
        case (pick)
          0: address = REG_ID;
          1: address = REG_CTRL;
          2: address = REG_STATUS;
          3: address = REG_CHIP_COUNT;
          4: address = REG_SLICE_ENERGY + 14'(4 * 2);
          5, 6: address = REG_LOCK_THRESHOLD;
          7, 8: address = REG_SLICE_OFFSET + 14'(4 * (slice_count - 1));
          default: address = REG_IRQ_ENABLE;
        endcase
        write = (pick == 6 || pick == 8 || pick == 9);
        data = (pick == 9) ? 32'h0 : $urandom;
        wait (!bus_reserved);
        if (write) axi_write(address, data, 4'hF, resp, 1);
        else axi_read(address, data, resp, 1);
        if (resp != SKIPPED) begin
          t0 = axi_begin;
          judge_transfer(address, write, data, resp, t0, $realtime);
        end
        repeat ($urandom_range(0, 3)) @(posedge clk_cfg_out);
        #1;
      end
      background_idle = 1;
    endtask

    task automatic background_start();
      background_on = 1;
      fork
        background_traffic();
      join_none
    endtask

    task automatic background_stop();
      background_on = 0;
      wait (background_idle);
    endtask

    // First accesses after a reset: the symbol port is read from the first
    // clk_core cycle, and the AXI master starts its transfers in the first
    // clk_cfg cycle in which it may.
    task automatic first_accesses(input string which);
      logic [31:0] data;
      int resp;
      bit done;
      realtime t0 = $realtime;
      send_ar(REG_STATUS, 0, done);
      take_r(0, data, resp);
      judge_transfer(REG_STATUS, 0, data, resp, t0, $realtime);
      t0 = $realtime;
      send_ar(REG_ID, 0, done);
      take_r(0, data, resp);
      judge_transfer(REG_ID, 0, data, resp, t0, $realtime);
      t0 = $realtime;
      fork
        send_aw(REG_LOCK_THRESHOLD, 0, done);
        send_w(32'h00C0_FFEE, 4'hF, 0, done);
      join
      take_b(0, resp);
      judge_transfer(REG_LOCK_THRESHOLD, 1, 32'h0, resp, t0, $realtime);
      if (resp == OKAY) shadow_write(REG_LOCK_THRESHOLD, 32'h00C0_FFEE, 4'hF);
      t0 = $realtime;
      send_ar(REG_CTRL, 0, done);
      take_r(0, data, resp);
      judge_transfer(REG_CTRL, 0, data, resp, t0, $realtime);
      checks++;
      $display("[%0.3f ns] first accesses after %s served", $realtime, which);
    endtask

    // rst_n alone, for a length in ns, optionally switching the clock inside it
    task automatic core_reset_pulse(input real length, input bit samples_through, input int switch_to = -1);
      realtime fall;
      bus_reserved = 1;
      core_edges(1);
      fall = $realtime;
      rst_n = 0;
      sample_mode = SAMPLES_RANDOM;
      sample_percent = 80;
      fork
        begin
          if (switch_to >= 0) begin
            #20;
            rate_sel = switch_to;
          end
        end
        begin
          #(length - 3.0 * lr_period);
          if (!samples_through) sample_mode = SAMPLES_OFF;
          #(fall + length - $realtime);
          rst_n = 1;
          release_cycle = core_cycle;
          sym_ready = 1;
          ready_mode = READY_HIGH;
          pred.core_reset();
        end
        begin
          axi_take();
          wait (rst_n === 1'b1);
          first_accesses("rst_n");
          axi_busy = 0;
        end
      join
      bus_reserved = 0;
    endtask

    // cfg_aresetn alone, for a number of clk_cfg cycles
    task automatic cfg_reset_pulse(input int cycles);
      bus_reserved = 1;
      cfg_edges(1);
      cfg_aresetn = 0;
      fork
        begin
          repeat (cycles) @(posedge clk_cfg_out);
          #1;
          cfg_aresetn = 1;
          shadow_defaults();
          sym_ready = 1;
          ready_mode = READY_HIGH;
        end
        begin
          axi_take();
          wait (cfg_aresetn === 1'b1);
          cfg_edges(1);
          first_accesses("cfg_aresetn");
          axi_busy = 0;
        end
      join
      bus_reserved = 0;
    endtask

    // Both resets together, at the power-on minimum
    task automatic power_cycle();
      bus_reserved = 1;
      core_edges(1);
      rst_n = 0;
      cfg_aresetn = 0;
      sample_mode = SAMPLES_RANDOM;
      fork
        begin
          #(16.0 * lr_period);
          rst_n = 1;
          cfg_aresetn = 1;
          shadow_defaults();
          pred.core_reset();
          sym_ready = 1;
          ready_mode = READY_HIGH;
        end
        begin
          axi_take();
          wait (cfg_aresetn === 1'b1);
          cfg_edges(1);
          first_accesses("power-on");
          axi_busy = 0;
        end
      join
      bus_reserved = 0;
    endtask

    // Runs

    task automatic test_workload();
      run_case("workload", 1, "chips_per_cycle");
      check(frames_timed > 0, "no frame was read with sym_ready high throughout");
      $display("symbol port: %0d frames timed", frames_timed);
      $display("FIGURE symbol_words_per_cycle %0.4f", symbol_rate_min);
      check(symbol_rate_min >= 1.0, $sformatf("symbol words per cycle %0.4f", symbol_rate_min));
    endtask

    task automatic test_idle();
      logic [31:0] data;
      power_on(0);
      allow(200000.0);
      reg_write(REG_IRQ_ENABLE, 32'h7);
      reg_write(REG_LOCK_THRESHOLD, 32'h0);
      reg_write(REG_CARRIER_FREQ, 32'h0123_4567);
      compare_mode = COMPARE_NONE;
      irq_must_stay_low = 1;
      ready_mode = READY_RANDOM;
      sample_mode = SAMPLES_RANDOM;
      sample_percent = 70;
      cfg_edges(1);
      $display("FIGURE idle_start_ns %0.0f", $realtime);
      repeat (3000) begin
        @(posedge clk_core_out);
        #0.01;
        monitor_checks++;
        if (clk_smp_out !== 1'b1) fail("clk_smp_out is not in phase with clk_core_out");
        if (core_period_seen < hr_period - 0.002 || core_period_seen > hr_period + 0.002)
          fail($sformatf("clk_core_out period %0.3f ns", core_period_seen));
        if (clk_cfg_out === 1'b1 && cfg_rise != core_rise) fail("clk_cfg_out rises between clk_core_out edges");
      end
      $display("FIGURE idle_end_ns %0.0f", $realtime);
      sample_mode = SAMPLES_OFF;
      check(cfg_period_seen > 2.0 * hr_period - 0.002 && cfg_period_seen < 2.0 * hr_period + 0.002,
            $sformatf("clk_cfg_out period %0.3f ns", cfg_period_seen));
      check(cfg_high_seen > hr_high - 0.002 && cfg_high_seen < hr_high + 0.002,
            $sformatf("clk_cfg_out high for %0.3f ns, clk_hr for %0.3f ns", cfg_high_seen, hr_high));
      reg_expect(REG_STATUS, 32'h0, "STATUS in idle");
      reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS in idle");
      reg_expect(REG_CHIP_COUNT, 32'h0, "CHIP_COUNT in idle");
      reg_expect(REG_BLOCK_COUNT, 32'h0, "BLOCK_COUNT in idle");
      reg_expect(REG_TRACK_PROMPT, 32'h0, "TRACK_PROMPT in idle");
      check(words_received == 0, "symbol words in idle");
    endtask

    task automatic test_rate_switch();
      int switches [2];
      power_on(0);
      allow(1.0e6);
      pred.rows = 3;
      pred.cols = 4;
      pred.code_length = 702;
      pred.code_phase = 11;
      pred.track_slice = 2;
      pred.dump_shift = 7;
      pred.sym_shift = 0;
      pred.block_length = 255;
      pred.carrier_freq = $urandom;
      random_offsets();
      pred.lock_threshold = own_threshold();
      own_configure(1);
      own_start(1, 0);
      stream_cycles(40);
      pause();
      learn_hold();
      ready_mode = READY_RANDOM;
      ready_percent = 70;
      sample_percent = 95;
      pattern_limit = longint'(1) << 40;
      for (int i = 0; i < 40; i++) begin
        int interval = $urandom_range(250, 900);
        rate_sel = !rate_sel;
        switches[rate_sel]++;
        if (interval >= 500 || i == 39) begin
          #420;
          check_core_period($sformatf("switch %0d", i + 1));
          status_expect(CLK_LR, rate_sel, $sformatf("CLK_LR after switch %0d", i + 1));
          if (interval > 420 + 4.0 * lr_period) #(interval - 420 - 4.0 * lr_period);
        end else begin
          #(interval);
        end
      end
      pattern_limit = pattern_sent;
      stream_frames(0);
      pause();
      check_receiver("after the rate switches");
      drain("rate switches");
      $display("%0d switches to clk_lr and %0d back, %0d symbol words checked",
               switches[1], switches[0], words_received);
      $display("shortest pulses: clk_core_out high %0.3f low %0.3f ns, clk_cfg_out high %0.3f low %0.3f ns",
               core_min_high, core_min_low, cfg_min_high, cfg_min_low);
      $display("FIGURE min_core_pulse_ns %0.3f", (core_min_high < core_min_low) ? core_min_high : core_min_low);
      check(switches[0] == 20 && switches[1] == 20, "twenty switches each way");
    endtask

    task automatic own_small(input int rows, input int cols);
      pred.rows = rows;
      pred.cols = cols;
      pred.code_length = 699;
      pred.code_phase = 5;
      pred.track_slice = 1;
      pred.dump_shift = 8;
      pred.sym_shift = 0;
      pred.block_length = 255;
      pred.carrier_freq = 32'h0031_4159;
      for (int s = 0; s < MAX_SLICES; s++) pred.slice_enable[s] = 1;
      random_offsets();
      pred.lock_threshold = own_threshold();
    endtask

    task automatic test_resets();
      logic [31:0] data, frozen;
      int flowing;
      power_on(0);
      allow(3.0e6);
      own_small(2, 2);
      own_configure(1);
      own_start(1, 0);
      stream_cycles(40);
      pause();
      learn_hold();
      check_lock_state = 0;
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      background_start();

      $display("[%0.3f ns] rst_n alone, samples flowing through its release", $realtime);
      pattern_limit = longint'(1) << 40;
      while (pred.blocks < 6) @(posedge clk_core_out);
      core_edges($urandom_range(10, 60));
      core_reset_pulse(16.0 * hr_period, 1);
      core_edges(30);
      sample_mode = SAMPLES_OFF;
      flowing = int'(core_cycle - release_cycle);
      core_edges(100);
      reg_read(REG_CHIP_COUNT, data);
      check(data <= 2 * flowing, $sformatf("CHIP_COUNT %0d, %0d cycles after rst_n", data, flowing));
      reg_expect(REG_BLOCK_COUNT, 0, "BLOCK_COUNT after rst_n");
      reg_expect(REG_STATUS, 32'h1 << CODE_READY, "STATUS after rst_n: restarted, not synced");
      check_configuration("after rst_n");
      ready_mode = READY_RANDOM;
      own_stop();
      own_start(1, 0);
      stream_frames(1);
      pause();
      check_receiver("after rst_n");
      drain("after rst_n");

      $display("[%0.3f ns] rst_n alone, samples held until the code window is ready", $realtime);
      pattern_limit = longint'(1) << 40;
      core_edges($urandom_range(200, 400));
      core_reset_pulse(16.0 * hr_period, 0);
      pred.start(0, 0);
      wait_code_ready("restart after rst_n");
      status_expect(SYNCED, 0, "SYNCED after rst_n");
      reg_write(REG_CTRL, 32'h5);
      pred.sync(0);
      ready_mode = READY_RANDOM;
      sample_mode = SAMPLES_PATTERN;
      stream_frames(1);
      pause();
      check_receiver("after the restart by rst_n");
      drain("after the restart by rst_n");

      $display("[%0.3f ns] cfg_aresetn alone, one frame complete and the next being written", $realtime);
      ready_mode = READY_LOW;
      pattern_limit = longint'(1) << 40;
      while (!(pred.words.size() > 0 && pred.fill == 2)) @(posedge clk_core_out);
      core_edges(10);
      sample_mode = SAMPLES_RANDOM;
      pred.stop();
      cfg_reset_pulse(16);
      drain("complete frame through a configuration reset");
      check_configuration("after cfg_aresetn");
      reg_read(REG_CHIP_COUNT, frozen);
      core_edges(60);
      reg_expect(REG_CHIP_COUNT, frozen, "CHIP_COUNT of the stopped receiver");
      ready_mode = READY_RANDOM;
      own_configure(0);
      own_start(1, 0);
      stream_frames(1);
      pause();
      check_receiver("after cfg_aresetn");
      drain("after cfg_aresetn");

      $display("[%0.3f ns] both resets together, mid-traffic", $realtime);
      pattern_limit = longint'(1) << 40;
      core_edges($urandom_range(100, 300));
      power_cycle();
      core_edges(20);
      reg_expect(REG_STATUS, 32'h0, "STATUS after power-on");
      check_configuration("after power-on");
      ready_mode = READY_RANDOM;
      own_configure(0);
      own_start(1, 0);
      stream_frames(1);
      pause();
      check_receiver("after power-on");
      drain("after power-on");

      $display("[%0.3f ns] rst_n with a switch to clk_lr inside it", $realtime);
      pattern_limit = longint'(1) << 40;
      core_edges($urandom_range(100, 300));
      core_reset_pulse(16.0 * lr_period, 0, 1);
      pred.start(0, 0);
      wait_code_ready("restart after rst_n with a clock switch");
      check_core_period("after a switch inside rst_n");
      status_expect(CLK_LR, 1, "CLK_LR after a switch inside rst_n");
      reg_write(REG_CTRL, 32'h5);
      pred.sync(0);
      ready_mode = READY_RANDOM;
      sample_mode = SAMPLES_PATTERN;
      stream_frames(1);
      pause();
      check_receiver("at low rate after rst_n");
      drain("at low rate after rst_n");
      pattern_limit = longint'(1) << 40;
      core_edges(50);
      rate_sel = 0;
      pattern_limit = pattern_sent;
      stream_frames(1);
      pause();
      check_receiver("back at high rate");
      drain("back at high rate");
      background_stop();

      $display("[%0.3f ns] long rst_n with the receiver stopped", $realtime);
      own_stop();
      drain("before the long reset");
      core_edges(1);
      rst_n = 0;
      core_edges(24);
      reg_read(REG_CODE_MEM + 14'd12, data, SLVERR);
      reg_write(REG_CODE_MEM + 14'd12, ~code_shadow[3], SLVERR);
      reg_read(REG_STATUS, data, SLVERR);
      reg_read(REG_CHIP_COUNT, data, SLVERR);
      reg_read(REG_SLICE_ENERGY, data, SLVERR);
      reg_expect(REG_CTRL, 32'h0, "CTRL during a core reset");
      reg_write(REG_IRQ_ENABLE, 32'h0);
      core_edges(16);
      rst_n = 1;
      pred.core_reset();
      cfg_edges(10);
      reg_expect(REG_CODE_MEM + 14'd12, code_shadow[3], "code memory after a refused write");

      $display("[%0.3f ns] rst_n at each cycle of a command on its way to the core", $realtime);
      own_configure(0);
      ready_mode = READY_HIGH;
      for (int offset = 0; offset < 6; offset++) begin
        int handshakes;
        handshakes = w_handshakes;
        fork
          reg_write(REG_CTRL, 32'h5);
          begin
            wait (w_handshakes > handshakes);
            repeat (offset) @(posedge clk_core_out);
            #1 rst_n = 0;
            repeat (16) @(posedge clk_core_out);
            #1 rst_n = 1;
          end
        join
        pred.core_reset();
        core_edges(60);
        reg_expect(REG_STATUS, 32'h1 << CODE_READY, $sformatf("STATUS after rst_n at offset %0d", offset));
        reg_expect(REG_CTRL, 32'h1, $sformatf("CTRL after rst_n at offset %0d", offset));
        pred.start(0, 0);
        sample_mode = SAMPLES_PATTERN;
        stream_cycles(20);
        pause();
        reg_expect(REG_CHIP_COUNT, pred.tuples - pred.hold,
                   $sformatf("CHIP_COUNT after rst_n at offset %0d", offset));
        own_stop();
      end

      $display("[%0.3f ns] cfg_aresetn at each cycle of a command on its way to the core", $realtime);
      for (int offset = 0; offset < 6; offset++) begin
        int resp;
        int handshakes;
        handshakes = w_handshakes;
        fork
          axi_write(REG_CTRL, 32'h5, 4'hF, resp);
          begin
            wait (w_handshakes > handshakes);
            repeat (offset) @(posedge clk_cfg_out);
            #1 cfg_aresetn = 0;
            repeat (16) @(posedge clk_cfg_out);
            #1 cfg_aresetn = 1;
            shadow_defaults();
          end
        join
        check(resp == OKAY || resp == ABANDONED, $sformatf("CTRL write cut by cfg_aresetn: %s", resp_name(resp)));
        cfg_edges(4);
        reg_expect(REG_CTRL, 32'h0, $sformatf("CTRL after cfg_aresetn at offset %0d", offset));
        reg_read(REG_CHIP_COUNT, frozen);
        sample_mode = SAMPLES_RANDOM;
        sample_percent = 100;
        core_edges(40);
        sample_mode = SAMPLES_OFF;
        core_edges(40);
        reg_expect(REG_CHIP_COUNT, frozen, $sformatf("CHIP_COUNT of the stopped receiver, offset %0d", offset));
      end

      $display("[%0.3f ns] start without SYM_SYNC after the resets", $realtime);
      check_lock_state = 1;
      own_configure(0);
      own_start(0, 0);
      stream_blocks(3);
      pause();
      check_receiver("before SYM_SYNC");
      reg_write(REG_CTRL, 32'h5);
      pred.sync(0);
      stream_frames(1);
      pause();
      check_receiver("after the resets");
      drain("after the resets");
      own_stop();

      stop_at_block_end();
      status_across_reset();
    endtask

    // A stop that lands while a block's last chip is on the chip bus. The units freeze
    // with it, and the slices take it with their code bits at the next start, so every
    // SLICE_ENERGY then holds the energy of the last block that BLOCK_COUNT counted. The
    // sweep moves the stop one cycle at a time over that block end.
    task automatic stop_at_block_end();
      logic [31:0] chips;
      int saved_hold = pred.hold;
      $display("[%0.3f ns] stop at each cycle around a block end", $realtime);
      own_small(4, 1);
      pred.dump_shift = 0;
      pred.lock_threshold = own_threshold();
      own_configure(1);
      sample_percent = 100;
      for (int offset = 0; offset < STOP_SWEEP; offset++) begin
        int entered;
        own_start(0, 0);
        pred.hold = 64;
        // The stop lands on a clk_cfg edge, so every other try moves the stream by one cycle
        if (offset % 2 == 1) begin
          stream_cycles(8);
          @(posedge clk_smp_out);
          #2;
        end
        pattern_limit = longint'(1) << 40;
        while (pred.tuples < STOP_TRIGGER + 4 * (offset / 2)) @(posedge clk_core_out);
        reg_write(REG_CTRL, 32'h0);
        pattern_limit = pattern_sent;
        sample_mode = SAMPLES_OFF;
        reg_read(REG_CHIP_COUNT, chips);
        entered = pred.tuples - pred.fifo.size();
        check(entered <= int'(chips) && int'(chips) <= pred.tuples,
              $sformatf("CHIP_COUNT %0d after a stop, %0d chips sent", chips, pred.tuples));
        while (pred.fifo.size() > 0 && pred.tuples - pred.fifo.size() < int'(chips)) pred.enter(pred.fifo.pop_front());
        $display("stop %0d: CHIP_COUNT %0d, block end at %0d", offset, chips, pred.block_chips());
        reg_expect(REG_BLOCK_COUNT, pred.blocks, $sformatf("BLOCK_COUNT after stop %0d", offset));
        pred.hold = saved_hold;
        pred.start(0, 0);
        reg_write(REG_CTRL, 32'h1);
        wait_code_ready("start after a stop at a block end");
        for (int s = 0; s < slice_count; s++)
          reg_expect(REG_SLICE_ENERGY + 14'(4 * s), pred.energy[s],
                     $sformatf("SLICE_ENERGY[%0d] after stop %0d and a start", s, offset));
        own_stop();
      end
    endtask

    // STATUS reads whose data is taken while rst_n holds the core in reset. A read gets
    // SLVERR, or OKAY where the response was decided before the reset reached the core,
    // and an OKAY read returns the running value or the reset value, never a mix. Low rate
    // sets CLK_LR in the running value.
    task automatic status_across_reset();
      logic [31:0] running, data;
      int resp;
      bit done;
      $display("[%0.3f ns] STATUS reads across the fall of rst_n at low rate", $realtime);
      switch_rate(1, "clock source for STATUS reads across rst_n");
      reg_write(REG_IRQ_STATUS, 32'h7);
      pred.clear_irq();
      running = (32'h1 << CLK_LR) | (32'h1 << CODE_READY);
      reg_write(REG_CTRL, 32'h1);
      for (int offset = 0; offset < 10; offset++) begin
        wait_code_ready($sformatf("restart before STATUS read %0d", offset));
        reg_expect(REG_STATUS, running, "STATUS before the reset");
        bus_reserved = 1;
        axi_take();
        cfg_edges(1);
        fork
          begin
            send_ar(REG_STATUS, 0, done);
            take_r(0, data, resp);
          end
          begin
            do @(posedge clk_cfg_out); while (!(cfg_arvalid && cfg_arready));
            repeat (offset) @(posedge clk_core_out);
            #1 rst_n = 0;
          end
        join
        axi_busy = 0;
        bus_reserved = 0;
        if (resp == OKAY)
          check(data == running || data == 32'h0,
                $sformatf("STATUS read with rst_n falling %0d cycles after its address: %08h", offset, data));
        else
          check(resp == SLVERR, $sformatf("STATUS read across rst_n: %s", resp_name(resp)));
        core_edges(16);
        rst_n = 1;
        pred.core_reset();
        cfg_edges(4);
      end
      reg_write(REG_CTRL, 32'h0);
      switch_rate(0, "clock source after the STATUS reads");
    endtask

    task automatic test_axi();
      logic [31:0] data, value, merged;
      logic [13:0] address;
      logic [13:0] writable [$];
      logic [3:0] strobes [4] = '{4'b0001, 4'b0110, 4'b1000, 4'b0000};
      logic [13:0] unmapped [12] = '{14'h014, 14'h018, 14'h01C, 14'h054, 14'h058, 14'h05C,
                                     14'h180, 14'h200, 14'h800, 14'hFFC, 14'h2000, 14'h3FFC};
      logic [13:0] read_only [6] = '{REG_ID, REG_STATUS, REG_BLOCK_COUNT, REG_CHIP_COUNT, REG_TRACK_IQ,
                                     REG_SLICE_ENERGY};
      int resp, resp_read;
      bit done;
      power_on(0);
      allow(2.0e6);

      // reset values
      reg_expect(REG_ID, id_value(), "ID");
      reg_expect(REG_STATUS, 32'h0, "STATUS after power-on");
      reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after power-on");
      check_configuration("after power-on");
      for (int a = REG_BLOCK_COUNT; a <= REG_TRACK_IQ; a += 4)
        reg_expect(14'(a), 32'h0, "status register after power-on");
      for (int a = REG_SLICE_OFFSET + 4 * slice_count; a < REG_SLICE_ENERGY; a += 4)
        reg_expect(14'(a), 32'h0, "unused offset word");
      for (int a = REG_SLICE_ENERGY; a < 14'h180; a += 4) reg_expect(14'(a), 32'h0, "energy word after power-on");

      // read-write fields, their masks and byte strobes
      foreach (shadow[a]) if (a != REG_CTRL) writable.push_back(a);
      foreach (writable[i]) begin
        address = writable[i];
        reg_write(address, 32'hFFFF_FFFF);
        reg_expect(address, mask_table[address], "all ones written");
        reg_write(address, 32'h0);
        reg_expect(address, 32'h0, "zero written");
        if (offset_register(address)) begin
          reg_write(address, default_table[address]);
          continue;
        end
        value = $urandom;
        reg_write(address, value);
        reg_expect(address, value & mask_table[address], "random value written");
        foreach (strobes[k]) begin
          logic [31:0] next = $urandom;
          merged = ((value & ~strobe_mask(strobes[k])) | (next & strobe_mask(strobes[k]))) & mask_table[address];
          reg_write(address, next, OKAY, strobes[k]);
          reg_expect(address, merged, $sformatf("write with strobe %b", strobes[k]));
          value = merged;
        end
        reg_write(address, default_table[address]);
      end

      // read-only, write-one-to-clear and write-one-pulse
      foreach (read_only[i]) begin
        reg_read(read_only[i], value);
        axi_write(read_only[i], ~value, 4'hF, resp);
        check(resp == OKAY || resp == SLVERR,
              $sformatf("write to read-only 0x%03h: %s", read_only[i], resp_name(resp)));
        reg_expect(read_only[i], value, "read-only register after a write");
      end
      reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
      reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS is not set by a write");
      for (int a = REG_SLICE_OFFSET + 4 * slice_count; a < 14'h180; a += 4 * 17) begin
        axi_write(14'(a), 32'hFFFF_FFFF, 4'hF, resp);
        check(resp == OKAY || resp == SLVERR, $sformatf("write to unused word 0x%03h: %s", a, resp_name(resp)));
        reg_expect(14'(a), 32'h0, "unused word after a write");
      end
      reg_write(REG_CTRL, 32'h6);
      reg_expect(REG_CTRL, 32'h0, "CTRL with only the command bits written");

      // unmapped addresses
      foreach (unmapped[i]) begin
        reg_read(unmapped[i], data, DECERR);
        check(data == 0, $sformatf("read data %08h from unmapped 0x%04h", data, unmapped[i]));
        reg_write(unmapped[i], 32'hFFFF_FFFF, DECERR);
      end

      // code memory while stopped
      for (int w = 0; w < 1024; w += 341) begin
        value = $urandom;
        reg_write(REG_CODE_MEM + 14'(4 * w), value);
        reg_expect(REG_CODE_MEM + 14'(4 * w), value, $sformatf("code word %0d", w));
        merged = (value & 32'hFF00_FF00) | ($urandom & 32'h00FF_00FF);
        reg_write(REG_CODE_MEM + 14'(4 * w), merged, OKAY, 4'b0101);
        reg_expect(REG_CODE_MEM + 14'(4 * w), merged, $sformatf("code word %0d with strobe 0101", w));
      end
      reg_write(REG_CODE_MEM + 14'h0FFC, 32'h1234_5678);
      reg_expect(REG_CODE_MEM + 14'h0FFC, 32'h1234_5678, "last code word");

      // refused while running
      reg_write(REG_CTRL, 32'h1);
      reg_expect(REG_CTRL, 32'h1, "CTRL while running");
      reg_write(REG_CTRL, 32'h7);
      reg_expect(REG_CTRL, 32'h1, "CTRL after the command bits while running");
      reg_read(REG_CODE_MEM + 14'h0FFC, data, SLVERR);
      check(data == 0, $sformatf("code memory read while running returned %08h", data));
      reg_write(REG_CODE_MEM + 14'h0FFC, 32'hFFFF_FFFF, SLVERR);
      foreach (shadow[a]) begin
        if (!stopped_register(a)) continue;
        reg_write(a, ~shadow[a], SLVERR);
        reg_expect(a, shadow[a], "stopped register after a refused write");
      end
      reg_write(REG_CODE_PHASE, 32'h0000_0123);
      reg_write(REG_SYM_SKIP, 32'h0000_0007);
      check_configuration("while running");
      reg_write(REG_CTRL, 32'h0);
      reg_expect(REG_CODE_MEM + 14'h0FFC, 32'h1234_5678, "code word after a refused write");

      // a write and a read of one address in the same cycle
      for (int k = 0; k < 2; k++) begin
        address = k ? REG_CODE_MEM + 14'h0040 : REG_CARRIER_FREQ;
        value = $urandom;
        axi_take();
        cfg_edges(1);
        fork
          send_aw(address, 0, done);
          send_w(value, 4'hF, 0, done);
          send_ar(address, 0, done);
        join
        fork
          take_b(0, resp);
          take_r(0, data, resp_read);
        join
        axi_busy = 0;
        shadow_write(address, value, 4'hF);
        check(resp == OKAY && resp_read == OKAY && data == value,
              $sformatf("read with a write to 0x%04h in the same cycle: %08h (%s), written %08h (%s)",
                        address, data, resp_name(resp_read), value, resp_name(resp)));
      end

      // a second read waits until the first response is taken
      begin
        logic [31:0] first_data, second_data;
        int first_resp, second_resp;
        reg_write(REG_CARRIER_FREQ, 32'h1357_9BDF);
        reg_write(REG_LOCK_THRESHOLD, 32'h2468_ACE0);
        axi_take();
        cfg_edges(1);
        fork
          begin
            send_ar(REG_CARRIER_FREQ, 0, done);
            send_ar(REG_LOCK_THRESHOLD, 0, done);
          end
          begin
            take_r(12, first_data, first_resp);
            take_r(0, second_data, second_resp);
          end
        join
        axi_busy = 0;
        check(first_resp == OKAY && first_data == 32'h1357_9BDF && second_resp == OKAY && second_data == 32'h2468_ACE0,
              $sformatf("two reads with the first response held: %08h (%s), %08h (%s)",
                        first_data, resp_name(first_resp), second_data, resp_name(second_resp)));
      end

      // AW before W, W before AW, and slow response takers
      for (int k = 0; k < 4; k++) begin
        value = $urandom;
        axi_take();
        cfg_edges(1);
        fork
          send_aw(REG_LOCK_THRESHOLD, (k == 0) ? 0 : ((k == 1) ? 5 : 0), done);
          send_w(value, 4'hF, (k == 0) ? 5 : 0, done);
        join
        take_b((k >= 2) ? 12 : 0, resp);
        send_ar(REG_LOCK_THRESHOLD, 0, done);
        take_r((k == 3) ? 12 : 0, data, resp_read);
        axi_busy = 0;
        shadow_write(REG_LOCK_THRESHOLD, value, 4'hF);
        check(resp == OKAY && resp_read == OKAY && data == value,
              $sformatf("write and read back, pattern %0d: %08h, written %08h", k, data, value));
      end

      // back-to-back transfers
      begin
        logic [13:0] addresses [8] = '{REG_LOCK_THRESHOLD, REG_CARRIER_FREQ, REG_SYM_SKIP, REG_CODE_PHASE,
                                       REG_CODE_MEM + 14'h0100, REG_CODE_MEM + 14'h0104, REG_LOCK_THRESHOLD,
                                       REG_CHIP_STEP};
        logic [31:0] values [8];
        int responses [8];
        logic [31:0] readback [8];
        foreach (values[i]) values[i] = $urandom;
        axi_take();
        cfg_edges(1);
        fork
          foreach (addresses[i]) send_aw(addresses[i], 0, done);
          foreach (values[i]) send_w(values[i], 4'hF, 0, done);
          foreach (responses[i]) take_b(0, responses[i]);
        join
        foreach (addresses[i]) shadow_write(addresses[i], values[i], 4'hF);
        fork
          foreach (addresses[i]) send_ar(addresses[i], 0, done);
          foreach (readback[i]) take_r(0, readback[i], responses[i]);
        join
        axi_busy = 0;
        foreach (addresses[i]) begin
          logic [31:0] expected = (addresses[i] >= REG_CODE_MEM) ? code_shadow[(addresses[i] - REG_CODE_MEM) / 4]
                                                                 : shadow[addresses[i]];
          check(responses[i] == OKAY && readback[i] == expected,
                $sformatf("back-to-back read %0d of 0x%04h: %08h (%s), expected %08h",
                          i, addresses[i], readback[i], resp_name(responses[i]), expected));
        end
      end

      // interrupts from a short run: block events, and the lock at a zero threshold
      own_small(4, 1);
      pred.lock_threshold = 0;
      own_configure(1);
      reg_write(REG_IRQ_ENABLE, 32'h0);
      ready_mode = READY_HIGH;
      own_start(1, 0);
      stream_cycles(40);
      pause();
      learn_hold();
      stream_blocks(6);
      pause();
      reg_expect(REG_IRQ_STATUS, 32'h5, "IRQ_STATUS after the lock");
      status_expect(LOCK, 1, "lock at a zero threshold");
      check(cfg_irq === 1'b0, "cfg_irq with no source enabled");
      for (int enable = 0; enable < 8; enable++) begin
        reg_write(REG_IRQ_ENABLE, 32'(enable));
        cfg_edges(2);
        check(cfg_irq === |(3'(enable) & 3'b101), $sformatf("cfg_irq with IRQ_ENABLE %03b", 3'(enable)));
      end
      own_stop();
      drain("interrupt run");
      reg_write(REG_IRQ_ENABLE, 32'h4);
      reg_write(REG_IRQ_STATUS, 32'h0);
      reg_expect(REG_IRQ_STATUS, 32'h5, "IRQ_STATUS after writing zero");
      reg_write(REG_IRQ_STATUS, 32'h4);
      reg_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after clearing the block bit");
      cfg_edges(2);
      check(cfg_irq === 1'b0, "cfg_irq after its source was cleared");
      reg_write(REG_IRQ_ENABLE, 32'h1);
      cfg_edges(2);
      check(cfg_irq === 1'b1, "cfg_irq from the lock bit");
      reg_write(REG_IRQ_STATUS, 32'h1);
      cfg_edges(2);
      check(cfg_irq === 1'b0, "cfg_irq after the lock bit was cleared");
      reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
      compare_mode = COMPARE_NONE;
    endtask

    task automatic own_geometry(input int rows, input int cols, input int frames, input int ready, input string name);
      $display("[%0.3f ns] geometry %s: %0d rows, %0d columns", $realtime, name, rows, cols);
      ready_mode = READY_RANDOM;
      ready_percent = ready;
      stream_frames(frames);
      pause();
      check_receiver(name);
      drain(name);
      own_stop();
    endtask

    task automatic test_deint();
      logic [31:0] energy_before;
      power_on(0);
      allow(3.0e6);
      sample_percent = 90;

      // 2 x 2, started without SYM_SYNC, then synced with a skip
      own_small(2, 2);
      pred.track_slice = 0;
      own_configure(1);
      own_start(0, 0);
      stream_cycles(40);
      pause();
      learn_hold();
      // Three strong blocks: one short of the lock
      stream_blocks(3);
      pause();
      check_receiver("2 x 2 before SYM_SYNC");
      reg_write(REG_SYM_SKIP, 32'h1);
      reg_write(REG_CTRL, 32'h5);
      pred.sync(1);
      own_geometry(2, 2, 3, 50, "2 x 2");

      // 3 x 4, deepest code offset, one slice stopped
      own_small(3, 4);
      pred.code_phase = 37;
      pred.track_slice = 6;
      pred.slice_offset[6] = 63;
      pred.dump_shift = 7;
      pred.sym_shift = 1;
      pred.slice_enable[9] = 0;
      pred.carrier_freq = $urandom;
      pred.lock_threshold = own_threshold();
      own_configure(1);
      reg_read(REG_SLICE_ENERGY + 14'(4 * 9), energy_before);
      own_start(1, 0);
      own_geometry(3, 4, 2, 30, "3 x 4");
      reg_expect(REG_SLICE_ENERGY + 14'(4 * 9), energy_before, "energy of a stopped slice");

      // 1 x 8 with the clamped fields: block length, dump shift, tracking slice
      own_small(1, 8);
      pred.block_length = 100;
      pred.dump_shift = 14;
      pred.track_slice = 20;
      pred.lock_threshold = own_threshold();
      own_configure(1);
      own_start(1, 0);
      own_geometry(1, 8, 1, 80, "1 x 8");

      // 5 x 4
      own_small(5, 4);
      pred.code_length = 1023;
      pred.code_phase = 1000;
      pred.sym_shift = 2;
      pred.dump_shift = 6;
      pred.lock_threshold = own_threshold();
      own_configure(1);
      own_start(1, 0);
      own_geometry(5, 4, 2, 60, "5 x 4");

      slice_sweep();
      saturated_dumps();
      restart_mid_block();
    endtask

    // CODE_RESTART half way through a block: the sums restart with the new code
    // phase, so the next dump holds only chips from after the restart
    task automatic restart_mid_block();
      own_small(4, 1);
      pred.track_slice = 4;
      pred.lock_threshold = own_threshold();
      own_configure(1);
      own_start(1, 0);
      stream_blocks(1);
      stream_cycles(60);
      pause();
      reg_write(REG_CODE_PHASE, 32'd321);
      reg_write(REG_CTRL, 32'h3);
      pred.restart_code(321);
      wait_code_ready("CODE_RESTART half way through a block");
      stream_blocks(pred.blocks + 1);
      pause();
      check_receiver("first block after CODE_RESTART");
      own_stop();
      drain("CODE_RESTART half way through a block");
    endtask

    // Each slice in turn drives the loop engine, so that its early and late arms
    // reach TRACK_EARLY and TRACK_LATE, three blocks with the late points on the
    // code and two with the early ones. Every run also has its own code length,
    // which cuts the last code word after each even number of chips.
    task automatic slice_sweep();
      for (int s = 0; s < slice_count; s++) begin
        own_small(4, 1);
        pred.track_slice = s;
        pred.code_length = 64 + 2 * (s + 1);
        pred.dump_shift = 0;
        pred.sym_shift = 8;
        pred.lock_threshold = own_threshold();
        random_code();
        own_configure(0);
        own_start(1, 0);
        ready_mode = READY_RANDOM;
        ready_percent = 70;
        pred.half_signal = 1;
        for (int b = 1; b <= 5; b++) begin
          pred.half_late = b <= 3;
          stream_blocks(b);
          pause();
          check_receiver($sformatf("with slice %0d tracking, a code of %0d chips and strong %s points, block %0d",
                                   s, pred.code_length + 1, pred.half_late ? string'("late") : string'("early"), b));
        end
        own_stop();
        drain($sformatf("slice %0d tracking", s));
      end
      pred.half_signal = 0;
    endtask

    // A random code whose first word starts with zeros and whose last word is
    // all ones, so that a chip cut from or added to the last word shows
    task automatic random_code();
      int last_word = 32 * (pred.code_length / 32);
      for (int j = 0; j <= pred.code_length; j++) pred.code[j] = 1'($urandom_range(0, 1));
      for (int j = 0; j < 32 - (pred.code_length % 32); j++) pred.code[j] = 0;
      for (int j = last_word; j <= pred.code_length; j++) pred.code[j] = 1;
    endtask

    // Every slice on the tracking slice's code with 1024-chip blocks and no
    // dump shift, so the prompt dumps saturate at both ends of the range.
    task automatic saturated_dumps();
      own_small(4, 1);
      pred.block_length = 1023;
      pred.dump_shift = 0;
      pred.sym_shift = 8;
      pred.track_slice = 2;
      foreach (pred.slice_offset[s]) pred.slice_offset[s] = 17;
      pred.lock_threshold = own_threshold();
      own_configure(1);
      own_start(1, 0);
      for (int b = 1; b <= 6; b++) begin
        pred.quadrature = b > 3;
        stream_blocks(b);
        pause();
        check_receiver($sformatf("saturated dump %0d", b));
      end
      pred.quadrature = 0;
      own_stop();
      drain("saturated dumps");
    endtask

    task automatic test_frame();
      power_on(0);
      allow(3.0e6);
      own_small(2, 2);
      pred.code_phase = 123;
      pred.track_slice = 3;
      pred.slice_offset[3] = 45;
      pred.dump_shift = 6;
      pred.sym_shift = 2;
      pred.lock_threshold = own_threshold();
      own_configure(1);
      reg_write(REG_IRQ_ENABLE, 32'h2);
      ready_mode = READY_LOW;

      $display("[%0.3f ns] SYM_SKIP of 3 at the start, and an overflow", $realtime);
      own_start(1, 3);
      stream_cycles(40);
      pause();
      learn_hold();
      pred.drop_frames.push_back(2);
      stream_blocks(3 + 2 * 4 + 2);
      pause();
      check(sym_valid === 1'b1 && sym_ready === 1'b0, "first frame waits at the symbol port");
      check(cfg_irq === 1'b1, "overflow interrupt while the third frame is dropped");
      ready_mode = READY_HIGH;
      core_edges(40);
      check(pred.words.size() == 0, "the two waiting frames were delivered");
      stream_blocks(3 + 5 * 4);
      pause();
      drain("frames after an overflow");
      reg_expect(REG_STATUS, 32'h1 << OVERFLOW, "OVERFLOW stays set", 32'h1 << OVERFLOW);
      reg_expect(REG_IRQ_STATUS, 32'h2, "overflow interrupt bit", 32'h2);
      reg_write(REG_IRQ_STATUS, 32'h2);
      pred.irq_overflow = 0;
      pred.overflow = 0;
      cfg_edges(2);
      check(cfg_irq === 1'b0, "cfg_irq after the overflow bit was cleared");
      check_receiver("after an overflow");

      $display("[%0.3f ns] SYM_SYNC at a frame boundary with SYM_SKIP of 1", $realtime);
      reg_write(REG_SYM_SKIP, 32'h1);
      reg_write(REG_CTRL, 32'h5);
      pred.sync(1);
      stream_frames(2);
      pause();
      drain("after a second SYM_SYNC");
      check_receiver("after a second SYM_SYNC");

      $display("[%0.3f ns] CODE_RESTART from a new CODE_PHASE", $realtime);
      reg_write(REG_CODE_PHASE, 32'd500);
      reg_write(REG_CTRL, 32'h3);
      pred.restart_code(500);
      wait_code_ready("CODE_RESTART");
      ready_mode = READY_LOW;
      pred.drop_frames.push_back(pred.frames + 2);
      stream_frames(3);
      pause();
      status_expect(OVERFLOW, 1, "OVERFLOW after a second drop");
      ready_mode = READY_HIGH;
      drain("after CODE_RESTART");
      reg_expect(REG_BLOCK_COUNT, pred.blocks, "BLOCK_COUNT after CODE_RESTART");

      $display("[%0.3f ns] a start clears OVERFLOW", $realtime);
      own_stop();
      reg_write(REG_IRQ_ENABLE, 32'h0);
      status_expect(OVERFLOW, 1, "OVERFLOW after a stop");
      own_start(1, 0, 1);
      status_expect(OVERFLOW, 0, "OVERFLOW after a start");
      reg_expect(REG_IRQ_STATUS, 32'h2, "overflow bit of IRQ_STATUS through a start", 32'h2);
      reg_write(REG_IRQ_STATUS, 32'h7);
      pred.clear_irq();
      stream_frames(1);
      pause();
      check_receiver("after a start");
      drain("after a start");
    endtask

  endclass

  bench_tasks bench = new();

  initial bench.serve();

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      foreach (test_name[i]) seed = seed * 31 + test_name[i];
    end
    void'($urandom(seed));
    $display("test %s, seed %0d, clk_hr period %0.3f ns", test_name, seed, hr_period);
    case (test_name)
      "workload": bench.test_workload();
      "lr_rate": bench.run_case("lr_rate", 1, "lr_chips_per_cycle");
      "closed_loop": begin
        bench.run_case("lr_doppler", 1, "");
        bench.run_case("track256", 0, "");
        bench.run_case("lr_doppler_stream", 0, "");
        bench.run_case("track_stream", 0, "");
      end
      "lr_doppler": bench.run_case("lr_doppler", 1, "");
      "track256": bench.run_case("track256", 1, "");
      "lr_doppler_stream": bench.run_case("lr_doppler_stream", 1, "");
      "large_frame": bench.run_case("large_frame", 1, "");
      "track_stream": bench.run_case("track_stream", 1, "");
      "exact": begin
        bench.run_case("code_wrap", 1, "");
        bench.run_case("slow_chip", 0, "");
        bench.run_case("fifth", 0, "");
      end
      "idle": bench.test_idle();
      "rate_switch": bench.test_rate_switch();
      "resets": bench.test_resets();
      "axi": bench.test_axi();
      "deint": bench.test_deint();
      "frame": bench.test_frame();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    bench.core_edges(50);
    finish_bench();
  end

endmodule
