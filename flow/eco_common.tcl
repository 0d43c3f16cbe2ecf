# ECO session set-up

# Read both corners' libraries and the database named by ECO_IN. The mode
# constraints are read by each session, one mode a session, since timing
# several modes in one session mixes their clock latencies.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set eco_macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set corner_libs {}
foreach {corner cell_suffix macro_suffix} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib]
    foreach macro $eco_macros {
        lappend libs $kit/sg13g2_sram/lib/${macro}_$macro_suffix.lib
    }
    foreach lib $libs {
        read_liberty $lib
    }
    dict set corner_libs $corner $libs
}
read_db $::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set ::clock_tree_built 1
set block [ord::get_db_block]

# Time one mode at the given corners
proc time_mode {mode corners} {
    read_sdc -mode $mode $::env(MODE_SDC_DIR)/$mode.sdc
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_libs $corner]
    }
}

# Extract the routed wires and time with them
define_process_corner -ext_model_index 0 X
proc extract {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(RESULTS_DIR)/5_4_eco.spef
    read_spef $::env(RESULTS_DIR)/5_4_eco.spef
}

# Append a line to the stage's record
proc record {text} {
    puts "eco: $text"
    set stream [open $::env(REPORTS_DIR)/5_4_eco.txt a]
    puts $stream $text
    close $stream
}

# Cells and their connections, to find what an edit changed
proc cell_state {} {
    set state {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set state [$inst getName] [list [$master getName] [$inst getLocation] $pins]
    }
    return $state
}

# Worst setup and hold slack of each scene
proc slack_summary {label} {
    foreach scene [get_scenes] {
        set name [get_name $scene]
        set setup [lindex [report_slack $name max] 0]
        set hold [lindex [report_slack $name min] 0]
        record [format "%-24s %-12s setup %+.3f ns  hold %+.3f ns" $label $name $setup $hold]
    }
}
proc report_slack {scene delay} {
    with_output_to_variable text { report_checks -scenes $scene -path_delay $delay -group_path_count 1 -format end }
    set worst 1e9
    foreach line [split $text \n] {
        if {[regexp {^\S+\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\((?:MET|VIOLATED)\)} $line -> slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    if {$worst == 1e9} {
        error "eco: no timed path in scene $scene"
    }
    return $worst
}

# Start a session of edits
proc edits_begin {} {
    set ::edit_state [cell_state]
    global_route -start_incremental
}

# Cells that differ from the state at the start of the edits
proc changed_cells {before after} {
    set changed {}
    dict for {name entry} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $entry} {
            lappend changed $name
        }
    }
    foreach name [dict keys $before] {
        if {![dict exists $after $name]} {
            lappend changed $name
        }
    }
    return $changed
}

# Place and route what the edits touched
# Only new, resized or reconnected cells may move while the placement is made
# legal. Their nets lose their wires and are routed again from the
# incremental global routes. Returns the cells changed.
proc edits_end {} {
    set changed [changed_cells $::edit_state [cell_state]]
    if {[llength $changed]} {
        set locked {}
        foreach inst [$::block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed [$inst getName]] < 0} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
    }
    set after [cell_state]
    set changed [changed_cells $::edit_state $after]
    set nets {}
    foreach name $changed {
        set old [expr {[dict exists $::edit_state $name] ? [dict get $::edit_state $name] : {}}]
        set new [expr {[dict exists $after $name] ? [dict get $after $name] : {}}]
        if {[llength $old] && [llength $new] && [lrange $old 0 1] eq [lrange $new 0 1]} {
            # Same cell in the same place: only the pins that changed nets
            set old_pins [lindex $old 2]
            set new_pins [lindex $new 2]
            foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $new_pins]]] {
                set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
                set new_net [expr {[dict exists $new_pins $pin] ? [dict get $new_pins $pin] : ""}]
                if {$old_net ne $new_net} {
                    foreach net [list $old_net $new_net] {
                        if {$net ne ""} {
                            dict set nets $net 1
                        }
                    }
                }
            }
            continue
        }
        foreach state [list $old $new] {
            foreach {pin net} [lindex $state 2] {
                dict set nets $net 1
            }
        }
    }
    set destroyed 0
    foreach name [dict keys $nets] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    global_route -end_incremental
    if {[llength $changed]} {
        detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
        if {[repair_antennas]} {
            detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
        }
    }
    record "  [llength $changed] cells changed, [dict size $nets] nets touched, $destroyed wires routed again"
    return $changed
}
