// Code unit. A 128-chip window holds the code from the next chip to enter onwards, and every
// slice takes its two code bits from it at its own offset. The window slides by the chips that
// enter each cycle and is refilled one memory word per read, each word put in at the current
// fill level, so a short last word at the wrap needs no special case. Reads go out whenever
// the window and the reads in flight hold at most REFILL_LEVEL chips.
module dsr_code #(
  parameter int NUM_SLICES = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clk_core,
  input  logic                    start,
  input  logic                    restart,
  input  logic                    restart_next,
  input  logic [14:0]             code_length,
  input  logic [14:0]             code_phase,
  input  logic [1:0]              chip_count_early,
  input  logic [6*NUM_SLICES-1:0] slice_offset,
  input  logic                    test_mode,

  // Configuration port
  input  logic                    clk_cfg,
  input  logic                    cm_en,
  input  logic                    cm_we,
  input  logic [3:0]              cm_wmask,
  input  logic [9:0]              cm_addr,
  input  logic [31:0]             cm_wdata,
  output logic [31:0]             cm_rdata,

  output logic                    code_ready,
  output logic                    code_ready_next,
  output logic [2*NUM_SLICES-1:0] code_bits
);

  // Reset copy
  logic unit_reset_n;

  dsr_reset_copy u_reset (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .unit_reset_n (unit_reset_n)
  );

  // Offset 63 reads window bits 63 and 64, and up to three chips leave each cycle. A read takes
  // four cycles from issue to insert, so refills that go out at 96 chips keep at least 83 in the
  // window. A code of one or two chips brings only that many per read and falls short above one
  // or two chips a cycle.
  localparam int REFILL_LEVEL = 96;
  localparam int READY_LEVEL = 96;
  localparam int MIN_LEVEL = 65;

  logic       clear;
  logic       active;
  logic       ready_q;
  logic       ready_next;
  logic [7:0] count;
  logic [7:0] pending;
  logic [4:0] discard;

  assign clear = start | restart;
  assign code_ready = ready_q & ~clear;

  // Next code_ready for the chip assembler's own register. A start is left out, because the
  // assembler masks code_ready with start wherever it reads it.
  assign code_ready_next = ready_next & ~restart_next;

  // Read issue
  // The code length changes only while stopped, and nothing is read in a start cycle, so a
  // copy taken on every edge is current in time and keeps the configuration's wires out of the
  // refill loop.
  logic [9:0] fetch_word;
  logic [9:0] last_word;
  logic [4:0] last_bit;
  logic       issue;
  logic [4:0] issue_last;
  logic [7:0] level;

  always_ff @(posedge clk) begin
    last_word <= code_length[14:5];
    last_bit <= code_length[4:0];
  end

  assign level = count + pending;
  assign issue = active & ~clear & (level <= 8'(REFILL_LEVEL));
  assign issue_last = (fetch_word == last_word) ? last_bit : 5'd31;

  always_ff @(posedge clk) begin
    if (clear) begin
      fetch_word <= code_phase[14:5];
    end else if (issue) begin
      fetch_word <= (fetch_word == last_word) ? 10'd0 : fetch_word + 10'd1;
    end
  end

  // Read pipeline
  // The macros take address and select on the edge after they are registered, and the data
  // comes after the falling edge, so it is captured one more edge later. The chip count of a
  // word is formed at capture, to keep its increment out of the level update, and the bits
  // past the word's last chip are cleared there too, to keep the mask out of the insert.
  logic        read_csb;
  logic [9:0]  read_addr;
  logic        read_valid;
  logic [4:0]  read_last;
  logic        macro_valid;
  logic [4:0]  macro_last;
  logic        word_valid;
  logic [31:0] macro_mask;
  logic [5:0]  word_length;
  logic [31:0] word_data;
  logic [31:0] read_dout;

  always_ff @(posedge clk or negedge unit_reset_n) begin
    if (!unit_reset_n) begin
      read_csb <= 1'b1;
      read_valid <= 1'b0;
      macro_valid <= 1'b0;
      word_valid <= 1'b0;
      word_length <= '0;
    end else begin
      read_csb <= ~issue;
      read_valid <= issue;
      macro_valid <= read_valid & ~clear;
      word_valid <= macro_valid & ~clear;
      word_length <= (macro_valid && !clear) ? 6'(macro_last) + 6'd1 : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= fetch_word;
    read_last <= issue_last;
    macro_last <= read_last;
    word_data <= read_dout & macro_mask;
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      macro_mask[bit_index] = 5'(bit_index) <= macro_last;
    end
  end

  // Memories
  // Port 0 serves the configuration on clk_cfg. cm_rdata is the macros' read data as it leaves
  // the pins, and the configuration captures it on the clk_cfg edge after the falling edge.
  for (genvar b = 0; b < 4; b++) begin : g_ram
    dsr_sram_code u_ram (
      .test_mode (test_mode),
      .clk0      (clk_cfg),
      .csb0      (~cm_en),
      .web0      (~cm_we),
      .wmask0    (cm_wmask[b]),
      .addr0     (cm_addr),
      .din0      (cm_wdata[8*b +: 8]),
      .dout0     (cm_rdata[8*b +: 8]),
      .clk1      (clk),
      .csb1      (read_csb),
      .addr1     (read_addr),
      .dout1     (read_dout[8*b +: 8])
    );
  end

  // Insert and slide
  // Bits above the fill level are kept at zero, so a word is put in with an OR. The fill level
  // is at most REFILL_LEVEL when a word arrives, which keeps the word inside the window.
  logic [127:0] window;
  logic [127:0] insert;
  logic [127:0] merged;
  logic [1:0]   discard_step;
  logic [1:0]   shift;
  logic [7:0]   count_filled;
  logic [7:0]   count_next [4];

  assign insert = word_valid ? 128'(word_data) << count[6:0] : 128'd0;
  assign merged = window | insert;

  // The chips below code_phase in the first word are dropped three at a time before the
  // window is ready. The first word holds more chips than are dropped.
  assign discard_step = (count == 8'd0) ? 2'd0 : (discard > 5'd3) ? 2'd3 : discard[1:0];
  assign shift = ready_q ? chip_count_early : discard_step;

  // Level after the slide
  // chip_count_early depends on a restart through code_ready, and a restart clears the level
  // anyway. We therefore take ready_q rather than code_ready for the shift, and form the four
  // possible levels ahead so that the shift only selects one.
  assign count_filled = count + 8'(word_length);

  always_comb begin
    for (int step = 0; step < 4; step++) begin
      count_next[step] = count_filled - 8'(step);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      window <= '0;
    end else begin
      window <= merged >> shift;
    end
  end

  assign ready_next = ~clear & (ready_q | (active & (discard == 5'd0) & (count >= 8'(READY_LEVEL))));

  always_ff @(posedge clk or negedge unit_reset_n) begin
    if (!unit_reset_n) begin
      active <= 1'b0;
      ready_q <= 1'b0;
      count <= '0;
      pending <= '0;
      discard <= '0;
    end else if (clear) begin
      active <= 1'b1;
      ready_q <= 1'b0;
      count <= '0;
      pending <= '0;
      discard <= code_phase[4:0];
    end else begin
      ready_q <= ready_next;
      count <= count_next[shift];
      pending <= pending + (issue ? 8'(issue_last) + 8'd1 : 8'd0) - 8'(word_length);
      if (!ready_q) begin
        discard <= discard - 5'(discard_step);
      end
    end
  end

  // Slice taps
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_tap
    logic [5:0] offset;

    assign offset = slice_offset[6*s +: 6];

    always_ff @(posedge clk) begin
      code_bits[2*s +: 2] <= window[7'(offset) +: 2];
    end
  end

  // Window level
  // The clock can run before the first reset, with the level still unknown in a four-state
  // simulator, so an unknown result passes and only a known false fails.
  /* verilator lint_off SYNCASYNCNET */
  window_never_short : assert property (@(posedge clk) disable iff (unit_reset_n !== 1'b1)
    (!code_ready || count >= 8'(MIN_LEVEL)) !== 1'b0);
  window_never_over : assert property (@(posedge clk) disable iff (unit_reset_n !== 1'b1)
    (count + 8'(word_length) <= 8'd128) !== 1'b0);
  /* verilator lint_on SYNCASYNCNET */

endmodule
