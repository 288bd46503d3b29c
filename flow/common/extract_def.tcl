# ============================================================================
# extract_def.tcl  -  nominal extraction of a layout given as DEF
# ============================================================================

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The same rules as the route stage's checks
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
