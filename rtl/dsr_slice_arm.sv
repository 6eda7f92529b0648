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
    // that no increment stands in front of the accumulator add.
    logic signed [10:0] flip0_i;
    logic signed [10:0] flip0_q;
    logic signed [10:0] flip1_i;
    logic signed [10:0] flip1_q;
    logic               carry0;
    logic               carry1;

    assign flip0_i = use0 ? 11'(signed'(slot0_i)) ^ {11{negate0}} : '0;
    assign flip0_q = use0 ? 11'(signed'(slot0_q)) ^ {11{negate0}} : '0;
    assign flip1_i = use1 ? 11'(signed'(slot1_i)) ^ {11{negate1}} : '0;
    assign flip1_q = use1 ? 11'(signed'(slot1_q)) ^ {11{negate1}} : '0;
    assign carry0 = use0 & negate0;
    assign carry1 = use1 & negate1;

    // Accumulate
    // A block that ends on slot 0 leaves slot 1 out of the sum, because slot 1 starts the
    // next block. The accumulators then take slot 1 with its carry still apart (acc_carry),
    // and the next add takes the carry in.
    logic signed [27:0] acc_i;
    logic signed [27:0] acc_q;
    logic               acc_carry;
    logic signed [27:0] base_i;
    logic signed [27:0] base_q;
    logic               base_carry;
    logic signed [10:0] late_i;
    logic signed [10:0] late_q;
    logic               late_carry;

    assign base_i = clear ? '0 : acc_i;
    assign base_q = clear ? '0 : acc_q;
    assign base_carry = ~clear & acc_carry;
    assign late_i = dump_slot0 ? '0 : flip1_i;
    assign late_q = dump_slot0 ? '0 : flip1_q;
    assign late_carry = ~dump_slot0 & carry1;
    assign sum_i = base_i + 28'(flip0_i) + 28'(late_i) + 28'(carry0) + 28'(late_carry) + 28'(base_carry);
    assign sum_q = base_q + 28'(flip0_q) + 28'(late_q) + 28'(carry0) + 28'(late_carry) + 28'(base_carry);

    always_ff @(posedge clk) begin
        if (dump_slot0) begin
            acc_i <= 28'(flip1_i);
            acc_q <= 28'(flip1_q);
            acc_carry <= carry1;
        end else if (dump) begin
            acc_i <= '0;
            acc_q <= '0;
            acc_carry <= 1'b0;
        end else begin
            acc_i <= sum_i;
            acc_q <= sum_q;
            acc_carry <= 1'b0;
        end
    end

endmodule
