# Crewel-DSR block limits, from the specification.

kind = "block"
kit = "sky130hd"
cells = 180000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
sky130_sram_1kbyte_1rw1r_8x1024_8 = 4.0

# Corners
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# Clock periods by mode
[[timing.clock]]
name = ["clk_hr"]
modes = ["hr", "lr", "shift"]
period_ns = 8.889

[[timing.clock]]
name = ["clk_lr"]
modes = ["hr", "lr", "shift"]
period_ns = 13.333

[[timing.clock]]
name = ["clk_core"]
modes = ["hr"]
period_ns = 8.889

[[timing.clock]]
name = ["clk_cfg"]
modes = ["hr"]
period_ns = 17.778

[[timing.clock]]
name = ["clk_core"]
modes = ["lr"]
period_ns = 13.333

[[timing.clock]]
name = ["clk_cfg"]
modes = ["lr"]
period_ns = 26.667

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.3]

# Port budgets by mode
[[timing.port]]
name = ["smp_*"]
modes = ["hr"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["smp_*"]
modes = ["lr"]
input_ns = [0.0, 5.4]

[[timing.port]]
name = ["sym_*"]
modes = ["hr"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
load_ff = 20

[[timing.port]]
name = ["sym_*"]
modes = ["lr"]
input_ns = [0.0, 6.6]
output_ns = [0.0, 6.6]
load_ff = 20

[[timing.port]]
name = ["cfg_*"]
modes = ["hr"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["cfg_*"]
modes = ["lr"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Throughput from the sustained workload
[[goal]]
figure = "bench_chips_per_cycle"
min = 1.333

[[goal]]
figure = "bench_lr_chips_per_cycle"
min = 2.0

[[goal]]
figure = "bench_symbol_words_per_cycle"
min = 1.0

# Outline at RTL freeze: 56% starting utilization and 1.3:1 aspect over the frozen netlist's
# 860,883 um2 of standard cells, with the macros as placed at their specified 5.2 mm2
# (5.25 mm2 with the keep-outs as drawn): core 2,969.76 x 2,284.80 um, die 2,990.00 x 2,306.56 um
[[goal]]
figure = "die_area_um2"
max = 6900000
