// Carrier rotator. A 32-bit phase accumulator advances by 4f in every accepted
// cycle, and the four samples of the cycle take the phases p, p+f, p+2f and p+3f.
// Each phase is cut to 10 bits, looked up in the quarter-wave table and used to
// derotate its sample with four 8 x 9 multiplies, rounded to 10-bit I and Q.
// There are seven register stages from smp_data to rot_data.
module dsr_rotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_core,
  input  logic        test_mode,
  input  logic        start,
  input  logic        smp_valid,
  input  logic [63:0] smp_data,
  input  logic        code_ready,
  input  logic [31:0] carrier_freq,
  input  logic [31:0] carrier_corr,
  // The frequency pipeline runs every cycle, so any change of carrier_freq or
  // carrier_corr is in force two cycles later and the load pulse is not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        corr_load,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rot_valid,
  output logic [79:0] rot_data
);

  // Reset copy
  logic unit_reset_n;

  dsr_reset_copy u_reset (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .unit_reset_n (unit_reset_n)
  );

  // Input register
  logic        in_valid;
  logic [63:0] in_data;

  always_ff @(posedge clk or negedge unit_reset_n) begin
    if (!unit_reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= smp_valid & code_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= smp_data;
  end

  // Frequency and its multiples
  // Every 32-bit sum here is done as two 16-bit halves, and the upper half of
  // each multiple is registered one cycle after its lower half. The accumulator
  // uses the lower halves with the sample in the input register and the upper
  // halves one stage later, so both halves belong to the same f.
  logic [15:0] sum_low;
  logic        sum_carry;
  logic [15:0] freq_high;
  logic [15:0] corr_high;

  always_ff @(posedge clk) begin
    {sum_carry, sum_low} <= {1'b0, carrier_freq[15:0]} + {1'b0, carrier_corr[15:0]};
    freq_high <= carrier_freq[31:16];
    corr_high <= carrier_corr[31:16];
  end

  logic [15:0] f1_low;
  logic [15:0] f3_low;
  logic        f3_carry;
  logic [15:0] f_high;

  always_ff @(posedge clk) begin
    f1_low <= sum_low;
    {f3_carry, f3_low} <= {1'b0, sum_low} + {1'b0, sum_low[14:0], 1'b0};
    f_high <= freq_high + corr_high + {15'd0, sum_carry};
  end

  logic [15:0] f1_high;
  logic [15:0] f3_high;
  logic [1:0]  f_low_top;

  always_ff @(posedge clk) begin
    f1_high <= f_high;
    f3_high <= f_high + {f_high[14:0], f1_low[15]} + {15'd0, f3_carry};
    f_low_top <= f1_low[15:14];
  end

  logic [15:0] step_low [4];
  logic [15:0] step_high [4];

  assign step_low[0] = 16'd0;
  assign step_low[1] = f1_low;
  assign step_low[2] = {f1_low[14:0], 1'b0};
  assign step_low[3] = f3_low;
  assign step_high[0] = 16'd0;
  assign step_high[1] = f1_high;
  assign step_high[2] = {f1_high[14:0], f_low_top[1]};
  assign step_high[3] = f3_high;

  logic [15:0] advance_low;
  logic [15:0] advance_high;

  assign advance_low = {f1_low[13:0], 2'b00};
  assign advance_high = {f1_high[13:0], f_low_top};

  // Valid pipeline
  // A start also clears valid bits that were frozen in the pipeline when the
  // clock gate closed at the end of the previous run.
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic s4_valid;
  logic s5_valid;

  always_ff @(posedge clk or negedge unit_reset_n) begin
    if (!unit_reset_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      rot_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid & ~start;
      s2_valid <= s1_valid & ~start;
      s3_valid <= s2_valid & ~start;
      s4_valid <= s3_valid & ~start;
      s5_valid <= s4_valid & ~start;
      rot_valid <= s5_valid & ~start;
    end
  end

  // Phase accumulator
  // The upper half trails the lower half by one cycle and takes its carry from
  // a register, so no carry chain is longer than 16 bits.
  logic [15:0] phase_low;
  logic        phase_carry;
  logic [15:0] phase_high;

  always_ff @(posedge clk) begin
    if (start) begin
      phase_low <= 16'd0;
      phase_carry <= 1'b0;
      phase_high <= 16'd0;
    end else begin
      if (in_valid) begin
        {phase_carry, phase_low} <= {1'b0, phase_low} + {1'b0, advance_low};
      end
      if (s1_valid) begin
        phase_high <= phase_high + advance_high + {15'd0, phase_carry};
      end
    end
  end

  // Sample lanes
  logic [7:0] fits;

  for (genvar n = 0; n < 4; n++) begin : g_lane

    // Phase of the sample
    logic signed [7:0] s1_i;
    logic signed [7:0] s1_q;
    logic              s1_carry;
    // Only the carry of the lower half is kept
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0]       low_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    assign low_sum = {1'b0, phase_low} + {1'b0, step_low[n]};

    always_ff @(posedge clk) begin
      s1_i <= in_data[16*n+15 -: 8];
      s1_q <= in_data[16*n+7 -: 8];
      s1_carry <= low_sum[16];
    end

    logic signed [7:0] s2_i;
    logic signed [7:0] s2_q;
    logic [9:0]        s2_angle;
    // The angle is the top 10 bits of the phase
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0]       high_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    assign high_sum = phase_high + step_high[n] + {15'd0, s1_carry};

    always_ff @(posedge clk) begin
      s2_i <= s1_i;
      s2_q <= s1_q;
      s2_angle <= high_sum[15:6];
    end

    // Table lookup
    // Quadrant q = angle[9:8] swaps sine and cosine when odd and sets the signs.
    // The signs are applied to the samples, which are ready early, so the
    // table output goes straight into the multiplier stage as a magnitude.
    logic [7:0] sin_index;
    logic [7:0] sin_magnitude;
    logic [7:0] cos_magnitude;
    logic       sin_negative;
    logic       cos_negative;

    assign sin_index = s2_angle[7:0] ^ {8{s2_angle[8]}};
    assign sin_negative = s2_angle[9];
    assign cos_negative = s2_angle[9] ^ s2_angle[8];

    dsr_sine_table u_sin (
      .index (sin_index),
      .value (sin_magnitude)
    );

    dsr_sine_table u_cos (
      .index (~sin_index),
      .value (cos_magnitude)
    );

    logic signed [8:0] i_wide;
    logic signed [8:0] q_wide;

    assign i_wide = 9'(s2_i);
    assign q_wide = 9'(s2_q);

    logic [7:0]        s3_sin;
    logic [7:0]        s3_cos;
    logic signed [8:0] s3_i_cos;
    logic signed [8:0] s3_q_sin;
    logic signed [8:0] s3_q_cos;
    logic signed [8:0] s3_i_sin;

    always_ff @(posedge clk) begin
      s3_sin <= sin_magnitude;
      s3_cos <= cos_magnitude;
      s3_i_cos <= cos_negative ? -i_wide : i_wide;
      s3_q_sin <= sin_negative ? -q_wide : q_wide;
      s3_q_cos <= cos_negative ? -q_wide : q_wide;
      s3_i_sin <= sin_negative ? i_wide : -i_wide;
    end

    // Multiplies, first half
    // Each 9 x 8 product is taken as two 9 x 4 products of the magnitude's
    // nibbles, which are added in the next two stages.
    logic signed [12:0] s4_i_cos_low;
    logic signed [12:0] s4_i_cos_high;
    logic signed [12:0] s4_q_sin_low;
    logic signed [12:0] s4_q_sin_high;
    logic signed [12:0] s4_q_cos_low;
    logic signed [12:0] s4_q_cos_high;
    logic signed [12:0] s4_i_sin_low;
    logic signed [12:0] s4_i_sin_high;

    always_ff @(posedge clk) begin
      s4_i_cos_low <= 13'(s3_i_cos * $signed({1'b0, s3_cos[3:0]}));
      s4_i_cos_high <= 13'(s3_i_cos * $signed({1'b0, s3_cos[7:4]}));
      s4_q_sin_low <= 13'(s3_q_sin * $signed({1'b0, s3_sin[3:0]}));
      s4_q_sin_high <= 13'(s3_q_sin * $signed({1'b0, s3_sin[7:4]}));
      s4_q_cos_low <= 13'(s3_q_cos * $signed({1'b0, s3_cos[3:0]}));
      s4_q_cos_high <= 13'(s3_q_cos * $signed({1'b0, s3_cos[7:4]}));
      s4_i_sin_low <= 13'(s3_i_sin * $signed({1'b0, s3_sin[3:0]}));
      s4_i_sin_high <= 13'(s3_i_sin * $signed({1'b0, s3_sin[7:4]}));
    end

    // Multiplies, second half
    logic signed [13:0] s5_i_low;
    logic signed [13:0] s5_i_high;
    logic signed [13:0] s5_q_low;
    logic signed [13:0] s5_q_high;

    always_ff @(posedge clk) begin
      s5_i_low <= 14'(s4_i_cos_low) + 14'(s4_q_sin_low);
      s5_i_high <= 14'(s4_i_cos_high) + 14'(s4_q_sin_high);
      s5_q_low <= 14'(s4_q_cos_low) + 14'(s4_i_sin_low);
      s5_q_high <= 14'(s4_q_cos_high) + 14'(s4_i_sin_high);
    end

    // Rounding
    // (v + 64) >>> 7 always fits in 10 bits: |sin| + |cos| is at most 361 and
    // |I|, |Q| at most 128, so |v| < 2^16. The format's clamp to 10 bits can
    // never act and is left out. The assertion below holds that.
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [17:0] i_rounding;
    logic signed [17:0] q_rounding;
    /* verilator lint_on UNUSEDSIGNAL */

    assign i_rounding = {s5_i_high, 4'd0} + 18'(s5_i_low) + 18'sd64;
    assign q_rounding = {s5_q_high, 4'd0} + 18'(s5_q_low) + 18'sd64;
    assign fits[2*n] = (i_rounding[17:16] == {2{i_rounding[16]}});
    assign fits[2*n+1] = (q_rounding[17:16] == {2{q_rounding[16]}});

    always_ff @(posedge clk) begin
      rot_data[20*n+19 -: 10] <= i_rounding[16:7];
      rot_data[20*n+9 -: 10] <= q_rounding[16:7];
    end

  end

  // An unknown result passes, as before the first reset in a four-state simulator
  /* verilator lint_off SYNCASYNCNET */
  rounding_fits : assert property (@(posedge clk) disable iff (unit_reset_n !== 1'b1)
    (!s5_valid || &fits) !== 1'b0);
  /* verilator lint_on SYNCASYNCNET */

endmodule
