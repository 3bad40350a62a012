# ------------------------------------------------------------------
# write_sdf.tcl    SDF of a netlist at one corner
# ------------------------------------------------------------------
# sta -no_init -exit write_sdf.tcl, with NETLIST, CORNER, SDF and
# optionally SPEF and DESIGN (flamingo_dpd unless set) in the environment

source [file join [file dirname [info script]] corner_libs.tcl]

set netlist $::env(NETLIST)
set corner  $::env(CORNER)
set sdf     $::env(SDF)
set spef    [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set design  [expr {[info exists ::env(DESIGN)] && $::env(DESIGN) ne "" ? $::env(DESIGN) : "flamingo_dpd"}]

if {![file exists $netlist]} {
    error "netlist $netlist not found"
}

read_corner_libs $corner
read_verilog $netlist
link_design $design
set_port_conditions
set source [read_parasitics $spef]

# Whole picoseconds, the precision of the simulation, so that no value is rounded twice
write_sdf -divider . -digits 3 -no_timestamp $sdf
puts "SDF $sdf written at the $corner corner from $source"
