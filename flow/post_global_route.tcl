# Antennas with a margin: the SRAM views carry gate areas that are only
# estimates, and each later repair costs another detailed route
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# The guides follow the diodes
write_guides $::env(RESULTS_DIR)/route.guide
