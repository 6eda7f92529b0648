// Crewel-DSR direct-sequence despreader, top level.
// Samples pass west to east through the rotator, the interpolator and the slices; the loop
// engine closes the code and carrier loops on the tracking slice, and the reorder buffer
// sends the soft symbols. Every unit except the configuration and run control sits behind
// its own clock gate, opened by the registered RX_ENABLE.
module crewel_dsr #(
  parameter int NUM_SLICES = 14
) (
  // Clocks, rate and core reset
  input  logic        clk_hr,
  input  logic        clk_lr,
  input  logic        rate_sel,
  input  logic        rst_n,

  // Samples
  input  logic [63:0] smp_data,
  input  logic        smp_valid,
  output logic        clk_smp_out,

  // Symbols
  output logic [31:0] sym_data,
  output logic        sym_valid,
  output logic        sym_last,
  input  logic        sym_ready,
  output logic        clk_core_out,

  // Configuration
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [13:0] cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [13:0] cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_irq,
  input  logic        cfg_aresetn,
  output logic        clk_cfg_out,

  // Test
  input  logic        clk_scan,
  input  logic        test_mode,
  input  logic        scan_en,
  // The chains are stitched in layout, which connects scan_in.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  assign scan_out = '0;

  // Clocks and resets
  logic clk_core;
  logic clk_cfg;
  logic rst_core_n;
  logic rst_cfg_n;
  logic clk_lr_active;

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

  // Configuration
  logic                    rx_enable;
  logic                    core_reset_n;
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

  logic [4:0]              core_status;
  logic                    lock_event_held;
  logic                    block_event_held;
  logic                    overflow_event_held;
  logic [31:0]             block_total;
  logic [31:0]             chip_total;
  logic [31:0]             step_corr;
  logic [31:0]             carrier_corr;
  logic [6:0]              read_select;
  logic [31:0]             loop_read;

  logic [NUM_SLICES-1:0]    dump_valid;
  logic [32*NUM_SLICES-1:0] energy_e;
  logic [32*NUM_SLICES-1:0] energy_p;
  logic [32*NUM_SLICES-1:0] energy_l;
  logic [16*NUM_SLICES-1:0] prompt_i;
  logic [16*NUM_SLICES-1:0] prompt_q;

  logic        cm_en;
  logic        cm_we;
  logic [3:0]  cm_wmask;
  logic [9:0]  cm_addr;
  logic [31:0] cm_wdata;
  logic [31:0] cm_rdata;

  dsr_cfg #(
    .NUM_SLICES (NUM_SLICES)
  ) u_cfg (
    .clk                 (clk_cfg),
    .rst_n               (rst_cfg_n),
    .core_rst_n          (core_reset_n),
    .awvalid             (cfg_awvalid),
    .awready             (cfg_awready),
    .awaddr              (cfg_awaddr),
    .wvalid              (cfg_wvalid),
    .wready              (cfg_wready),
    .wdata               (cfg_wdata),
    .wstrb               (cfg_wstrb),
    .bvalid              (cfg_bvalid),
    .bready              (cfg_bready),
    .bresp               (cfg_bresp),
    .arvalid             (cfg_arvalid),
    .arready             (cfg_arready),
    .araddr              (cfg_araddr),
    .rvalid              (cfg_rvalid),
    .rready              (cfg_rready),
    .rdata               (cfg_rdata),
    .rresp               (cfg_rresp),
    .irq                 (cfg_irq),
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
    .read_select         (read_select),
    .loop_read           (loop_read),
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
  logic                  code_restart_next;
  logic                  sym_sync;
  logic                  lock;
  logic                  lock_event;
  logic                  block_event;
  logic                  overflow_event;
  logic                  code_ready;
  logic                  code_ready_next;
  logic                  synced;

  dsr_run_control #(
    .NUM_SLICES (NUM_SLICES)
  ) u_run (
    .clk                 (clk_core),
    .rst_n               (rst_core_n),
    .test_mode           (test_mode),
    .core_reset_n        (core_reset_n),
    .rx_enable           (rx_enable),
    .slice_enable        (slice_enable),
    .code_restart_toggle (code_restart_toggle),
    .sym_sync_toggle     (sym_sync_toggle),
    .rx_en_q             (rx_en_q),
    .start               (start),
    .slice_run           (slice_run),
    .code_restart        (code_restart),
    .code_restart_next   (code_restart_next),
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

  // Rotator
  logic        clk_rotator;
  logic        corr_load;
  logic        rot_valid;
  logic [79:0] rot_data;

  dsr_clock_gate u_gate_rotator (
    .clk         (clk_core),
    .enable      (rx_en_q),
    .test_enable (scan_en),
    .gated_clk   (clk_rotator)
  );

  dsr_rotator u_rotator (
    .clk          (clk_rotator),
    .rst_n        (rst_core_n),
    .clk_core     (clk_core),
    .test_mode    (test_mode),
    .start        (start),
    .code_ready   (code_ready),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .carrier_freq (carrier_freq),
    .carrier_corr (carrier_corr),
    .corr_load    (corr_load),
    .rot_valid    (rot_valid),
    .rot_data     (rot_data)
  );

  // Interpolator
  logic         clk_interp;
  logic [1:0]   chip_count_early;
  logic [1:0]   chip_count;
  logic [1:0]   chip_use;
  logic [2:0]   chip_dump;
  logic         chip_clear;
  logic [119:0] chip_data;

  dsr_clock_gate u_gate_interp (
    .clk         (clk_core),
    .enable      (rx_en_q),
    .test_enable (scan_en),
    .gated_clk   (clk_interp)
  );

  // step_now is for the unit's own step assertion.
  dsr_interp u_interp (
    .clk              (clk_interp),
    .rst_n            (rst_core_n),
    .clk_core         (clk_core),
    .test_mode        (test_mode),
    .start            (start),
    .code_ready       (code_ready),
    .code_ready_next  (code_ready_next),
    .rot_valid        (rot_valid),
    .rot_data         (rot_data),
    .chip_step        (chip_step),
    .step_corr        (step_corr),
    .corr_load        (corr_load),
    .block_length     (block_length),
    .chip_count_early (chip_count_early),
    .chip_count       (chip_count),
    .chip_use         (chip_use),
    .chip_dump        (chip_dump),
    .chip_clear       (chip_clear),
    .chip_data        (chip_data),
    .chip_total       (chip_total),
    .block_total      (block_total),
    /* verilator lint_off PINCONNECTEMPTY */
    .step_now         ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Code unit
  logic                    clk_code;
  logic [2*NUM_SLICES-1:0] code_bits;

  dsr_clock_gate u_gate_code (
    .clk         (clk_core),
    .enable      (rx_en_q),
    .test_enable (scan_en),
    .gated_clk   (clk_code)
  );

  dsr_code #(
    .NUM_SLICES (NUM_SLICES)
  ) u_code (
    .clk              (clk_code),
    .rst_n            (rst_core_n),
    .clk_core         (clk_core),
    .start            (start),
    .restart          (code_restart),
    .restart_next     (code_restart_next),
    .code_length      (code_length),
    .code_phase       (code_phase),
    .chip_count_early (chip_count_early),
    .slice_offset     (slice_offset),
    .test_mode        (test_mode),
    .clk_cfg          (clk_cfg),
    .cm_en            (cm_en),
    .cm_we            (cm_we),
    .cm_wmask         (cm_wmask),
    .cm_addr          (cm_addr),
    .cm_wdata         (cm_wdata),
    .cm_rdata         (cm_rdata),
    .code_ready       (code_ready),
    .code_ready_next  (code_ready_next),
    .code_bits        (code_bits)
  );

  // Slices
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    logic clk_slice;

    dsr_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (slice_run[s]),
      .test_enable (scan_en),
      .gated_clk   (clk_slice)
    );

    logic slice_reset_n;

    dsr_reset_copy u_reset (
      .clk          (clk_core),
      .rst_n        (rst_core_n),
      .test_mode    (test_mode),
      .unit_reset_n (slice_reset_n)
    );

    dsr_slice u_slice (
      .clk        (clk_slice),
      .rst_n      (slice_reset_n),
      .chip_count (chip_count),
      .chip_use   (chip_use),
      .chip_dump  (chip_dump),
      .chip_clear (chip_clear),
      .chip_data  (chip_data),
      .code_bits  (code_bits[2*s +: 2]),
      .dump_shift (dump_shift),
      .dump_valid (dump_valid[s]),
      .energy_e   (energy_e[32*s +: 32]),
      .energy_p   (energy_p[32*s +: 32]),
      .energy_l   (energy_l[32*s +: 32]),
      .prompt_i   (prompt_i[16*s +: 16]),
      .prompt_q   (prompt_q[16*s +: 16])
    );
  end

  // Loop engine
  logic       clk_loop;
  logic       loop_sym_valid;
  logic [7:0] loop_sym_byte;

  dsr_clock_gate u_gate_loop (
    .clk         (clk_core),
    .enable      (rx_en_q),
    .test_enable (scan_en),
    .gated_clk   (clk_loop)
  );

  dsr_loop #(
    .NUM_SLICES (NUM_SLICES)
  ) u_loop (
    .clk            (clk_loop),
    .rst_n          (rst_core_n),
    .clk_core       (clk_core),
    .test_mode      (test_mode),
    .start          (start),
    .dump_valid     (dump_valid),
    .energy_e       (energy_e),
    .energy_p       (energy_p),
    .energy_l       (energy_l),
    .prompt_i       (prompt_i),
    .prompt_q       (prompt_q),
    .track_slice    (track_slice),
    .loop_gains     (loop_gains),
    .lock_threshold (lock_threshold),
    .sym_shift      (sym_shift),
    .step_corr      (step_corr),
    .carrier_corr   (carrier_corr),
    .corr_load      (corr_load),
    .sym_valid      (loop_sym_valid),
    .sym_byte       (loop_sym_byte),
    .lock           (lock),
    .lock_event     (lock_event),
    .block_event    (block_event),
    .clk_cfg        (clk_cfg),
    .read_select    (read_select),
    .read_value     (loop_read)
  );

  // Reorder buffer
  logic clk_reorder;

  dsr_clock_gate u_gate_reorder (
    .clk         (clk_core),
    .enable      (rx_en_q),
    .test_enable (scan_en),
    .gated_clk   (clk_reorder)
  );

  dsr_reorder u_reorder (
    .clk_w          (clk_reorder),
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .start          (start),
    .rx_run         (rx_en_q),
    .sym_valid_in   (loop_sym_valid),
    .sym_byte_in    (loop_sym_byte),
    .deint_rows     (deint_rows),
    .deint_cols     (deint_cols),
    .sync           (sym_sync),
    .sym_skip       (sym_skip),
    .test_mode      (test_mode),
    .sym_ready      (sym_ready),
    .sym_data       (sym_data),
    .sym_valid      (sym_valid),
    .sym_last       (sym_last),
    .overflow_event (overflow_event),
    .synced         (synced)
  );

  // Loop latency
  // A block's correction must act in the rotator and the interpolator within 20 cycles of its
  // last chip entering the slices, which is the cycle after chip_dump on the bus, and both
  // units need their load latency after corr_load. Only closed loops are held to it, and a
  // stop inside the window excuses the block.
  localparam int LOOP_LATENCY_LIMIT = 20;
  localparam int ROTATOR_LOAD_LATENCY = 2;
  localparam int INTERP_LOAD_LATENCY = 2;
  localparam int CORR_LOAD_LATENCY = (ROTATOR_LOAD_LATENCY > INTERP_LOAD_LATENCY) ? ROTATOR_LOAD_LATENCY : INTERP_LOAD_LATENCY;
  localparam int CORR_LOAD_WINDOW = LOOP_LATENCY_LIMIT - CORR_LOAD_LATENCY + 1;

  // The simulator takes no cycle-delay ranges, so the window of CORR_LOAD_WINDOW cycles after
  // the block end is checked one cycle after it closes, as a chain of $past spans of 16, 8, 4,
  // 2 and 1 cycles picked by the bits of its length (at most 31).
  localparam int OFFSET_16 = 1;
  localparam int OFFSET_8 = OFFSET_16 + (CORR_LOAD_WINDOW & 16);
  localparam int OFFSET_4 = OFFSET_8 + (CORR_LOAD_WINDOW & 8);
  localparam int OFFSET_2 = OFFSET_4 + (CORR_LOAD_WINDOW & 4);
  localparam int OFFSET_1 = OFFSET_2 + (CORR_LOAD_WINDOW & 2);

  let loaded = corr_load || !rx_en_q;
  let loaded_2 = loaded || $past(loaded, 1);
  let loaded_4 = loaded_2 || $past(loaded_2, 2);
  let loaded_8 = loaded_4 || $past(loaded_4, 4);
  let loaded_16 = loaded_8 || $past(loaded_8, 8);
  let track_index = (32'(track_slice) >= NUM_SLICES) ? NUM_SLICES - 1 : 32'(track_slice);
  let track_block_end = (chip_dump != 3'b000) && ((slice_run >> track_index) & NUM_SLICES'(1)) != '0 && (loop_gains != 32'd0);

  // rst_core_n is also taken as a plain signal here.
  /* verilator lint_off TICKCOUNT */
  /* verilator lint_off SYNCASYNCNET */
  loop_latency : assert property (@(posedge clk_core) disable iff (rst_core_n !== 1'b1)
    $past(track_block_end, CORR_LOAD_WINDOW + 1) |->
      (((CORR_LOAD_WINDOW & 16) != 0) && $past(loaded_16, OFFSET_16))
      || (((CORR_LOAD_WINDOW & 8) != 0) && $past(loaded_8, OFFSET_8))
      || (((CORR_LOAD_WINDOW & 4) != 0) && $past(loaded_4, OFFSET_4))
      || (((CORR_LOAD_WINDOW & 2) != 0) && $past(loaded_2, OFFSET_2))
      || (((CORR_LOAD_WINDOW & 1) != 0) && $past(loaded, OFFSET_1)));
  /* verilator lint_on SYNCASYNCNET */
  /* verilator lint_on TICKCOUNT */

endmodule
