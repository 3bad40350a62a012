# ------------------------------------------------------------------
# synth.tcl    Synthesis of flamingo_dpd with gatesyn
# ------------------------------------------------------------------
# gatesyn tools/synth.tcl OUT_DIR FILE_LIST [NUM_TERMS], where the RTL's default holds without NUM_TERMS.
# SYNTH_TOP names the top module, flamingo_dpd unless given.

lassign $argv out_dir file_list num_terms
if {$out_dir eq "" || $file_list eq ""} {
    error "usage: gatesyn tools/synth.tcl OUT_DIR FILE_LIST \[NUM_TERMS\]"
}
set top [expr {[info exists ::env(SYNTH_TOP)] ? $::env(SYNTH_TOP) : "flamingo_dpd"}]
set_thread_count 8

# ==================================================================
# Libraries
# ==================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Pads, decaps, bus holders and the clock gate without test enable stay out of the logic.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold sg13g2_lgcp_1}
set_tie_cells -per_port

# ==================================================================
# Design
# ==================================================================

set channel [open $file_list]
set sources [split [string trim [read $channel]] "\n"]
close $channel
if {$num_terms ne ""} {
    read_rtl -top $top -parameter NUM_TERMS=$num_terms {*}$sources
} else {
    read_rtl -top $top {*}$sources
}

# Units stay apart so that every cell name starts with its unit's instance.
set_keep_hierarchy -in_place dpd_regs dpd_actuator dpd_capture dpd_accum

# Registers pair by name with the RTL and keep their polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Register file enables become test-enabled clock gates.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 u_regs

read_sdc -read_dir /opt/signoff constraints/flamingo_dpd_mode_a.sdc

# Kit cells of the RTL (clock switch, test muxes, root gates, synchronizers) stay as placed.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_*"]

# ==================================================================
# Build
# ==================================================================

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v
report_results          > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate         > $out_dir/synth_estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/synth_paths.txt

# ==================================================================
# Cells by unit
# ==================================================================

set channel [open $out_dir/$top.v]
set netlist [read $channel]
close $channel
set counts {}
foreach {match cell name} [regexp -all -inline -line {^\s+(sg13g2_\w+|RM_\w+)\s+\\?(\S+)\s+\(} $netlist] {
    set unit [lindex [split $name .] 0]
    if {$unit ni {u_act u_acc u_cap u_regs u_clocking}} {
        set unit top
    }
    dict incr counts $unit,cells
    if {[regexp {^sg13g2_(s?dfrbp|dl)} $cell]} {
        dict incr counts $unit,registers
    }
}
set channel [open $out_dir/cells_by_unit.txt w]
puts $channel [format "%-12s %8s %10s" unit cells registers]
set total_cells 0
set total_registers 0
foreach unit {u_act u_acc u_cap u_regs u_clocking top} {
    set cells     [expr {[dict exists $counts $unit,cells] ? [dict get $counts $unit,cells] : 0}]
    set registers [expr {[dict exists $counts $unit,registers] ? [dict get $counts $unit,registers] : 0}]
    puts $channel [format "%-12s %8d %10d" $unit $cells $registers]
    incr total_cells $cells
    incr total_registers $registers
}
puts $channel [format "%-12s %8d %10d" total $total_cells $total_registers]
close $channel
