# ------------------------------------------------------------------
# pdn.tcl    Power grid on Metal1, Metal5 and TopMetal1
# ------------------------------------------------------------------

# ==================================================================
# Supply nets
# ==================================================================

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==================================================================
# Standard-cell grid
# ==================================================================

# The TopMetal1 straps are the block's supply pins, which the chip feeds from TopMetal2.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core_grid -layer TopMetal1 -width 2.20 -pitch 75.0 -offset 18.75
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ==================================================================
# SRAM grid
# ==================================================================

# The SRAM supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 pins. Metal5 straps cross them
# and reach the TopMetal1 straps above.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -halo 2.0 \
    -cells [list $record_master $bank_master]
add_pdn_stripe  -grid sram_grid -layer Metal5 -width 2.00 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
