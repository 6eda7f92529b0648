include = "signoff/crewel_dsr.limits.toml"
design = "design.json"

[files]
synth = "build/synth_eco/crewel_dsr.v"
def = "build/flow/results/sky130hd/crewel_dsr/base/6_final.def"
gds = "build/final/crewel_dsr.gds"

# Hand-off views: the committed abstract and timing models equal those built from the layout
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/lef/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/lib/*.lib"

# Modes
[[mode]]
name = "hr"
sdc = ["eco/constraints/hr.sdc"]

[[mode]]
name = "lr"
sdc = ["eco/constraints/lr.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/shift.sdc"]

# SRAM macros, with the run-time LEF copies that carry antenna gate areas
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["u_code.*/addr0*", "u_code.*/addr1*", "u_code.*/wmask0*",
        "u_reorder.*/addr0*", "u_reorder.*/addr1*", "u_reorder.*/wmask0*"]
reason = "the SRAM Liberty sets 0.04 ns on address and mask pins, which no cell of the kit can drive; the tables are flat in slew and the pins are held to the constraints' 1.5 ns"

# The scan pins are timed against clk_core in the functional modes too, with the same share of the
# period as in shift.
[[timing.port]]
name = ["scan_*"]
modes = ["hr", "lr"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched by location after global placement"

# Structure
[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "every register and code memory word is 32 bits wide and word aligned, so the two low byte-address bits are not decoded"

# Power from the sustained workload at high rate
[power]
workload = "test=workload"
mode = "hr"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["rate_sel"]
gated_by = ["u_clocks.u_sync_lr_state.q*", "u_clocks.u_sync_hr_state.q*"]
reason = "rate_sel is an asynchronous pin, sampled by a two-flop synchronizer on clk_hr and another on clk_lr, each gated by the other gate's synchronized state"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_sync_hr_select.q*", "u_clocks.u_sync_lr_select.q*"]
reason = "each source gate's state is read on the other pin clock, and the clk_lr state also on clk_core for STATUS.CLK_LR, through two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_aresetn"]
to = ["u_clocks.cfg_phase*"]
reason = "the clk_cfg phase flop is cleared only while both resets are low, when the switch has closed every gate, so clk_core has no edge as the clear is released"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_aresetn"]
modes = ["hr", "lr"]
reason = "each reset is asserted and released through its own two-flop synchronizer, and both low together clear the switch at power-on"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_aresetn"]
modes = ["shift"]
reason = "in test mode the internal resets follow rst_n directly, and the tester holds both resets high through a shift"

# The release's RTL change, by an ECO on release 1.6's layout. Its start is the energy
# ECO's result without fill (release 1.6's routed layout before fill), which the flow
# saves ahead of the ECO; new cells take free sites.
[frozen]
start = "build/flow/results/sky130hd/crewel_dsr/base/5_15_pulse_eco_start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the ECO changes the logic of the loop engine and the run control (each slice's dump_valid reaches the loop engine's select through an AND with its value of the cycle before, and the lock and block events reach their stretchers the same way), so logic is not kept; the equiv and rtl checks prove the final netlist equal to the release's RTL"

# The ECO's own aims: setup at ss in every mode, and hold at ff kept
[[goal]]
figure = "setup_slack_hr_ss_100C_1v60_ns"
min = 0.1

[[goal]]
figure = "setup_slack_lr_ss_100C_1v60_ns"
min = 0.1

[[goal]]
figure = "setup_slack_shift_ss_100C_1v60_ns"
min = 0.1

[[goal]]
figure = "hold_slack_ns"
min = 0.041

# Sign-off's own skew figure (registers only, mean of early and late arrivals) with room
# under the specification's 0.6 ns for a later change in metal
[[goal]]
figure = "clock_skew_ns"
max = 0.58
