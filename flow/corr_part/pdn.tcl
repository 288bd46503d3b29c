# ============================================================================
# pdn.tcl  -  corr_part power grid, TopMetal1 supply pins
# ============================================================================

# ----------------------------------------------------------------------------
# Global connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# No ring: the TopMetal1 straps are the partition's supply pins, and the top
# joins them from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAMs' VDD!, VDDARRAY! and VSS! run upright on Metal4, which the core
# grid never reaches: Metal5 straps cross them and rise to TopMetal1.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" && [$master getName] ni $sram_masters} {
        lappend sram_masters [$master getName]
    }
}
if {[llength $sram_masters] == 0} {
    error "pdn.tcl: no SRAM in the design"
}

define_pdn_grid -macro -name sram -cells $sram_masters -voltage_domains CORE \
    -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe  -grid sram -layer Metal5 -width 2.00 -pitch 20.00 -offset 6.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
