// Clock switch, clk_cfg divider, reset synchronizers and forwarded clocks.
// clk_core is the OR of three latch-gated clocks (clk_hr, clk_lr, clk_scan), built from
// inverting clock cells. Each functional gate opens only after its synchronizer has seen
// the other gate closed, so a rate switch never shortens a pulse. clk_cfg is clk_core
// gated on every other cycle, and both resets are asserted and released on their own clocks.
module dsr_clocks (
  input  logic clk_hr,
  input  logic clk_lr,
  input  logic clk_scan,
  input  logic rate_sel,
  input  logic rst_n,
  input  logic cfg_aresetn,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_core,
  output logic clk_cfg,
  output logic rst_core_n,
  output logic rst_cfg_n,
  output logic clk_lr_active,
  output logic clk_core_out,
  output logic clk_smp_out,
  output logic clk_cfg_out
);

  // The switch and the clk_cfg phase are cleared only at power-on, when both resets are
  // low together. Either reset alone leaves clk_core and clk_cfg running.
  logic power_on_n;

  assign power_on_n = rst_n | cfg_aresetn;

  // clk_hr side
  logic lr_seen_on_hr;
  logic hr_request;
  logic hr_selected;
  logic hr_enable;
  logic lr_selected;

  assign hr_request = !rate_sel && !lr_seen_on_hr;

  dsr_sync u_sync_lr_state (
    .clk     (clk_hr),
    .clear_n (power_on_n),
    .d       (lr_selected),
    .q       (lr_seen_on_hr)
  );

  dsr_sync u_sync_hr_select (
    .clk     (clk_hr),
    .clear_n (power_on_n),
    .d       (hr_request),
    .q       (hr_selected)
  );

  assign hr_enable = hr_selected && !test_mode;

  // clk_lr side
  logic hr_seen_on_lr;
  logic lr_request;
  logic lr_enable;

  assign lr_request = rate_sel && !hr_seen_on_lr;

  dsr_sync u_sync_hr_state (
    .clk     (clk_lr),
    .clear_n (power_on_n),
    .d       (hr_selected),
    .q       (hr_seen_on_lr)
  );

  dsr_sync u_sync_lr_select (
    .clk     (clk_lr),
    .clear_n (power_on_n),
    .d       (lr_request),
    .q       (lr_selected)
  );

  assign lr_enable = lr_selected && !test_mode;

  // Source gates
  logic gated_hr;
  logic gated_lr;
  logic gated_scan;

  dsr_clock_gate u_gate_hr (
    .clk         (clk_hr),
    .enable      (hr_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_hr)
  );

  dsr_clock_gate u_gate_lr (
    .clk         (clk_lr),
    .enable      (lr_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_lr)
  );

  dsr_clock_gate u_gate_scan (
    .clk         (clk_scan),
    .enable      (test_mode),
    .test_enable (1'b0),
    .gated_clk   (gated_scan)
  );

  // Combiner: NAND of the inverted gate outputs
  logic [2:0] gated_inverted;

  dsr_clock_inv u_inv_hr (
    .clk_in  (gated_hr),
    .clk_out (gated_inverted[0])
  );

  dsr_clock_inv u_inv_lr (
    .clk_in  (gated_lr),
    .clk_out (gated_inverted[1])
  );

  dsr_clock_inv u_inv_scan (
    .clk_in  (gated_scan),
    .clk_out (gated_inverted[2])
  );

  dsr_clock_nand3 u_combine (
    .clk_in  (gated_inverted),
    .clk_out (clk_core)
  );

  // clk_cfg on alternate clk_core cycles
  logic cfg_phase;

  always_ff @(posedge clk_core or negedge power_on_n) begin
    if (!power_on_n) begin
      cfg_phase <= 1'b0;
    end else begin
      cfg_phase <= !cfg_phase;
    end
  end

  dsr_clock_gate u_gate_cfg (
    .clk         (clk_core),
    .enable      (cfg_phase),
    .test_enable (scan_en),
    .gated_clk   (clk_cfg)
  );

  // Reset synchronizers
  logic core_reset_synced_n;
  logic cfg_reset_synced_n;

  dsr_sync u_sync_rst_core (
    .clk     (clk_core),
    .clear_n (power_on_n),
    .d       (rst_n),
    .q       (core_reset_synced_n)
  );

  dsr_sync u_sync_rst_cfg (
    .clk     (clk_cfg),
    .clear_n (power_on_n),
    .d       (cfg_aresetn),
    .q       (cfg_reset_synced_n)
  );

  // Scan capture needs the resets straight from the pin.
  assign rst_core_n = test_mode ? rst_n : core_reset_synced_n;
  assign rst_cfg_n = test_mode ? rst_n : cfg_reset_synced_n;

  // Rate status for STATUS.CLK_LR
  dsr_sync u_sync_clk_lr (
    .clk     (clk_core),
    .clear_n (power_on_n),
    .d       (lr_selected),
    .q       (clk_lr_active)
  );

  // Forwarded clocks
  dsr_clock_buf u_buf_core_out (
    .clk_in  (clk_core),
    .clk_out (clk_core_out)
  );

  dsr_clock_buf u_buf_smp_out (
    .clk_in  (clk_core),
    .clk_out (clk_smp_out)
  );

  dsr_clock_buf u_buf_cfg_out (
    .clk_in  (clk_cfg),
    .clk_out (clk_cfg_out)
  );

endmodule
