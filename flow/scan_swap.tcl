# ------------------------------------------------------------------
# scan_swap.tcl    Replaces flip-flops by scan flip-flops
# ------------------------------------------------------------------

set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set scan_masters {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# The clock switch, both stages of every reset synchronizer and the first stage of every other
# synchronizer stay plain: a shifted value there would clear a domain or reach a metastable stage.
set plain_patterns {
    *u_core_switch.*
    *u_rst_*.u_stage[0-9]
    *u_xrst_*.u_stage[0-9]
    *.u_stage1
}

proc scan_excluded {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# ==================================================================
# Flip-flops
# ==================================================================

set swapped 0
set kept_plain {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_masters $master_name]} {
        continue
    }
    set name [$inst getName]
    if {[scan_excluded $name $plain_patterns]} {
        lappend kept_plain $name
        continue
    }

    # A scan flop has two more pins, so the instance is built anew under the same name.
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst rename "${name}.swapped"
    set scan_master [[ord::get_db] findMaster [dict get $scan_masters $master_name]]
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    $scan_inst setDoNotTouch $dont_touch
    incr swapped
}

puts "scan swap: $swapped flip-flops replaced, [llength $kept_plain] kept plain"
foreach name [lsort $kept_plain] {
    puts "  plain  $name"
}

# ==================================================================
# Inferred clock gates
# ==================================================================

# Synthesis ties the test enable of the clock gates it infers low. They take scan_en as the root gates do.
set rewired 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    if {$net eq "NULL" || $net eq $scan_enable} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    }
    incr rewired
}
puts "scan swap: $rewired inferred clock gates take scan_en"
