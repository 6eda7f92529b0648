// Reorder read side on the ungated clock. It keeps the state of both halves, streams each full
// half in address order through a short FIFO and ends every frame with sym_last. A read needs
// four cycles from issue to the FIFO, and a freed slot is seen one cycle after the pop, so five
// slots keep one word a cycle going while sym_ready stays high.
module dsr_reorder_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_done,
  input  logic         frame_half,
  input  logic [10:0]  frame_last_word,
  output logic [1:0]   half_full,
  output logic [7:0]   read_csb,
  output logic [71:0]  read_addr_copy,
  input  logic [255:0] read_dout,
  input  logic         sym_ready,
  output logic [31:0]  sym_data,
  output logic         sym_valid,
  output logic         sym_last
);

  localparam int DEPTH = 5;

  // Hand-over from the write side
  logic        read_half;
  logic [10:0] read_word;
  logic [10:0] last_word [2];
  logic [2:0]  credit;
  logic        issue;
  logic        issue_last;

  assign issue = half_full[read_half] & (credit < 3'(DEPTH));
  assign issue_last = (read_word == last_word[read_half]);

  always_ff @(posedge clk) begin
    if (frame_done) begin
      last_word[frame_half] <= frame_last_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_full <= 2'b00;
      read_half <= 1'b0;
      read_word <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (frame_done && frame_half == 1'(h)) begin
          half_full[h] <= 1'b1;
        end else if (issue && issue_last && read_half == 1'(h)) begin
          half_full[h] <= 1'b0;
        end
      end
      if (issue) begin
        read_word <= issue_last ? 11'd0 : read_word + 11'd1;
        if (issue_last) begin
          read_half <= ~read_half;
        end
      end
    end
  end

  // Read pipeline
  // Stage 1 drives the macros, stage 2 is the macro's own input register, and the data that
  // follows the falling edge is captured per half at stage 3.
  logic       issued_valid;
  logic       issued_last;
  logic       issued_half;
  logic [1:0] issued_lane;
  logic       macro_valid;
  logic       macro_last;
  logic       macro_half;
  logic [1:0] macro_lane;
  logic       captured_valid;
  logic       captured_last;
  logic       captured_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_csb <= 8'hFF;
      issued_valid <= 1'b0;
      macro_valid <= 1'b0;
      captured_valid <= 1'b0;
    end else begin
      read_csb <= issue ? ~(8'd1 << {read_half, read_word[10:9]}) : 8'hFF;
      issued_valid <= issue;
      macro_valid <= issued_valid;
      captured_valid <= macro_valid;
    end
  end

  // Every macro gets its own address register, placed at the macro, as on the write side
  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      read_addr_copy[9*m +: 9] <= read_word[8:0];
    end
  end

  always_ff @(posedge clk) begin
    issued_last <= issue_last;
    issued_half <= read_half;
    issued_lane <= read_word[10:9];
    macro_last <= issued_last;
    macro_half <= issued_half;
    macro_lane <= issued_lane;
    captured_last <= macro_last;
    captured_half <= macro_half;
  end

  logic [31:0] capture [2];

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      capture[h] <= read_dout[32*(4*h + int'(macro_lane)) +: 32];
    end
  end

  // Output FIFO
  logic [32:0] fifo [DEPTH];
  logic [2:0]  write_slot;
  logic [2:0]  read_slot;
  logic [2:0]  fifo_count;
  logic        push;
  logic        load;
  logic        pop;
  logic [32:0] fifo_head;

  assign push = captured_valid;
  assign load = ~sym_valid | sym_ready;
  assign pop = load & (fifo_count != 3'd0);

  // The slots count to DEPTH - 1 only, and are compared one by one so that no index can pass
  // the end of the FIFO.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (push && write_slot == 3'(slot)) begin
        fifo[slot] <= {captured_last, capture[captured_half]};
      end
    end
  end

  always_comb begin
    fifo_head = fifo[0];
    for (int slot = 1; slot < DEPTH; slot++) begin
      if (read_slot == 3'(slot)) begin
        fifo_head = fifo[slot];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      fifo_count <= '0;
      credit <= '0;
      sym_valid <= 1'b0;
      sym_last <= 1'b0;
    end else begin
      if (push) begin
        write_slot <= (write_slot == 3'(DEPTH - 1)) ? 3'd0 : write_slot + 3'd1;
      end
      if (pop) begin
        read_slot <= (read_slot == 3'(DEPTH - 1)) ? 3'd0 : read_slot + 3'd1;
      end
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
      credit <= credit + 3'(issue) - 3'(pop);
      if (load) begin
        sym_valid <= fifo_count != 3'd0;
      end
      if (pop) begin
        sym_last <= fifo_head[32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      sym_data <= fifo_head[31:0];
    end
  end

  // An unknown result passes, as before the first reset in a four-state simulator
  /* verilator lint_off SYNCASYNCNET */
  fifo_never_full : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (!push || fifo_count != 3'(DEPTH) || pop) !== 1'b0);
  /* verilator lint_on SYNCASYNCNET */

endmodule
