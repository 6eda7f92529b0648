// Core-side run control: enables, start, command pulses, event stretching and status.
// RX_ENABLE and SLICE_ENABLE are registered on the ungated clk_core and drive the unit
// clock gates. start is high in the first cycle with the gates open, which is also the
// first cycle after the release of the core reset when RX_ENABLE is already set.
module dsr_run_control #(
  parameter int NUM_SLICES = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  output logic                  core_reset_n,

  // Configuration
  input  logic                  rx_enable,
  input  logic [NUM_SLICES-1:0] slice_enable,
  input  logic                  code_restart_toggle,
  input  logic                  sym_sync_toggle,

  // Run state
  output logic                  rx_en_q,
  output logic                  start,
  output logic [NUM_SLICES-1:0] slice_run,
  output logic                  code_restart,
  output logic                  code_restart_next,
  output logic                  sym_sync,

  // Events, one cycle in, two cycles out
  input  logic                  lock_event,
  input  logic                  block_event,
  input  logic                  overflow_event,
  output logic                  lock_event_held,
  output logic                  block_event_held,
  output logic                  overflow_event_held,

  // Status
  input  logic                  lock,
  input  logic                  code_ready,
  input  logic                  clk_lr_active,
  input  logic                  synced,
  output logic [4:0]            core_status
);

  // Reset copy
  logic unit_reset_n;

  dsr_reset_copy u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .unit_reset_n (unit_reset_n)
  );

  // The configuration answers core accesses on the same release
  assign core_reset_n = unit_reset_n;

  // Enables and start
  always_ff @(posedge clk or negedge unit_reset_n) begin
    if (!unit_reset_n) begin
      rx_en_q <= 1'b0;
      start <= 1'b0;
      slice_run <= '0;
    end else begin
      rx_en_q <= rx_enable;
      start <= rx_enable && !rx_en_q;
      slice_run <= rx_enable ? slice_enable : '0;
    end
  end

  // Command toggles to pulses
  // The configuration holds both toggles at 0 while the core is in reset, so the samples
  // agree at release. A pulse is dropped while the receiver is stopped, which also hides
  // the toggles falling back at a configuration reset.
  logic restart_sample;
  logic restart_last;
  logic sync_sample;
  logic sync_last;

  assign code_restart_next = (restart_sample ^ restart_last) && rx_en_q;

  always_ff @(posedge clk or negedge unit_reset_n) begin
    if (!unit_reset_n) begin
      restart_sample <= 1'b0;
      restart_last <= 1'b0;
      sync_sample <= 1'b0;
      sync_last <= 1'b0;
      code_restart <= 1'b0;
      sym_sync <= 1'b0;
    end else begin
      restart_sample <= code_restart_toggle;
      restart_last <= restart_sample;
      sync_sample <= sym_sync_toggle;
      sync_last <= sync_sample;
      code_restart <= code_restart_next;
      sym_sync <= (sync_sample ^ sync_last) && rx_en_q;
    end
  end

  // Event stretching
  // clk_cfg samples on every other clk_core edge, so two cycles are seen exactly once.
  logic lock_event_first;
  logic block_event_first;
  logic overflow_event_first;

  always_ff @(posedge clk or negedge unit_reset_n) begin
    if (!unit_reset_n) begin
      lock_event_first <= 1'b0;
      block_event_first <= 1'b0;
      overflow_event_first <= 1'b0;
      lock_event_held <= 1'b0;
      block_event_held <= 1'b0;
      overflow_event_held <= 1'b0;
    end else begin
      lock_event_first <= lock_event;
      block_event_first <= block_event;
      overflow_event_first <= overflow_event;
      lock_event_held <= lock_event || lock_event_first;
      block_event_held <= block_event || block_event_first;
      overflow_event_held <= overflow_event || overflow_event_first;
    end
  end

  // Status in STATUS layout, OVERFLOW is kept by the configuration
  logic [3:0] status_flags;

  always_ff @(posedge clk or negedge unit_reset_n) begin
    if (!unit_reset_n) begin
      status_flags <= '0;
    end else begin
      status_flags <= {synced, clk_lr_active, code_ready, lock};
    end
  end

  assign core_status = {status_flags[3:1], 1'b0, status_flags[0]};

endmodule
