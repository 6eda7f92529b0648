# Every functional mode in one session, for repairs that must hold in all of
# them. hr takes the place of the default mode and keeps the slow and fast
# scenes; lr gets scenes of its own on the same libraries.
set ::clock_tree_built 1

set_mode hr
read_sdc $::env(FLOW_ROOT)/constraints/hr.sdc

# In lr the clk_lr status synchronizer's first stage is timed against clk_core,
# which then runs from clk_lr too; only this mode holds it to hold.
set_mode lr
read_sdc $::env(FLOW_ROOT)/constraints/lr.sdc
define_scene lr_slow -mode lr -liberty $::env(SLOW_LIB_FILES)
define_scene lr_fast -mode lr -liberty $::env(FAST_LIB_FILES)

set_mode hr
