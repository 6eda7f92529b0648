// Chip assembly, block counter and the registered chip bus of the interpolator.
// Points of one input cycle arrive as a group. Chip k takes points 2k, 2k+1 and 2k+2 and enters
// in the group that holds its late point, so we decode the slots of a group as soon as its point
// count is known, carry that plan alongside the filters and fill the slots when the filtered
// values come out. A chip that uses a fifth point is counted but never summed.
module dsr_chip_assembler #(
  parameter int POINT_DELAY = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic              code_ready,
  input  logic              code_ready_next,
  input  logic [15:0]       block_length,
  input  logic              group_valid,
  input  logic [2:0]        group_count,
  input  logic              group_odd,
  input  logic [3:0][19:0]  point_value,
  output logic [1:0]        chip_count_early,
  output logic [1:0]        chip_count,
  output logic [1:0]        chip_use,
  output logic [2:0]        chip_dump,
  output logic              chip_clear,
  output logic [119:0]      chip_data,
  output logic [31:0]       chip_total,
  output logic [31:0]       block_total
);

  typedef struct packed {
    logic       valid;
    logic [1:0] count;
    logic [1:0] use_slot;
    logic [1:0] first_late;
    logic       early_load;
    logic [1:0] early_index;
    logic       prompt_load;
    logic [1:0] prompt_index;
  } plan_t;

  // Slot decode
  logic  seen_point;
  logic  early_skip;
  logic  prompt_skip;
  plan_t plan;
  logic  chip_found [3];
  logic  skip_slot  [2];
  logic  last_odd;
  logic [2:0] last_index;
  logic [2:0] early_index;

  // first_late is the index in the group of its first late point. The very first point of a run
  // is an early point only, which puts the first late point at index 2.
  always_comb begin
    if (group_odd) begin
      plan.first_late = 2'd1;
    end else if (seen_point) begin
      plan.first_late = 2'd0;
    end else begin
      plan.first_late = 2'd2;
    end

    for (int slot = 0; slot < 3; slot++) begin
      chip_found[slot] = 3'(plan.first_late) + 3'(2 * slot) < group_count;
    end
    plan.count = 2'(chip_found[0]) + 2'(chip_found[1]) + 2'(chip_found[2]);

    if (plan.first_late == 2'd0) begin
      skip_slot[0] = early_skip | prompt_skip;
    end else begin
      skip_slot[0] = plan.first_late == 2'd1 && early_skip;
    end
    skip_slot[1] = plan.first_late == 2'd2;
    plan.use_slot[0] = chip_found[0] & ~skip_slot[0];
    plan.use_slot[1] = chip_found[1] & ~skip_slot[1];

    last_index = group_count - 3'd1;
    last_odd = group_odd ^ last_index[0];
    early_index = last_odd ? last_index - 3'd1 : last_index;
    plan.early_load = group_count != 3'd0 && !(last_odd && group_count == 3'd1);
    plan.early_index = early_index[1:0];
    plan.prompt_load = group_count != 3'd0 && last_odd;
    plan.prompt_index = last_index[1:0];
    plan.valid = group_valid;
  end

  // Held points of earlier groups, fifth or not
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_point <= 1'b0;
      early_skip <= 1'b0;
      prompt_skip <= 1'b0;
    end else if (start) begin
      seen_point <= 1'b0;
      early_skip <= 1'b0;
      prompt_skip <= 1'b0;
    end else if (group_valid) begin
      seen_point <= seen_point | (group_count != 3'd0);
      if (plan.early_load) begin
        early_skip <= early_index == 3'd4;
      end
      if (plan.prompt_load) begin
        prompt_skip <= last_index == 3'd4;
      end
    end
  end

  // Plan delay, matched to the filters
  plan_t plan_delay [POINT_DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < POINT_DELAY; stage++) begin
        plan_delay[stage] <= '0;
      end
    end else begin
      plan_delay[0] <= plan;
      for (int stage = 1; stage < POINT_DELAY; stage++) begin
        plan_delay[stage] <= plan_delay[stage - 1];
      end
      if (start) begin
        for (int stage = 0; stage < POINT_DELAY; stage++) begin
          plan_delay[stage].valid <= 1'b0;
        end
      end
    end
  end

  plan_t ready_plan;

  assign ready_plan = plan_delay[POINT_DELAY - 1];

  // Code window state
  // code_ready is decoded in the code unit from the restart register of the run control, on the
  // far side of the die, and the entry gate, the block counter and the chip totals hang off it.
  // We register its next value here instead. The copy is stale only in a start cycle, after a
  // stop, and every use below is masked by start.
  logic window_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_ready <= 1'b0;
    end else begin
      window_ready <= code_ready_next;
    end
  end

  // Lint takes the reset in the disable condition for a synchronous use of rst_n.
  /* verilator lint_off SYNCASYNCNET */
  window_ready_copy : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (start || window_ready == code_ready) !== 1'b0);
  /* verilator lint_on SYNCASYNCNET */

  // Entry gate
  // A chip enters only if the window is ready in the clock that shows it on chip_count_early, the
  // count by which the code window advances. The gate is combinational so that both units take
  // the same decision.
  logic       enter;
  logic [1:0] entered;

  assign enter = ready_plan.valid & window_ready & ~start;
  assign entered = enter ? ready_plan.count : 2'd0;
  assign chip_count_early = entered;

  // Slot fill, arm[slot][0..2] is E, P, L
  logic [19:0] early_value;
  logic [19:0] prompt_value;
  logic [19:0] arm [2][3];
  logic [1:0]  first_late;

  assign first_late = ready_plan.first_late;

  always_comb begin
    arm[0][0] = first_late == 2'd2 ? point_value[0] : early_value;
    case (first_late)
      2'd0: arm[0][1] = prompt_value;
      2'd1: arm[0][1] = point_value[0];
      default: arm[0][1] = point_value[1];
    endcase
    arm[0][2] = point_value[first_late];
    arm[1][0] = point_value[first_late];
    arm[1][1] = point_value[first_late + 2'd1];
    arm[1][2] = first_late == 2'd0 ? point_value[2] : point_value[3];
  end

  always_ff @(posedge clk) begin
    if (ready_plan.valid) begin
      if (ready_plan.early_load) begin
        early_value <= point_value[ready_plan.early_index];
      end
      if (ready_plan.prompt_load) begin
        prompt_value <= point_value[ready_plan.prompt_index];
      end
      chip_data <= {arm[1][2], arm[1][1], arm[1][0], arm[0][2], arm[0][1], arm[0][0]};
    end
  end

  // Block counter
  // remaining counts the chips of the block still to come after the next one, so the block
  // ends on slot j when remaining equals j. Lengths below 256 act as 256.
  // The counter reloads in a start or while the window is not ready, so its next value is
  // formed from the plan alone and the entry gate only selects at the register. The chip count
  // of the plan comes late, so the differences it can pick are formed ahead.
  logic [15:0]      block_last;
  logic [15:0]      remaining;
  logic [15:0]      remaining_next;
  logic [3:0][15:0] remaining_less;
  logic [3:0][15:0] block_last_less;
  logic [1:0]       planned;
  logic [2:0]       planned_end;
  logic [2:0]       block_end;

  assign block_last = block_length < 16'd255 ? 16'd255 : block_length;
  assign planned = ready_plan.valid ? ready_plan.count : 2'd0;

  always_comb begin
    for (int step = 0; step < 4; step++) begin
      remaining_less[step] = remaining - 16'(step);
      block_last_less[step] = block_last - 16'(step);
    end
    for (int slot = 0; slot < 3; slot++) begin
      planned_end[slot] = 2'(slot) < planned && remaining == 16'(slot);
    end
    if (planned_end[0]) begin
      remaining_next = block_last_less[planned - 2'd1];
    end else if (planned_end[1]) begin
      remaining_next = block_last_less[planned - 2'd2];
    end else if (planned_end[2]) begin
      remaining_next = block_last;
    end else begin
      remaining_next = remaining_less[planned];
    end
  end

  assign block_end = enter ? planned_end : 3'd0;

  // Bus registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 16'd255;
      chip_count <= 2'd0;
      chip_use <= 2'd0;
      chip_dump <= 3'd0;
      chip_clear <= 1'b0;
      chip_total <= 32'd0;
      block_total <= 32'd0;
    end else begin
      chip_count <= entered;
      chip_use <= enter ? ready_plan.use_slot : 2'd0;
      chip_dump <= block_end;
      chip_clear <= start | ~window_ready;
      if (start || !window_ready) begin
        remaining <= block_last;
      end else begin
        remaining <= remaining_next;
      end
      if (start) begin
        chip_total <= 32'd0;
        block_total <= 32'd0;
      end else begin
        chip_total <= chip_total + 32'(entered);
        block_total <= block_total + 32'(|block_end);
      end
    end
  end

endmodule
