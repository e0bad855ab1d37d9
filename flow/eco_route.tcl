# Routing and antenna procedures of the ECO sessions on a routed database, sourced by flow/eco.tcl and
# flow/eco_size.tcl

# Violations in a detailed router's report
proc route_count {report} {
    set count 0
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $handle
    return $count
}

# Pins without an access point
# The router stops with DRT-1231 where a pin of a net that it must route has no access point, on cells that the ECO
# did not touch: in run 007 a flop's RESET_B, 4 minutes into the first pass. The router's pin access is run first,
# and every net with a pin that has no preferred access point loses its wires, so that it is routed afresh. A
# macro's pins are left out: the router's pin access gives them no preferred point although it finds access for
# all of them (#macroNoAp = 0). Before commit e1ba393 every session of flow/eco.tcl and every antenna round in it
# took the wires off all 712 SRAM nets (the 89 connected pins of each of the 8 banks on run 017's final layout),
# their tap nets on the clock trunk among them, and drew them again; the sizing stage did so too before 265641d.
# The pins that the router named in DRT-1231 in an earlier session of the stage (see eco_detailed_route) have a
# preferred point, and the nets of their cells lose their wires too.
proc access_pins_file {} {
    return [file join $::env(CRX_BUILD) eco access_pins.txt]
}
proc clear_pins_without_access {} {
    set block [ord::get_db_block]
    pin_access
    set nets [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [$master isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND}} continue
            if {[llength [$iterm getPrefAccessPoints]] == 0} {
                dict set nets [$net getName] $net
            }
        }
    }
    set found [dict size $nets]
    set named 0
    if {[file exists [access_pins_file]]} {
        set handle [open [access_pins_file]]
        set pins [split [string trim [read $handle]] "\n"]
        close $handle
        foreach pin $pins {
            if {$pin eq ""} continue
            if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term]} {
                error "unreadable pin '$pin' in [access_pins_file]"
            }
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "[access_pins_file] names $pin, which is not in the database"
            }
            incr named
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    set cleared 0
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "pins without an access point on $found nets (macros aside), $named pins named by DRT-1231 earlier,\
        wires of $cleared nets removed"
}

# When the router stops with DRT-1231, the session records the pin that it names in the session's log (the file that
# CRX_ECO_LOG names, where make sends this session's output) and exits with status 75, and make runs the session
# again (at most four times): routing again in the same session started from the first attempt's markers and
# wires, and never converged (run 019's first ECO: 5,115 violations left after 50 passes, against 139 after 10 in
# run 018's, after DRT-1231 at u_group_b.u_peak.peak_mm[25]_reg/RESET_B, which the next session met again).
proc eco_detailed_route {report} {
    if {![catch {detailed_route -output_drc $report -verbose 1} message]} {
        return
    }
    if {![string match "*DRT-1231*" $message]} {
        error $message
    }
    set handle [open $::env(CRX_ECO_LOG)]
    set pin ""
    foreach line [split [read $handle] "\n"] {
        regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
    }
    close $handle
    if {$pin eq ""} {
        error "DRT-1231 without a pin name in $::env(CRX_ECO_LOG)"
    }
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term] || [[ord::get_db_block] findInst $inst_name] eq "NULL"} {
        error "DRT-1231 names $pin, which is not in the database"
    }
    set handle [open [access_pins_file] a]
    puts $handle $pin
    close $handle
    puts "DRT-1231 at $pin: recorded in [access_pins_file], session ends with status 75 for make to run it again"
    exit 75
}

# Antennas
# Each round puts diodes on the nets over the ratio, in sites that the fillers leave free while they are out, and
# routes again, at most three rounds, since the routes that reach the diodes are drawn again and can break the rule
# anew. The diodes take a margin of 10% over the ratio. repair_antennas legalises its diodes without the tie cells'
# padding (in run 009 it put one beside a conb_1, and the placement check failed), so detailed placement takes them
# again before the fillers. The check runs once more after the last round's routing, so that the log gives what is
# left: run 017's two rounds in each ECO stage ended on a routing that no check read, and sign-off found one net
# over the ratio. Reports go to DIR/PREFIXantennas_ROUND.rpt and DIR/PREFIXroute_drc.rpt.
proc antenna_rounds {dir prefix fillers} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= 4} {incr round} {
        set antennas [check_antennas -report_file $dir/${prefix}antennas_$round.rpt]
        if {$round == 4} {
            puts "ECO antennas after the last round's routing: $antennas nets over the ratio"
            break
        }
        puts "ECO antenna round $round: $antennas nets over the ratio"
        if {$antennas == 0} break
        remove_fillers
        set placed [dict create]
        foreach inst [$block getInsts] {
            dict set placed [$inst getName] [$inst getPlacementStatus]
        }
        repair_antennas -iterations 1 -ratio_margin 10
        # Only the new diodes move; the routed cells are locked for it and get their status back after it.
        foreach inst [$block getInsts] {
            if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
                $inst setPlacementStatus LOCKED
            }
        }
        detailed_placement
        foreach inst [$block getInsts] {
            if {[dict exists $placed [$inst getName]]} {
                $inst setPlacementStatus [dict get $placed [$inst getName]]
            }
        }
        filler_placement $fillers
        check_placement
        clear_pins_without_access
        eco_detailed_route $dir/${prefix}route_drc.rpt
        puts "ECO routing after antenna round $round: [route_count $dir/${prefix}route_drc.rpt] violations"
    }
}
