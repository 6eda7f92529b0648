// The energy unit of a slice, shared in turn by the early, late and prompt arms.
// At a block end the six sums enter a chain of dump registers that moves one arm per
// cycle into the shifter, so one shifter and one complex squarer serve all three arms.
// Each arm takes three stages (dump value, byte products, energy), and dump_valid pulses
// when the prompt energy, the last of the three, is in place.

module dsr_slice_energy (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                dump,
    input  logic [3:0]          dump_shift,
    input  logic signed [27:0]  sum_e_i,
    input  logic signed [27:0]  sum_e_q,
    input  logic signed [27:0]  sum_p_i,
    input  logic signed [27:0]  sum_p_q,
    input  logic signed [27:0]  sum_l_i,
    input  logic signed [27:0]  sum_l_q,
    output logic                dump_valid,
    output logic [31:0]         energy_e,
    output logic [31:0]         energy_p,
    output logic [31:0]         energy_l,
    output logic signed [15:0]  prompt_i,
    output logic signed [15:0]  prompt_q
);

    // Sequence
    // Bit k is set k+1 cycles after the block end.
    logic [4:0] stage_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
            dump_valid <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[3:0], dump};
            dump_valid <= stage_valid[4];
        end
    end

    // Dump chain
    // The last register loads its sum in every cycle, because only the value it takes
    // at a block end is used, and it moves on in the next cycle.
    logic signed [27:0] head_i;
    logic signed [27:0] head_q;
    logic signed [27:0] middle_i;
    logic signed [27:0] middle_q;
    logic signed [27:0] tail_i;
    logic signed [27:0] tail_q;

    always_ff @(posedge clk) begin
        head_i <= dump ? sum_e_i : middle_i;
        head_q <= dump ? sum_e_q : middle_q;
        middle_i <= dump ? sum_l_i : tail_i;
        middle_q <= dump ? sum_l_q : tail_q;
        tail_i <= sum_p_i;
        tail_q <= sum_p_q;
    end

    // Shift and saturate
    // The shift is taken at the block end, so that all six sums of a block see the same
    // value even if the register is written while they pass.
    logic [3:0] shift;

    always_ff @(posedge clk) begin
        if (dump) begin
            shift <= (dump_shift > 4'd12) ? 4'd12 : dump_shift;
        end
    end

    function automatic logic signed [15:0] scale(input logic signed [27:0] sum, input logic [3:0] amount);
        logic signed [15:0] shifted;
        logic [11:0]        lost;
        shifted = 16'(sum >>> amount);
        lost = (sum[26:15] ^ {12{sum[27]}}) & (12'hfff << amount);
        if (lost != '0) begin
            return {sum[27], {15{~sum[27]}}};
        end
        return shifted;
    endfunction

    logic signed [15:0] value_i;
    logic signed [15:0] value_q;

    always_ff @(posedge clk) begin
        value_i <= scale(head_i, shift);
        value_q <= scale(head_q, shift);
    end

    // Byte products
    // Each value is split into a signed high byte h and an unsigned low byte l, and
    // v*v = h*h*2^16 + 2*h*l*2^8 + l*l.
    logic signed [7:0]  high_i;
    logic signed [7:0]  high_q;
    logic signed [8:0]  low_i;
    logic signed [8:0]  low_q;
    logic [15:0]        high_sum;
    logic signed [17:0] cross_sum;
    logic [16:0]        low_sum;

    assign high_i = value_i[15:8];
    assign high_q = value_q[15:8];
    assign low_i = {1'b0, value_i[7:0]};
    assign low_q = {1'b0, value_q[7:0]};

    always_ff @(posedge clk) begin
        high_sum <= 16'(high_i * high_i) + 16'(high_q * high_q);
        cross_sum <= 18'(high_i * low_i) + 18'(high_q * low_q);
        low_sum <= 17'(low_i * low_i) + 17'(low_q * low_q);
    end

    // Energies
    logic [31:0] energy;

    assign energy = {high_sum, 16'd0} + (32'(cross_sum) << 9) + 32'(low_sum);

    always_ff @(posedge clk) begin
        if (stage_valid[2]) begin
            energy_e <= energy;
        end
        if (stage_valid[3]) begin
            energy_l <= energy;
        end
    end

    // The prompt energy is also SLICE_ENERGY, which reads 0 after reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            energy_p <= '0;
        end else if (stage_valid[4]) begin
            energy_p <= energy;
        end
    end

    // Prompt values
    // The prompt values get their own register, because the next block can reach the
    // value stage before this one's dump_valid when block ends are three cycles apart.
    always_ff @(posedge clk) begin
        if (stage_valid[3]) begin
            prompt_i <= value_i;
            prompt_q <= value_q;
        end
    end

    // Block ends must be three or more cycles apart, so that the chain is free.
    // The assertion uses the reset as its disable condition, which the linter reads as a
    // synchronous use of an asynchronous reset. An unknown result passes, as before the first
    // reset in a four-state simulator.
    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        (!(dump && (stage_valid[0] || stage_valid[1]))) !== 1'b0);
    /* verilator lint_on SYNCASYNCNET */

endmodule
