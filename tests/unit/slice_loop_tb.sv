// Unit testbench of dsr_slice and dsr_loop against the vectors of slice_loop_ref.py.

`timescale 1ns / 1ps

module slice_loop_tb;

    localparam int SLICES = 16;
    localparam int MAX_ENTRIES = 65536;
    localparam int CHAIN_SLICES = 6;
    localparam int CHAIN_BLOCKS = 8;
    localparam int EXPECTED_LATENCY = 17;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    string vectors = "build/slice_loop/vectors";
    int    errors = 0;

    // Vectors
    logic [135:0] slice_in [MAX_ENTRIES];
    logic [127:0] slice_out [MAX_ENTRIES];
    logic [255:0] loop_in [MAX_ENTRIES];
    logic [151:0] loop_blocks [MAX_ENTRIES];
    logic [63:0]  loop_corr [MAX_ENTRIES];

    // Slice under test
    logic [1:0]   chip_count;
    logic [1:0]   chip_use;
    logic [2:0]   chip_dump;
    logic         chip_clear;
    logic [119:0] chip_data;
    logic [1:0]   code_bits;
    logic [3:0]   dump_shift;
    logic         slice_valid;
    logic [31:0]  slice_e;
    logic [31:0]  slice_p;
    logic [31:0]  slice_l;
    logic [15:0]  slice_i;
    logic [15:0]  slice_q;

    dsr_slice u_slice (
        .clk        (clk),
        .rst_n      (rst_n),
        .chip_count (chip_count),
        .chip_use   (chip_use),
        .chip_dump  (chip_dump),
        .chip_clear (chip_clear),
        .chip_data  (chip_data),
        .code_bits  (code_bits),
        .dump_shift (dump_shift),
        .dump_valid (slice_valid),
        .energy_e   (slice_e),
        .energy_p   (slice_p),
        .energy_l   (slice_l),
        .prompt_i   (slice_i),
        .prompt_q   (slice_q)
    );

    // Loop engine under test
    logic                 start;
    logic [SLICES-1:0]    dump_valid;
    logic [32*SLICES-1:0] energy_e;
    logic [32*SLICES-1:0] energy_p;
    logic [32*SLICES-1:0] energy_l;
    logic [16*SLICES-1:0] prompt_i;
    logic [16*SLICES-1:0] prompt_q;
    logic [4:0]           track_slice;
    logic [31:0]          loop_gains;
    logic [31:0]          lock_threshold;
    logic [3:0]           sym_shift;
    logic [31:0]          step_corr;
    logic [31:0]          carrier_corr;
    logic                 corr_load;
    logic                 sym_valid;
    logic [7:0]           sym_byte;
    logic                 lock;
    logic                 lock_event;
    logic                 block_event;
    logic [31:0]          track_e;
    logic [31:0]          track_p;
    logic [31:0]          track_l;
    logic [31:0]          track_iq;

    dsr_loop #(
        .NUM_SLICES (SLICES)
    ) u_loop (
        .clk            (clk),
        .rst_n          (rst_n),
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
        .sym_valid      (sym_valid),
        .sym_byte       (sym_byte),
        .lock           (lock),
        .lock_event     (lock_event),
        .block_event    (block_event),
        .track_e        (track_e),
        .track_p        (track_p),
        .track_l        (track_l),
        .track_iq       (track_iq)
    );

    // Latency chain: one slice as slice 0 of a second loop engine
    logic [1:0]   chain_use;
    logic [2:0]   chain_dump;
    logic [119:0] chain_data;
    logic         chain_start;
    logic         chain_valid;
    logic [31:0]  chain_e;
    logic [31:0]  chain_p;
    logic [31:0]  chain_l;
    logic [15:0]  chain_i;
    logic [15:0]  chain_q;
    logic         chain_load;
    logic [31:0]  chain_step;
    logic [31:0]  chain_carrier;

    dsr_slice u_chain_slice (
        .clk        (clk),
        .rst_n      (rst_n),
        .chip_count (2'd2),
        .chip_use   (chain_use),
        .chip_dump  (chain_dump),
        .chip_clear (1'b0),
        .chip_data  (chain_data),
        .code_bits  (2'b00),
        .dump_shift (4'd4),
        .dump_valid (chain_valid),
        .energy_e   (chain_e),
        .energy_p   (chain_p),
        .energy_l   (chain_l),
        .prompt_i   (chain_i),
        .prompt_q   (chain_q)
    );

    dsr_loop #(
        .NUM_SLICES (CHAIN_SLICES)
    ) u_chain_loop (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (chain_start),
        .dump_valid     ({5'd0, chain_valid}),
        .energy_e       ({160'd0, chain_e}),
        .energy_p       ({160'd0, chain_p}),
        .energy_l       ({160'd0, chain_l}),
        .prompt_i       ({80'd0, chain_i}),
        .prompt_q       ({80'd0, chain_q}),
        .track_slice    (5'd0),
        .loop_gains     (32'h0a0a0a0a),
        .lock_threshold (32'd0),
        .sym_shift      (4'd0),
        .step_corr      (chain_step),
        .carrier_corr   (chain_carrier),
        .corr_load      (chain_load),
        .sym_valid      (),
        .sym_byte       (),
        .lock           (),
        .lock_event     (),
        .block_event    (),
        .track_e        (),
        .track_p        (),
        .track_l        (),
        .track_iq       ()
    );

    // Slice check
    int slice_dumps = 0;

    always @(posedge clk) begin
        if (rst_n && slice_valid) begin
            slice_dumps <= slice_dumps + 1;
            if ({slice_e, slice_p, slice_l, slice_i, slice_q} !== slice_out[slice_dumps + 1]) begin
                errors++;
                if (errors < 10) begin
                    $display("slice dump %0d: got %h %h %h %h %h, expected %h", slice_dumps,
                             slice_e, slice_p, slice_l, slice_i, slice_q, slice_out[slice_dumps + 1]);
                end
            end
        end
    end

    task automatic run_slice();
        int count = int'(slice_in[0]);
        for (int line = 1; line <= count; line++) begin
            {dump_shift, code_bits, chip_clear, chip_dump, chip_use, chip_count, chip_data} <= slice_in[line][133:0];
            @(posedge clk);
        end
        chip_use <= '0;
        chip_dump <= '0;
        chip_clear <= 1'b0;
        repeat (8) @(posedge clk);
        if (slice_dumps != int'(slice_out[0])) begin
            errors++;
            $display("slice: %0d dumps, expected %0d", slice_dumps, int'(slice_out[0]));
        end
        $display("slice: %0d cycles, %0d dumps checked", count, slice_dumps);
    endtask

    // Loop engine checks
    int blocks_seen = 0;
    int corrections_seen = 0;
    int lock_events = 0;
    int expected_lock_events = 0;

    always @(posedge clk) begin
        if (rst_n && block_event) begin
            logic [151:0] expected;
            expected = loop_blocks[blocks_seen + 1];
            blocks_seen <= blocks_seen + 1;
            if ({track_e, track_p, track_l, track_iq, sym_byte} !== expected[151:16] || !sym_valid) begin
                errors++;
                if (errors < 10) begin
                    $display("block %0d: got %h %h %h %h %h, expected %h", blocks_seen,
                             track_e, track_p, track_l, track_iq, sym_byte, expected[151:16]);
                end
            end
            // Lock and its event follow two cycles later.
            fork
                begin
                    repeat (2) @(posedge clk);
                    if (lock !== expected[4] || lock_event !== expected[0]) begin
                        errors++;
                        if (errors < 10) begin
                            $display("block %0d: lock %b event %b, expected %b %b", blocks_seen,
                                     lock, lock_event, expected[4], expected[0]);
                        end
                    end
                end
            join_none
        end
        if (rst_n && sym_valid !== block_event) begin
            errors++;
        end
        if (rst_n && lock_event) begin
            lock_events <= lock_events + 1;
        end
        if (rst_n && corr_load) begin
            corrections_seen <= corrections_seen + 1;
            if ({step_corr, carrier_corr} !== loop_corr[corrections_seen + 1]) begin
                errors++;
                if (errors < 10) begin
                    $display("correction %0d: got %h %h, expected %h", corrections_seen,
                             step_corr, carrier_corr, loop_corr[corrections_seen + 1]);
                end
            end
        end
    end

    task automatic run_loop();
        int count = int'(loop_in[0]);
        for (int index = 1; index <= count; index++) begin
            logic [255:0] record;
            int           gap;
            int           pulse;
            int           chosen;
            record = loop_in[index];
            gap = int'(record[255:240]);
            repeat (gap - 1) begin
                @(posedge clk);
                start <= 1'b0;
                dump_valid <= '0;
                scramble();
            end
            @(posedge clk);
            scramble();
            pulse = int'(record[232:228]);
            track_slice <= record[224:220];
            chosen = (int'(record[224:220]) >= SLICES) ? SLICES - 1 : int'(record[224:220]);
            if (record[236]) begin
                start <= 1'b1;
                dump_valid <= '0;
                sym_shift <= record[219:216];
                loop_gains <= record[215:184];
                lock_threshold <= record[183:152];
            end else begin
                int other;
                logic [SLICES-1:0] pulses;
                start <= 1'b0;
                pulses = '0;
                pulses[pulse] = 1'b1;
                other = $urandom_range(SLICES - 1);
                if (other != chosen && $urandom_range(2) == 0) begin
                    pulses[other] = 1'b1;
                end
                dump_valid <= pulses;
                energy_e[32*pulse +: 32] <= record[151:120];
                energy_p[32*pulse +: 32] <= record[119:88];
                energy_l[32*pulse +: 32] <= record[87:56];
                prompt_i[16*pulse +: 16] <= record[55:40];
                prompt_q[16*pulse +: 16] <= record[39:24];
            end
        end
        @(posedge clk);
        start <= 1'b0;
        dump_valid <= '0;
        repeat (20) @(posedge clk);
        for (int index = 1; index <= int'(loop_blocks[0]); index++) begin
            expected_lock_events += int'(loop_blocks[index][0]);
        end
        if (blocks_seen != int'(loop_blocks[0]) || corrections_seen != int'(loop_corr[0])
                || lock_events != expected_lock_events) begin
            errors++;
            $display("loop: %0d blocks, %0d corrections, %0d lock events, expected %0d %0d %0d",
                     blocks_seen, corrections_seen, lock_events, int'(loop_blocks[0]),
                     int'(loop_corr[0]), expected_lock_events);
        end
        $display("loop: %0d events, %0d blocks, %0d corrections, %0d lock events checked", count,
                 blocks_seen, corrections_seen, lock_events);
    endtask

    // Junk on every slice but the one that pulses, so that a wrong select shows.
    task automatic scramble();
        for (int slice = 0; slice < SLICES; slice++) begin
            energy_e[32*slice +: 32] <= $urandom();
            energy_p[32*slice +: 32] <= $urandom();
            energy_l[32*slice +: 32] <= $urandom();
            prompt_i[16*slice +: 16] <= 16'($urandom());
            prompt_q[16*slice +: 16] <= 16'($urandom());
        end
    endtask

    // Latency from the block end on the slice input registers to corr_load
    int cycle = 0;
    int chain_ends [CHAIN_BLOCKS];
    int chain_blocks = 0;
    int chain_loads = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n && u_chain_slice.dump_q != 3'd0) begin
            chain_ends[chain_blocks] <= cycle;
            chain_blocks <= chain_blocks + 1;
        end
        if (rst_n && chain_load) begin
            if (chain_loads > 0) begin
                int latency;
                latency = cycle - chain_ends[chain_loads - 1];
                $display("chain block %0d: corr_load %0d cycles after the block end at the slice input",
                         chain_loads - 1, latency);
                if (latency != EXPECTED_LATENCY) begin
                    errors++;
                end
            end
            chain_loads <= chain_loads + 1;
        end
    end

    task automatic run_chain();
        chain_start <= 1'b1;
        @(posedge clk);
        chain_start <= 1'b0;
        for (int block = 0; block < CHAIN_BLOCKS; block++) begin
            for (int step = 0; step < 40; step++) begin
                chain_use <= 2'b11;
                chain_data <= {6{20'(block * 37 + step)}};
                chain_dump <= (step == 39) ? 3'b010 : 3'b000;
                @(posedge clk);
            end
        end
        chain_use <= '0;
        chain_dump <= '0;
        repeat (30) @(posedge clk);
        if (chain_loads != CHAIN_BLOCKS + 1) begin
            errors++;
            $display("chain: %0d corr_load pulses, expected %0d", chain_loads, CHAIN_BLOCKS + 1);
        end
    endtask

    initial begin
        void'($value$plusargs("vectors=%s", vectors));
        $readmemh({vectors, "/slice_in.hex"}, slice_in);
        $readmemh({vectors, "/slice_out.hex"}, slice_out);
        $readmemh({vectors, "/loop_in.hex"}, loop_in);
        $readmemh({vectors, "/loop_blocks.hex"}, loop_blocks);
        $readmemh({vectors, "/loop_corr.hex"}, loop_corr);

        chip_count = '0;
        chip_use = '0;
        chip_dump = '0;
        chip_clear = 1'b0;
        chip_data = '0;
        code_bits = '0;
        dump_shift = '0;
        start = 1'b0;
        dump_valid = '0;
        energy_e = '0;
        energy_p = '0;
        energy_l = '0;
        prompt_i = '0;
        prompt_q = '0;
        track_slice = '0;
        loop_gains = '0;
        lock_threshold = '0;
        sym_shift = '0;
        chain_use = '0;
        chain_dump = '0;
        chain_data = '0;
        chain_start = 1'b0;

        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);

        // The slice starts from a clear, as after a start.
        chip_clear <= 1'b1;
        @(posedge clk);
        chip_clear <= 1'b0;

        fork
            run_slice();
            run_loop();
            run_chain();
        join

        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
