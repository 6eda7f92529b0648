# Wire parasitics of every layout step: the platform's layer values, then the
# kit's extraction rules of the slow corner, which sign-off extracts with, so
# that estimates and the flow's own extraction read as sign-off does
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(RCX_RULES)
