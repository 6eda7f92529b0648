# Wire parasitics of every layout step: the platform's layer values, then the
# kit's extraction rules of the slow corner, which sign-off extracts with, so
# that estimates and the flow's own extraction read as sign-off does
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(RCX_RULES)

# Via resistances: the kit's values per cut, which sign-off's extraction also
# uses. The platform's values for via3 and via4 are about nine and sixty-five
# times lower; with them the flow's extraction of the routed layout (run 17)
# gave a 3.8 mm read-data net 4.9 kOhm against sign-off's 6.6 kOhm and read
# its paths 0.6 ns faster, so repair stopped short of what sign-off sees.
# Set both in the database, for extraction, and for the estimates.
foreach {cut ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
  set_layer_rc -via $cut -resistance [expr {$ohms / 1000.0}]
}
