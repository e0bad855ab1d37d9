# Hand-off views of the final database, one view in each session
set build $::env(CRX_BUILD)
set views [expr {[info exists ::env(CRX_VIEWS)] ? $::env(CRX_VIEWS) : "$build/views"}]
set view $::env(CRX_VIEW)
if {$view ni {abstract constraints parasitics timing}} {
    error "unknown view $view"
}
set input_db [expr {[info exists ::env(CRX_DB)] ? $::env(CRX_DB) : "$build/final.odb"}]
file mkdir $views

# An unrouted database is accepted only where CRX_ESTIMATE is set. Its timing models are then written from
# placement estimates and it gets no SPEF.
set estimate [expr {[info exists ::env(CRX_ESTIMATE)] && $::env(CRX_ESTIMATE)}]

# Abstract and power-aware netlist
# Signals fill li1 to met4 and the grid met4 and met5, so every layer is blocked whole and only the pins stay open,
# except the PLL's corner: the layout leaves the keep-out free of cells and of wires on li1 to met3 (the floorplan
# check holds it to that), so the wells and li1 to met3 are obstructed around it, and met4 and met5 over it.
# The keep-out is the hard placement blockage at the die's north-west corner.
if {$view eq "abstract"} {
    source flow/load.tcl
    write_abstract_lef -bloat_occupied_layers $views/crx.lef
    write_verilog -include_pwr_gnd $views/crx_power.v
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set keepout ""
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] == [$die xMin] && [$box yMax] == [$die yMax]} {
            set keepout $box
        }
    }
    if {$keepout eq ""} {
        error "no hard placement blockage at the die's north-west corner"
    }
    set dbu [$block getDbUnitsPerMicron]
    set keep_x [expr {double([$keepout xMax]) / $dbu}]
    set keep_y [expr {double([$keepout yMin]) / $dbu}]
    set handle [open $views/crx.lef]
    set lines [split [read $handle] "\n"]
    close $handle
    set output {}
    set layer ""
    set cut 0
    foreach line $lines {
        regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
        if {$layer in {nwell pwell li1 met1 met2 met3}
            && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
            && $x0 < $keep_x && $y1 > $keep_y} {
            lappend output "${indent}RECT  $x0 $y0 $x1 $keep_y ;" "${indent}RECT  $keep_x $keep_y $x1 $y1 ;"
            incr cut
            continue
        }
        lappend output $line
    }
    if {$cut != 6} {
        error "the abstract's obstructions were cut round the keep-out on $cut layers, not 6"
    }
    set handle [open $views/crx.lef w]
    puts -nonewline $handle [join $output "\n"]
    close $handle
    puts "abstract: keep-out x < $keep_x um, y > $keep_y um left open on the wells and li1 to met3"
    exit
}

# Constraints by mode
# The SDC is written out by the timer rather than copied, so that the port delays name the reference pins that this
# layout's tree gives at both corners, and the view stands without the flow's sourced files and the sign-off
# command's SDC procedures.
if {$view eq "constraints"} {
    set mode $::env(CRX_MODE)
    source flow/load.tcl
    prepare_timing
    if {!$estimate} {
        foreach corner {ss ff} {
            read_spef -corner $corner $views/crx_$corner.spef
        }
    }
    set ::clock_tree_built 1
    source constraints/crx_$mode.sdc
    if {$estimate} {
        estimate_parasitics -placement
    }
    write_sdc -no_timestamp $views/crx_$mode.sdc
    exit
}

# Corner-local load
# A timing model is written with its own corner loaded alone: with both loaded, the fast model takes the slow
# corner's clock-to-output.
set corner $::env(CRX_CORNER)
if {$corner ni {ss tt ff}} {
    error "unknown corner $corner"
}
if {$corner eq "tt"} {
    # The flow's sessions load ss and ff only, so the typical corner is loaded here. The SRAM's run-time view is its
    # typical one already. Typical views are written from extracted parasitics only.
    if {$estimate} {
        error "no typical views from placement estimates"
    }
    set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
    define_corners tt
    read_liberty -corner tt $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
    read_liberty -corner tt $build/lib/$sram_master.lib
    read_db $input_db
    proc prepare_timing {} {}
} else {
    set corners [list $corner]
    source flow/load.tcl
}
set block [ord::get_db_block]
set rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get {ss max tt nom ff min} $corner].calibre

# Parasitics
# OpenRCX extracts with the kit's rules, max at the slow corner, nom at the typical one and min at the fast one.
if {$view eq "parasitics"} {
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {!$routed} {
        if {$estimate} {
            puts "[file tail $input_db] has no detailed routing: no SPEF written for $corner"
            exit
        }
        error "[file tail $input_db] has no detailed routing to extract"
    }
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules_file
    write_spef $views/crx_$corner.spef
    exit
}

prepare_timing

# Timing model of one mode at this corner
set mode $::env(CRX_MODE)
set spef $views/crx_$corner.spef
set extracted [file exists $spef]
if {$extracted} {
    read_spef -corner $corner $spef
} elseif {!$estimate} {
    error "$spef is missing"
}

# The SDC is read with set_driving_cell left out. The model would count the port driver into every arc, the clock
# port's too, and the top's own driver would then come on top of it. OpenSTA cannot remove a driving cell once set.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source constraints/crx_$mode.sdc
if {!$extracted} {
    estimate_parasitics -placement
}

write_timing_model -scene $corner -library_name crx_${mode}_$corner $views/crx_${mode}_$corner.lib
