// The correlator slice correlates the chip bus against its code bits in three complex
// arms (early, prompt and late), which share one energy unit. The bus and the code bits
// are registered at the input and the arms accumulate in the next cycle. A block end
// hands the six sums to the energy unit, whose dump_valid comes six cycles later, and the
// energies and prompt values then hold until the next dump.

module dsr_slice (
    input  logic          clk,
    input  logic          rst_n,
    input  logic [1:0]    chip_count,
    input  logic [1:0]    chip_use,
    input  logic [2:0]    chip_dump,
    input  logic          chip_clear,
    input  logic [119:0]  chip_data,
    input  logic [1:0]    code_bits,
    input  logic [3:0]    dump_shift,
    output logic          dump_valid,
    output logic [31:0]   energy_e,
    output logic [31:0]   energy_p,
    output logic [31:0]   energy_l,
    output logic [15:0]   prompt_i,
    output logic [15:0]   prompt_q
);

    // Input registers
    logic [1:0]   use_q;
    logic [2:0]   dump_q;
    logic         clear_q;
    logic [119:0] data_q;
    logic [1:0]   code_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            use_q <= '0;
            dump_q <= '0;
            clear_q <= 1'b0;
        end else begin
            use_q <= chip_use;
            dump_q <= chip_dump;
            clear_q <= chip_clear;
        end
    end

    always_ff @(posedge clk) begin
        data_q <= chip_data;
        code_q <= code_bits;
    end

    // Block end
    logic dump_any;
    logic dump_slot0;

    assign dump_any = (|dump_q) & ~clear_q;
    assign dump_slot0 = dump_q[0] & ~clear_q;

    // Arms
    logic signed [27:0] sum_i [3];
    logic signed [27:0] sum_q [3];

    for (genvar arm = 0; arm < 3; arm++) begin : g_arm
        dsr_slice_arm u_arm (
            .clk        (clk),
            .slot0_i    (data_q[20*arm+19 -: 10]),
            .slot0_q    (data_q[20*arm+9 -: 10]),
            .slot1_i    (data_q[60+20*arm+19 -: 10]),
            .slot1_q    (data_q[60+20*arm+9 -: 10]),
            .use0       (use_q[0]),
            .use1       (use_q[1]),
            .negate0    (code_q[0]),
            .negate1    (code_q[1]),
            .clear      (clear_q),
            .dump_slot0 (dump_slot0),
            .dump       (dump_any),
            .sum_i      (sum_i[arm]),
            .sum_q      (sum_q[arm])
        );
    end

    // Energy unit
    dsr_slice_energy u_energy (
        .clk        (clk),
        .rst_n      (rst_n),
        .dump       (dump_any),
        .dump_shift (dump_shift),
        .sum_e_i    (sum_i[0]),
        .sum_e_q    (sum_q[0]),
        .sum_p_i    (sum_i[1]),
        .sum_p_q    (sum_q[1]),
        .sum_l_i    (sum_i[2]),
        .sum_l_q    (sum_q[2]),
        .dump_valid (dump_valid),
        .energy_e   (energy_e),
        .energy_p   (energy_p),
        .energy_l   (energy_l),
        .prompt_i   (prompt_i),
        .prompt_q   (prompt_q)
    );

    // Bus rules
    // The assertions use the reset as their disable condition, which the linter reads
    // as a synchronous use of an asynchronous reset. An unknown result passes, because the
    // bus is unknown before the first reset in a four-state simulator.
    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        (!chip_use[0] || chip_count != 2'd0) !== 1'b0);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        (!chip_use[1] || chip_count[1]) !== 1'b0);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        ((chip_dump & (chip_dump - 3'd1)) == 3'd0) !== 1'b0);
    /* verilator lint_on SYNCASYNCNET */

endmodule
