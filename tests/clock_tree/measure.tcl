# ------------------------------------------------------------------
# measure.tcl    Core clock insertion delay and skew against limits
# ------------------------------------------------------------------
# openroad -exit -no_init tests/clock_tree/measure.tcl, from the repository root, with
# CLOCK_TREE_DEF, CLOCK_TREE_MODE (mode_a, mode_b), CLOCK_TREE_CORNER (slow, fast) and,
# where there is one, CLOCK_TREE_SPEF. Exit 0 on PASS, 1 on FAIL, 2 when it cannot measure.

set latency_limit 2.7
set skew_limit    0.6

set failures {}

proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL  $text"
}

proc finish {code} {
    global failures
    if {$code == 0 && [llength $failures] == 0} {
        puts "clock tree: PASS"
        exit 0
    }
    puts "clock tree: FAIL ([llength $failures] findings)"
    exit [expr {$code ? $code : 1}]
}

proc measure {} {
    global latency_limit skew_limit env

    foreach name {CLOCK_TREE_DEF CLOCK_TREE_MODE CLOCK_TREE_CORNER} {
        if {![info exists env($name)] || $env($name) eq ""} {
            error "$name is not set"
        }
    }
    set def    $env(CLOCK_TREE_DEF)
    set mode   $env(CLOCK_TREE_MODE)
    set corner $env(CLOCK_TREE_CORNER)
    set clock  [dict get {mode_a clk_a mode_b clk_b} $mode]
    set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
    set macro_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

    # ==================================================================
    # Design and constraints
    # ==================================================================

    set kit      $env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
        read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_suffix.lib
    }
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix.lib
    read_def $def

    set ::clock_tree_built 1
    read_sdc constraints/flamingo_dpd_$mode.sdc

    set block [ord::get_db_block]
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {[info exists env(CLOCK_TREE_SPEF)] && $env(CLOCK_TREE_SPEF) ne ""} {
        read_spef $env(CLOCK_TREE_SPEF)
        set parasitics "SPEF [file tail $env(CLOCK_TREE_SPEF)]"
    } elseif {$routed} {
        define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        set parasitics "extracted"
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }

    # ==================================================================
    # Sinks of the core root
    # ==================================================================

    # Register and SRAM clock pins behind the core test mux, through the tree's buffers and
    # inverters and the root gates.
    set root [$block findInst u_clocking.u_core_test_mux.u_out]
    if {$root eq "NULL"} {
        error "no core test mux u_clocking.u_core_test_mux.u_out in $def"
    }
    set pending [list [[$root findITerm Y] getNet]]
    set sinks {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set pin    [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate[0-9a-z]+)_[0-9]+$} $master] && $pin eq "A"} {
                set output [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]
            } elseif {$master eq "sg13g2_slgcp_1" && $pin eq "CLK"} {
                set output GCLK
            } else {
                lappend sinks "[$inst getName]/$pin"
                continue
            }
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL"} {
                lappend pending $next
            }
        }
    }
    if {[llength $sinks] < 100} {
        error "only [llength $sinks] sinks behind the core root"
    }

    # ==================================================================
    # Arrivals
    # ==================================================================

    set latest   -1.0
    set earliest 1.0e9
    set early_min 1.0e9
    set macro_pins {}
    set unclocked 0
    foreach name $sinks {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "sink $name is not in the timing graph"
        }
        set clocks [lmap item [get_property $pin clocks] {get_property $item full_name}]
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$clock ni $clocks || ![string is double -strict $late] || abs($late) > 1.0e6} {
            incr unclocked
            if {$unclocked <= 10} {
                fail "$name is not clocked by $clock (clocks: $clocks)"
            }
            continue
        }
        if {$late > $latest} {
            set latest $late
            set latest_pin $name
        }
        if {$late < $earliest} {
            set earliest $late
            set earliest_pin $name
        }
        if {$early < $early_min} {
            set early_min $early
        }
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend macro_pins $name $late
        }
    }
    if {$unclocked} {
        fail "$unclocked of [llength $sinks] sinks get no rising edge of $clock"
    }

    # A register that no clock reaches has lost its branch of the tree.
    set stopped 0
    foreach pin [all_registers -clock_pins] {
        if {[llength [get_property $pin clocks]] == 0} {
            incr stopped
            if {$stopped <= 10} {
                fail "[get_full_name $pin] gets no clock"
            }
        }
    }
    if {$stopped} {
        fail "$stopped register clock pins get no clock"
    }
    if {[llength $macro_pins] != 24} {
        fail "[expr {[llength $macro_pins] / 2}] SRAM clock pins found behind the core root, not 12"
    }

    set skew [expr {$latest - $earliest}]
    puts [format "clock tree: %s %s, %s, %d sinks of %s" $mode $corner $parasitics [llength $sinks] $clock]
    puts [format "  insertion delay  %6.3f ns  (limit %.3f)  %s" $latest $latency_limit $latest_pin]
    puts [format "  earliest sink    %6.3f ns                 %s" $earliest $earliest_pin]
    puts [format "  skew             %6.3f ns  (limit %.3f)" $skew $skew_limit]
    puts [format "  skew with OCV    %6.3f ns  (late latest against early earliest, for reference)" \
        [expr {$latest - $early_min}]]
    if {$latest > $latency_limit} {
        fail [format "insertion delay %.3f ns exceeds %.3f ns" $latest $latency_limit]
    }
    if {$skew > $skew_limit} {
        fail [format "skew %.3f ns exceeds %.3f ns" $skew $skew_limit]
    }

    # ==================================================================
    # SRAM clock pins against the registers that feed them
    # ==================================================================

    foreach {name arrival} $macro_pins {
        lassign [split $name /] instance clock_pin
        set side [string index $clock_pin 0]
        set inputs [get_pins -quiet [list $instance/${side}_ADDR* $instance/${side}_DIN* \
            $instance/${side}_MEN $instance/${side}_WEN $instance/${side}_REN]]
        set first 1.0e9
        foreach start [get_fanin -to $inputs -startpoints_only -flat] {
            set start_clocks [lmap item [get_property $start clocks] {get_property $item full_name}]
            if {$clock ni $start_clocks} {
                continue
            }
            set start_arrival [get_property $start arrival_max_rise]
            if {[string is double -strict $start_arrival] && abs($start_arrival) < 1.0e6 \
                    && $start_arrival < $first} {
                set first $start_arrival
            }
        }
        if {$first > 1.0e6} {
            fail "$name has no clocked register feeding it"
            continue
        }
        puts [format "  %-32s %6.3f ns, feeding registers from %6.3f ns (lead %6.3f)" \
            $name $arrival $first [expr {$first - $arrival}]]
        if {$arrival > $first} {
            fail [format "%s arrives %.3f ns after a register that feeds it" $name [expr {$arrival - $first}]]
        }
    }
}

if {[catch measure message]} {
    puts "clock tree: cannot measure: $message"
    finish 2
}
finish 0
