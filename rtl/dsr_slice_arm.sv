// One complex arm of a slice: the I and Q accumulators of early, prompt or late.
// Up to two signed interpolants are added in one 28-bit add per cycle. In a block-end
// cycle the sum through the dump slot goes to the energy unit, and the accumulators
// restart with the chips after it. A clear restarts them with the chips of the current
// cycle and dumps nothing.

module dsr_slice_arm (
    input  logic                clk,
    input  logic [9:0]          slot0_i,
    input  logic [9:0]          slot0_q,
    input  logic [9:0]          slot1_i,
    input  logic [9:0]          slot1_q,
    input  logic                use0,
    input  logic                use1,
    input  logic                negate0,
    input  logic                negate1,
    input  logic                clear,
    input  logic                dump_slot0,
    input  logic                dump,
    output logic signed [27:0]  sum_i,
    output logic signed [27:0]  sum_q
);

    // Signed terms
    // A negated term goes into the sum as its ones' complement, and its +1 as a carry, so
    // that no increment stands in front of the accumulator add. The slot 1 term is also left
    // out here when the block ends on slot 0, because slot 1 starts the next block.
    logic signed [10:0] flip0_i;
    logic signed [10:0] flip0_q;
    logic signed [10:0] flip1_i;
    logic signed [10:0] flip1_q;
    logic               keep1;
    logic               carry0;
    logic               carry1;

    assign keep1 = use1 & ~dump_slot0;
    assign flip0_i = use0 ? 11'(signed'(slot0_i)) ^ {11{negate0}} : '0;
    assign flip0_q = use0 ? 11'(signed'(slot0_q)) ^ {11{negate0}} : '0;
    assign flip1_i = keep1 ? 11'(signed'(slot1_i)) ^ {11{negate1}} : '0;
    assign flip1_q = keep1 ? 11'(signed'(slot1_q)) ^ {11{negate1}} : '0;
    assign carry0 = use0 & negate0;
    assign carry1 = keep1 & negate1;

    // Slot 1 alone, which starts the next block after a dump on slot 0
    logic signed [10:0] term1_i;
    logic signed [10:0] term1_q;

    always_comb begin
        term1_i = '0;
        term1_q = '0;
        if (use1) begin
            term1_i = negate1 ? -11'(signed'(slot1_i)) : 11'(signed'(slot1_i));
            term1_q = negate1 ? -11'(signed'(slot1_q)) : 11'(signed'(slot1_q));
        end
    end

    // Accumulate
    logic signed [27:0] acc_i;
    logic signed [27:0] acc_q;
    logic signed [27:0] base_i;
    logic signed [27:0] base_q;

    assign base_i = clear ? '0 : acc_i;
    assign base_q = clear ? '0 : acc_q;
    assign sum_i = base_i + 28'(flip0_i) + 28'(flip1_i) + 28'(carry0) + 28'(carry1);
    assign sum_q = base_q + 28'(flip0_q) + 28'(flip1_q) + 28'(carry0) + 28'(carry1);

    always_ff @(posedge clk) begin
        if (dump_slot0) begin
            acc_i <= 28'(term1_i);
            acc_q <= 28'(term1_q);
        end else if (dump) begin
            acc_i <= '0;
            acc_q <= '0;
        end else begin
            acc_i <= sum_i;
            acc_q <= sum_q;
        end
    end

endmodule
