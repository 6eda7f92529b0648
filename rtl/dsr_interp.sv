// Interpolator bank: chip timing, sample select, four complex 4-tap filters and the chip bus.
// The timing accumulator finds the half-chip points of each accepted input cycle in one clock,
// using the step and its multiples up to 5s held in registers. A point needs two samples of the
// next accepted cycle, so the points of a cycle wait until that cycle arrives and are then
// selected from a seven-sample window and filtered. Cycles without rot_valid change nothing.
module dsr_interp (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          clk_core,
  input  logic          test_mode,
  input  logic          start,
  input  logic          code_ready,
  input  logic          code_ready_next,
  input  logic          rot_valid,
  input  logic [79:0]   rot_data,
  input  logic [31:0]   chip_step,
  input  logic [31:0]   step_corr,
  input  logic          corr_load,
  input  logic [15:0]   block_length,
  output logic [1:0]    chip_count_early,
  output logic [1:0]    chip_count,
  output logic [1:0]    chip_use,
  output logic [2:0]    chip_dump,
  output logic          chip_clear,
  output logic [119:0]  chip_data,
  output logic [31:0]   chip_total,
  output logic [31:0]   block_total,
  output logic [31:0]   step_now
);

  // Reset copy
  logic unit_reset_n;

  dsr_reset_copy u_reset (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .unit_reset_n (unit_reset_n)
  );

  localparam logic [31:0] MIN_STEP = 32'h1FE0_0000;

  // Least step at which js reaches 4.0 samples, ceil(2^31 / j)
  localparam logic [31:0] LARGE_1 = 32'h8000_0000;
  localparam logic [31:0] LARGE_2 = 32'h4000_0000;
  localparam logic [31:0] LARGE_3 = 32'd715827883;
  localparam logic [31:0] LARGE_4 = 32'h2000_0000;

  // Step load
  // The step follows chip_step and step_corr in every cycle, and the loop engine holds step_corr
  // between updates, so corr_load itself is not needed here. In the start cycle the correction
  // can still be the previous run's, so it is ignored. start comes from far away, so both
  // clamped steps are formed in parallel and start only picks one of them at the register.
  logic        unused_corr_load;
  logic [33:0] step_sum;
  logic        sum_negative;
  logic        sum_low;
  logic        sum_high;
  logic [31:0] step_run;
  logic        base_low;
  logic [31:0] step_base;
  logic [31:0] step_loaded;

  assign unused_corr_load = corr_load;

  // Below MIN_STEP (0x1FE00000) means bits 32 to 29 clear and bits 28 to 21 not all set.
  assign step_sum = {2'b00, chip_step} + {{2{step_corr[31]}}, step_corr};
  assign sum_negative = step_sum[33];
  assign sum_low = (step_sum[32:29] == 4'd0) && (step_sum[28:21] != 8'hFF);
  assign sum_high = ~sum_negative & step_sum[32];
  assign step_run = (sum_negative || sum_low) ? MIN_STEP : sum_high ? 32'hFFFF_FFFF : step_sum[31:0];

  assign base_low = (chip_step[31:29] == 3'd0) && (chip_step[28:21] != 8'hFF);
  assign step_base = base_low ? MIN_STEP : chip_step;

  always_ff @(posedge clk or negedge unit_reset_n) begin
    if (!unit_reset_n) begin
      step_loaded <= MIN_STEP;
    end else begin
      step_loaded <= start ? step_base : step_run;
    end
  end

  // Multiples are kept to 32 bits (8 samples). The accumulator only ever adds a multiple below
  // 8 samples, and step_large[j] is set when js reaches 4.0, where point j cannot exist.
  logic [5:1][31:0] step_multiple;
  logic [4:1]       step_large;

  always_ff @(posedge clk or negedge unit_reset_n) begin
    if (!unit_reset_n) begin
      step_multiple[1] <= MIN_STEP;
      step_multiple[2] <= MIN_STEP << 1;
      step_multiple[3] <= MIN_STEP + (MIN_STEP << 1);
      step_multiple[4] <= MIN_STEP << 2;
      step_multiple[5] <= MIN_STEP + (MIN_STEP << 2);
      step_large <= '0;
    end else begin
      step_multiple[1] <= step_loaded;
      step_multiple[2] <= step_loaded << 1;
      step_multiple[3] <= step_loaded + (step_loaded << 1);
      step_multiple[4] <= step_loaded << 2;
      step_multiple[5] <= step_loaded + (step_loaded << 2);
      step_large[1] <= step_loaded >= LARGE_1;
      step_large[2] <= step_loaded >= LARGE_2;
      step_large[3] <= step_loaded >= LARGE_3;
      step_large[4] <= step_loaded >= LARGE_4;
    end
  end

  assign step_now = step_multiple[1];

  // Lint takes the reset in the disable condition for a synchronous use of the reset. The step
  // is unknown before the first reset in a four-state simulator, so an unknown result passes.
  /* verilator lint_off SYNCASYNCNET */
  step_at_least_min : assert property (@(posedge clk) disable iff (unit_reset_n !== 1'b1)
    (step_now >= MIN_STEP) !== 1'b0);
  /* verilator lint_on SYNCASYNCNET */

  // Chip timing accumulator
  // timing is the position of the next point from the start of the current cycle in units of
  // 2^-29 sample, always below 8 samples. reach[j] is the position of point j of the cycle.
  logic              accepted;
  logic [31:0]       timing;
  logic [5:0][32:0]  reach;
  logic [4:0]        found;
  logic [5:0]        count_is;
  logic [32:0]       reached;
  logic [2:0]        point_count;

  assign accepted = rot_valid & ~start;

  always_comb begin
    reach[0] = {1'b0, timing};
    for (int j = 1; j < 6; j++) begin
      reach[j] = {1'b0, timing} + {1'b0, step_multiple[j]};
    end

    // Point j exists while timing + js stays below 4.0, which for js below 4.0 is a compare of
    // timing with the complement of js. The compares run beside the adds, which then only carry
    // the positions.
    found[0] = ~timing[31];
    for (int j = 1; j < 5; j++) begin
      found[j] = found[0] & ~step_large[j] & (timing[30:0] <= ~step_multiple[j][30:0]);
    end

    count_is[0] = ~found[0];
    for (int j = 1; j < 5; j++) begin
      count_is[j] = found[j - 1] & ~found[j];
    end
    count_is[5] = found[4];

    reached = '0;
    for (int j = 0; j < 6; j++) begin
      reached = reached | (reach[j] & {33{count_is[j]}});
    end

    point_count = 3'(found[0]) + 3'(found[1]) + 3'(found[2]) + 3'(found[3]) + 3'(found[4]);
  end

  // Points of the last accepted cycle, waiting for the next one
  logic            point_odd;
  logic            pending_valid;
  logic [2:0]      pending_count;
  logic            pending_odd;
  logic [3:0][6:0] pending_position;

  always_ff @(posedge clk or negedge unit_reset_n) begin
    if (!unit_reset_n) begin
      timing <= 32'd0;
      point_odd <= 1'b0;
      pending_valid <= 1'b0;
      pending_count <= 3'd0;
      pending_odd <= 1'b0;
    end else if (start) begin
      timing <= 32'd0;
      point_odd <= 1'b0;
      pending_valid <= 1'b0;
    end else if (accepted) begin
      // The chosen reach lies in [4, 12) samples, so taking 4.0 off moves bit 32 into bit 31.
      timing <= {reached[32], reached[30:0]};
      point_odd <= point_odd ^ point_count[0];
      pending_valid <= 1'b1;
      pending_count <= point_count;
      pending_odd <= point_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      for (int j = 0; j < 4; j++) begin
        pending_position[j] <= reach[j][30:24];
      end
    end
  end

  // Sample history
  // Sample 3 of the cycle before the pending one is the first tap of a point at offset 0. It
  // reads as zero for the first cycle after start.
  logic [3:0][19:0] history;
  logic [19:0]      history_last;

  always_ff @(posedge clk) begin
    if (accepted) begin
      history <= rot_data;
      history_last <= pending_valid ? history[3] : 20'd0;
    end
  end

  // Sample select and coefficients
  logic             select;
  logic [6:0][19:0] sample_window;
  logic [3:0][3:0][19:0] point_window;
  logic [3:0][3:0][9:0]  point_coef;

  assign select = accepted & pending_valid;
  assign sample_window = {rot_data[39:0], history, history_last};

  for (genvar j = 0; j < 4; j++) begin : g_point
    logic [3:0][9:0] coef;

    dsr_interp_coef u_coef (
      .phase (pending_position[j][4:0]),
      .coef  (coef)
    );

    always_comb begin
      for (int tap = 0; tap < 4; tap++) begin
        point_window[j][tap] = sample_window[3'(pending_position[j][6:5]) + 3'(tap)];
      end
      point_coef[j] = coef;
    end
  end

  logic [3:0][3:0][19:0] filter_window;
  logic [3:0][3:0][9:0]  filter_coef;

  always_ff @(posedge clk) begin
    if (select) begin
      filter_window <= point_window;
      filter_coef <= point_coef;
    end
  end

  // Filters
  logic [3:0][19:0] point_value;

  for (genvar j = 0; j < 4; j++) begin : g_filter
    dsr_interp_filter u_filter (
      .clk    (clk),
      .window (filter_window[j]),
      .coef   (filter_coef[j]),
      .value  (point_value[j])
    );
  end

  // Chip assembly, behind the select register and three filter stages
  dsr_chip_assembler #(
    .POINT_DELAY (4)
  ) u_assembler (
    .clk              (clk),
    .rst_n            (unit_reset_n),
    .start            (start),
    .code_ready       (code_ready),
    .code_ready_next  (code_ready_next),
    .block_length     (block_length),
    .group_valid      (select),
    .group_count      (pending_count),
    .group_odd        (pending_odd),
    .point_value      (point_value),
    .chip_count_early (chip_count_early),
    .chip_count       (chip_count),
    .chip_use         (chip_use),
    .chip_dump        (chip_dump),
    .chip_clear       (chip_clear),
    .chip_data        (chip_data),
    .chip_total       (chip_total),
    .block_total      (block_total)
  );

endmodule
