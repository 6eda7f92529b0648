// The loop engine takes the tracking slice's dump, runs the code and carrier loops and
// forms the soft symbol and the lock indicator once per block. The dump is carried
// east through two register stages, the discriminators take four and the filters
// three, and the corrections leave through two register stages towards the rotator
// and interpolator, with corr_load in the cycle they change.
// The loop also serves the configuration's reads of the tracking values, the
// corrections and the slice energies: it already gathers every slice's energies,
// so the configuration takes one word from here, registered on clk_cfg, instead of
// all of them.

module dsr_loop #(
    parameter int NUM_SLICES = 16
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     clk_core,
    input  logic                     test_mode,
    input  logic                     start,
    input  logic [NUM_SLICES-1:0]    dump_valid,
    input  logic [32*NUM_SLICES-1:0] energy_e,
    input  logic [32*NUM_SLICES-1:0] energy_p,
    input  logic [32*NUM_SLICES-1:0] energy_l,
    input  logic [16*NUM_SLICES-1:0] prompt_i,
    input  logic [16*NUM_SLICES-1:0] prompt_q,
    input  logic [4:0]               track_slice,
    // Bits 7:5, 15:13, 23:21 and 31:29 of the gain register are unused.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]              loop_gains,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0]              lock_threshold,
    input  logic [3:0]               sym_shift,
    output logic [31:0]              step_corr,
    output logic [31:0]              carrier_corr,
    output logic                     corr_load,
    output logic                     sym_valid,
    output logic [7:0]               sym_byte,
    output logic                     lock,
    output logic                     lock_event,
    output logic                     block_event,
    // Configuration read on clk_cfg: bits 8:2 of the word address read, and the word
    input  logic                     clk_cfg,
    input  logic [6:0]               read_select,
    output logic [31:0]              read_value
);

    // Reset copy
    logic unit_reset_n;

    dsr_reset_copy u_reset (
      .clk          (clk_core),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .unit_reset_n (unit_reset_n)
    );

    // Stage valids 0 and 1 are the east stages, 2 to 5 the discriminators, 6 to 8 the
    // filters and 9 the first west stage. corr_load marks the second.
    localparam int STAGES = 10;
    localparam int LAST_SLICE = NUM_SLICES - 1;

    logic [STAGES-1:0] stage_valid;

    // Start hold
    // Slices and the chip bus freeze with their clock gates at a stop, so a dump that
    // was in flight can come out in the first cycles after the next start. We drop
    // dumps for 16 cycles after start; a real block takes at least 128 cycles.
    logic [3:0] hold_count;
    logic       accept;

    always_ff @(posedge clk or negedge unit_reset_n) begin
        if (!unit_reset_n) begin
            hold_count <= '0;
        end else if (start) begin
            hold_count <= 4'd15;
        end else if (hold_count != 4'd0) begin
            hold_count <= hold_count - 4'd1;
        end
    end

    // Tracking slice select
    logic [4:0]  select;
    logic [31:0] valid_padded;

    assign valid_padded = 32'(dump_valid);
    assign select = (32'(track_slice) >= NUM_SLICES) ? 5'(LAST_SLICE) : track_slice;
    assign accept = valid_padded[select] & ~start & (hold_count == 4'd0);

    // East stage 1
    logic [31:0]        east_e;
    logic [31:0]        east_p;
    logic [31:0]        east_l;
    logic signed [15:0] east_i;
    logic signed [15:0] east_q;

    // The slices are picked by an AND-OR over the slices that exist, which keeps every part
    // select inside the buses.
    logic [31:0]        pick_e;
    logic [31:0]        pick_p;
    logic [31:0]        pick_l;
    logic [15:0]        pick_i;
    logic [15:0]        pick_q;

    always_comb begin
        pick_e = '0;
        pick_p = '0;
        pick_l = '0;
        pick_i = '0;
        pick_q = '0;
        for (int s = 0; s < NUM_SLICES; s++) begin
            if (select == 5'(s)) begin
                pick_e = pick_e | energy_e[32*s +: 32];
                pick_p = pick_p | energy_p[32*s +: 32];
                pick_l = pick_l | energy_l[32*s +: 32];
                pick_i = pick_i | prompt_i[16*s +: 16];
                pick_q = pick_q | prompt_q[16*s +: 16];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            east_e <= pick_e;
            east_p <= pick_p;
            east_l <= pick_l;
            east_i <= pick_i;
            east_q <= pick_q;
        end
    end

    // East stage 2: tracking registers and soft symbol
    logic [31:0]        track_e;
    logic [31:0]        track_p;
    logic [31:0]        track_l;
    logic [31:0]        track_iq;
    logic signed [15:0] symbol_shifted;
    logic [7:0]         symbol;

    assign symbol_shifted = east_i >>> sym_shift;
    assign symbol = (symbol_shifted > 16'sd127) ? 8'h7f : (symbol_shifted < -16'sd128) ? 8'h80 : symbol_shifted[7:0];

    always_ff @(posedge clk or negedge unit_reset_n) begin
        if (!unit_reset_n) begin
            track_e <= '0;
            track_p <= '0;
            track_l <= '0;
            track_iq <= '0;
            sym_byte <= '0;
        end else if (start) begin
            track_e <= '0;
            track_p <= '0;
            track_l <= '0;
            track_iq <= '0;
            sym_byte <= '0;
        end else if (stage_valid[0]) begin
            track_e <= east_e;
            track_p <= east_p;
            track_l <= east_l;
            track_iq <= {east_q, east_i};
            sym_byte <= symbol;
        end
    end

    assign block_event = stage_valid[1];
    assign sym_valid = stage_valid[1];

    // Discriminators
    logic signed [15:0] code_error;
    logic signed [15:0] carrier_error;

    dsr_loop_discriminator u_discriminator (
        .clk           (clk),
        .stage_load    (stage_valid[4:1]),
        .energy_e      (track_e),
        .energy_l      (track_l),
        .prompt_i      (track_iq[15:0]),
        .prompt_q      (track_iq[31:16]),
        .code_error    (code_error),
        .carrier_error (carrier_error)
    );

    // Loop filters
    logic signed [31:0] code_correction;
    logic signed [31:0] carrier_correction;

    dsr_loop_filter u_code_filter (
        .clk        (clk),
        .rst_n      (unit_reset_n),
        .clear      (start),
        .stage_load (stage_valid[7:5]),
        .error      (code_error),
        .gain_p     (loop_gains[4:0]),
        .gain_i     (loop_gains[12:8]),
        .correction (code_correction)
    );

    dsr_loop_filter u_carrier_filter (
        .clk        (clk),
        .rst_n      (unit_reset_n),
        .clear      (start),
        .stage_load (stage_valid[7:5]),
        .error      (carrier_error),
        .gain_p     (loop_gains[20:16]),
        .gain_i     (loop_gains[28:24]),
        .correction (carrier_correction)
    );

    // Lock
    logic       above;
    logic [1:0] run_count;

    always_ff @(posedge clk) begin
        if (stage_valid[1]) begin
            above <= track_p >= lock_threshold;
        end
    end

    always_ff @(posedge clk or negedge unit_reset_n) begin
        if (!unit_reset_n) begin
            lock <= 1'b0;
            run_count <= '0;
            lock_event <= 1'b0;
        end else if (start) begin
            lock <= 1'b0;
            run_count <= '0;
            lock_event <= 1'b0;
        end else begin
            lock_event <= 1'b0;
            if (stage_valid[2]) begin
                if (above == lock) begin
                    run_count <= '0;
                end else if (run_count == 2'd3) begin
                    lock <= above;
                    run_count <= '0;
                    lock_event <= 1'b1;
                end else begin
                    run_count <= run_count + 2'd1;
                end
            end
        end
    end

    // West stages
    // The corrections are cleared at start and corr_load pulses once after it, so the
    // rotator and interpolator drop a correction left from the previous run.
    logic [31:0] west_step;
    logic [31:0] west_carrier;

    always_ff @(posedge clk or negedge unit_reset_n) begin
        if (!unit_reset_n) begin
            west_step <= '0;
            west_carrier <= '0;
            step_corr <= '0;
            carrier_corr <= '0;
            corr_load <= 1'b0;
        end else if (start) begin
            west_step <= '0;
            west_carrier <= '0;
            step_corr <= '0;
            carrier_corr <= '0;
            corr_load <= 1'b1;
        end else begin
            west_step <= code_correction;
            west_carrier <= carrier_correction;
            step_corr <= west_step;
            carrier_corr <= west_carrier;
            corr_load <= stage_valid[9];
        end
    end

    // Stage valids
    // Stages hold their registers until the next block, so blocks must come at least
    // three cycles apart. Valids are unknown before the first reset in a four-state simulator,
    // so an unknown result passes.
    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge clk) disable iff (unit_reset_n !== 1'b1)
        (!(stage_valid[0] && (stage_valid[1] || stage_valid[2]))) !== 1'b0);
    /* verilator lint_on SYNCASYNCNET */

    always_ff @(posedge clk or negedge unit_reset_n) begin
        if (!unit_reset_n) begin
            stage_valid <= '0;
        end else if (start) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[STAGES-2:0], accept};
        end
    end

    // Configuration read. Bit 6 of the select (address 0x100) picks the slice energy
    // of bits 4:0; otherwise bits 2:0 tell the six words at 0x068 to 0x07C apart. The
    // configuration takes the word only at those addresses, so the select is decoded
    // no further here.
    logic [31:0] read_pick;

    always_comb begin
        read_pick = '0;
        if (read_select[6]) begin
            for (int s = 0; s < NUM_SLICES; s++) begin
                if (read_select[4:0] == 5'(s)) begin
                    read_pick = read_pick | energy_p[32*s +: 32];
                end
            end
        end else begin
            unique case (read_select[2:0])
                3'd2: read_pick = step_corr;
                3'd3: read_pick = carrier_corr;
                3'd4: read_pick = track_e;
                3'd5: read_pick = track_p;
                3'd6: read_pick = track_l;
                3'd7: read_pick = track_iq;
                default: read_pick = '0;
            endcase
        end
    end

    // Read word register
    // The word is registered here on the spine, which splits the wire from the slices to the
    // configuration's read mux. The read data is captured two clk_cfg edges after the address
    // is registered, so this stage takes the edge between and adds no latency. It loads on
    // every edge and is read only after a load, so it has no reset.
    always_ff @(posedge clk_cfg) begin
        read_value <= read_pick;
    end

endmodule
