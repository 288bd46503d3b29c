# ============================================================================
# export_stage.tcl  -  DEF and netlist of a stage database
# ============================================================================

read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
write_verilog $::env(STAGE_NETLIST)
