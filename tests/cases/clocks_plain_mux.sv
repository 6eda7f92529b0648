// A stand-in for dsr_clocks whose rate switch is a plain mux on rate_sel, so a switch can cut a
// clk_core pulse short. The rest behaves as the real unit.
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

  logic power_on_n;
  logic cfg_phase;
  logic core_reset_synced_n;
  logic cfg_reset_synced_n;

  assign power_on_n = rst_n | cfg_aresetn;
  assign clk_core = test_mode ? clk_scan : (rate_sel ? clk_lr : clk_hr);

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

  dsr_sync u_sync_clk_lr (
    .clk     (clk_core),
    .clear_n (power_on_n),
    .d       (rate_sel),
    .q       (clk_lr_active)
  );

  assign rst_core_n = test_mode ? rst_n : core_reset_synced_n;
  assign rst_cfg_n = test_mode ? rst_n : cfg_reset_synced_n;
  assign clk_core_out = clk_core;
  assign clk_smp_out = clk_core;
  assign clk_cfg_out = clk_cfg;

endmodule
