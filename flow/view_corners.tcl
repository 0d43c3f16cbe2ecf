# Corners of the hand-off views

# Name the library suffix of the cells and of the SRAMs at each corner, and
# the sign-off run's parasitics file. The SRAMs have no -40 C view, so the
# fast corner takes their -55 C one, as the flow does.
set ::view_corners {
    slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
set ::view_macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

proc view_corner {corner} {
    if {![dict exists $::view_corners $corner]} {
        error "no corner $corner, only [dict keys $::view_corners]"
    }
    return [dict get $::view_corners $corner]
}

# Read one corner's cell and SRAM libraries, into a named timing corner if
# the session has several
proc read_corner_libraries {corner {session_corner ""}} {
    lassign [view_corner $corner] cell_suffix macro_suffix
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib]
    foreach macro $::view_macros {
        lappend files $kit/sg13g2_sram/lib/${macro}_$macro_suffix.lib
    }
    foreach file $files {
        if {![file readable $file]} {
            error "cannot read $file"
        }
        if {$session_corner eq ""} {
            read_liberty $file
        } else {
            read_liberty -corner $session_corner $file
        }
    }
}

# Name the sign-off parasitics of one corner
proc corner_parasitics {folder corner} {
    set file $folder/[lindex [view_corner $corner] 2].spef
    if {![file readable $file]} {
        error "cannot read $file"
    }
    return $file
}
