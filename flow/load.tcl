# Views, corners and wire parasitics shared by the OpenROAD stages
set_thread_count 4

set build $::env(CRX_BUILD)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set sram_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram_master.lef
set sram_lib $build/lib/$sram_master.lib

# Corners
# The SRAM has a typical view only, which serves at both corners under a 10% derate in the SDC. A session may load
# one corner alone by setting corners first.
if {![info exists corners]} {
    set corners {ss ff}
}
set corner_libs [dict create \
    ss [list $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib $sram_lib] \
    ff [list $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib $build/lib/${sram_master}_fast.lib]]
define_corners {*}$corners
foreach corner $corners {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}

# Layout views
if {[info exists input_db]} {
    read_db $input_db
} else {
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    read_lef $sram_lef
}

# Timing setup of the stages that time or repair: cells kept from repair, and wire parasitics
# Each layer takes its resistance at minimum width and the capacitance of a wire between the layers above and below,
# with neighbours one free track away on both sides: max rules at the slow corner, min rules at the fast one.
proc read_extraction_rules {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set tables {}
    set table ""
    foreach line [split $text "\n"] {
        if {[regexp {^Metal (\d) (.+)$} $line -> metal environment]} {
            set table [list $metal [string trim $environment]]
        } elseif {[regexp {^DIST count} $line]} {
            dict set tables $table {}
        } elseif {$table ne "" && [regexp {^([\d.e+-]+) ([\d.e+-]+) ([\d.e+-]+) ([\d.e+-]+)$} $line -> distance coupling fringe resistance]} {
            dict lappend tables $table [list $distance $coupling $fringe $resistance]
        }
    }
    return $tables
}

proc capacitance_at {rows spacing} {
    set previous [lindex $rows 0]
    foreach row $rows {
        if {[lindex $row 0] >= $spacing} {
            lassign $previous d0 cc0 cf0
            lassign $row d1 cc1 cf1
            set weight [expr {$d1 > $d0 ? ($spacing - $d0) / ($d1 - $d0) : 0.0}]
            set coupling [expr {$cc0 + $weight * ($cc1 - $cc0)}]
            set fringe [expr {$cf0 + $weight * ($cf1 - $cf0)}]
            return [expr {$fringe + 2 * $coupling}]
        }
        set previous $row
    }
    lassign [lindex $rows end] d cc cf
    return [expr {$cf + 2 * $cc}]
}

proc prepare_timing {} {
    # Probes, and low-power cells that need supplies of their own
    set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]

    set routing_layers {li1 met1 met2 met3 met4 met5}
    set track_pitch {li1 0.46 met1 0.34 met2 0.46 met3 0.68 met4 0.92 met5 3.40}
    set min_width {li1 0.17 met1 0.14 met2 0.14 met3 0.30 met4 0.30 met5 1.60}
    foreach corner $::corners {
        set rules [dict get {ss max ff min} $corner]
        set tables [read_extraction_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre]
        foreach layer $routing_layers {
            set metal [expr {[lsearch $routing_layers $layer] + 1}]
            set below [expr {$metal - 1}]
            set above [expr {$metal + 1}]
            if {[dict exists $tables [list $metal "OVER $below UNDER $above"]]} {
                set rows [dict get $tables [list $metal "OVER $below UNDER $above"]]
            } elseif {[dict exists $tables [list $metal "UNDER $above"]]} {
                set rows [dict get $tables [list $metal "UNDER $above"]]
            } else {
                set rows [dict get $tables [list $metal "OVER $below"]]
            }
            set spacing [expr {2 * [dict get $track_pitch $layer] - [dict get $min_width $layer]}]
            set_layer_rc -corner $corner -layer $layer \
                -resistance [lindex $rows 0 3] -capacitance [capacitance_at $rows $spacing]
        }
        set_wire_rc -corner $corner -signal -layers {met2 met3}
        set_wire_rc -corner $corner -clock -layers {met3 met4}
    }
}
