# Metal-only change on the routed layout

source [file dirname [info script]]/corners.tcl
read_stage_corners 1

set patch $::env(ECO_PATCH)
set hold_cell sg13g2_dlygate4sd3_1
set diode_cell sg13g2_antennanp
set spare_prefix spare_
set hold_aim 0.0
set rounds 3

# Note each cell's master, place, orientation and status, which the change must leave alone
proc cell_states {} {
    set states {}
    foreach inst [[block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $states
}
set cells_before [cell_states]

# Connect a pin to a net, which is made if new, and note both nets as touched
# Spares and their ties are dont_touch, which the database holds against any edit, so the mark comes
# off while the pin moves and goes back on the ties.
set touched [dict create]
set spares_used [dict create]
proc eco_connect {inst_name pin net_name} {
    set inst [[block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no cell $inst_name in the layout"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set tie [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $tie
        dict set ::touched [$old getName] 1
    }
    set net [[block] findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $net_name]
        $net setSigType SIGNAL
    }
    set tie [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $tie
    dict set ::touched $net_name 1
    if {[string match $::spare_prefix* $inst_name]} {
        dict set ::spares_used $inst_name [[$inst getMaster] getName]
    }
}

# Destroy the wires of the touched nets and route them again, all else kept
proc reroute {title edits} {
    global_route -start_incremental
    uplevel #0 $edits
    foreach name [dict keys $::touched] {
        set net [[block] findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::stage_dir/route_drc.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]
    puts "layout: eco: $title: [dict size $::touched] nets touched, $violations routing violations left"
    return $violations
}

# Find a free spare of a master nearest a point: one whose output drives nothing
proc nearest_free_spare {master_name x y} {
    set best "NULL"
    set best_distance inf
    foreach inst [[block] getInsts] {
        if {![string match $::spare_prefix* [$inst getName]] || [[$inst getMaster] getName] ne $master_name} {
            continue
        }
        if {[dict exists $::spares_used [$inst getName]]} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {$used} {
            continue
        }
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# Apply the patch
set violations [reroute "patch" [list source $patch]]
puts "layout: eco: [dict size $spares_used] spares used"

# Mend antenna violations on the touched nets with spare diodes beside the gate that breaks the rule
# The router changes layers on its own to meet the ratios, so a net left in violation gets a diode.
proc antenna_nets {} {
    set report $::stage_dir/antenna.rpt
    set count [check_antennas -report_file $report]
    set nets {}
    if {$count} {
        set stream [open $report]
        while {[gets $stream line] >= 0} {
            if {[regexp {Net:?\s+(\S+)} $line -> name]} {
                lappend nets $name
            }
        }
        close $stream
        if {![llength $nets]} {
            error "check_antennas found $count violations, but no net could be read from $report"
        }
    }
    return [list $count [lsort -unique $nets]]
}
set diodes 0
for {set round 0} {$round < $rounds} {incr round} {
    lassign [antenna_nets] antennas nets
    puts "layout: eco: check_antennas found $antennas violations on [llength $nets] nets"
    if {!$antennas} {
        break
    }
    set edits {}
    foreach name $nets {
        if {![dict exists $touched $name]} {
            error "eco: antenna violation on $name, which the change did not touch"
        }
        set net [[block] findNet $name]
        set sink "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && $sink eq "NULL"} {
                set sink $iterm
            }
        }
        lassign [[$sink getInst] getLocation] x y
        lassign [nearest_free_spare $diode_cell $x $y] diode distance
        if {$diode eq "NULL"} {
            error "eco: no free spare diode for $name: the change cannot be made in metal"
        }
        dict set spares_used [$diode getName] $diode_cell
        lappend edits [list eco_connect [$diode getName] A $name]
        incr diodes
        puts [format "layout: eco: spare diode %s on %s, %.1f um from its gate" [$diode getName] $name [microns $distance]]
    }
    set violations [reroute "antenna round [expr {$round + 1}]" [join $edits "\n"]]
}

# Time the changed layout on extracted wires, and mend hold misses with spare delay cells at their endpoints
proc time_extracted {title} {
    write_def $::stage_dir/eco_timing.def
    extract_in_openroad $::stage_dir/eco_timing.def $::stage_dir/eco.spef
    read_corner_parasitics $::stage_dir/eco.spef
    report_corner_timing $title
}
set hold_cells 0
for {set round 0} {$round < $rounds} {incr round} {
    time_extracted "after the change, round [expr {$round + 1}]"
    set edits {}
    foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $hold_aim -group_path_count 100 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco: hold miss at [get_full_name $pin], which is not a cell pin"
        }
        set net [$iterm getNet]
        if {![dict exists $touched [$net getName]]} {
            error [format "eco: hold miss of %.3f ns at %s, whose net the change did not touch" [get_property $path slack] [get_full_name $pin]]
        }
        lassign [[$iterm getInst] getLocation] x y
        lassign [nearest_free_spare $hold_cell $x $y] delay distance
        if {$delay eq "NULL"} {
            error "eco: no free spare delay cell for the hold miss at [get_full_name $pin]: the change cannot be made in metal"
        }
        set delay_name [$delay getName]
        dict set spares_used $delay_name $hold_cell
        set inst_name [[$iterm getInst] getName]
        set pin_name [[$iterm getMTerm] getName]
        lappend edits [list eco_connect $delay_name A [$net getName]] [list eco_connect $delay_name X eco_$delay_name] \
            [list eco_connect $inst_name $pin_name eco_$delay_name]
        incr hold_cells
        puts [format "layout: eco: hold %.3f ns at %s, spare delay cell %s %.1f um away" \
            [get_property $path slack] [get_full_name $pin] $delay_name [microns $distance]]
    }
    if {![llength $edits]} {
        break
    }
    set violations [reroute "hold round [expr {$round + 1}]" [join $edits "\n"]]
}

# Check the wiring, the rules and the base layers
set faults [wiring_faults]
drt::check_drc -output_file $stage_dir/drc.rpt
set markers 0
set drc [open $stage_dir/drc.rpt]
while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $drc
lassign [antenna_nets] antennas
set moved {}
set cells_after [cell_states]
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
        lappend moved $name
    }
}
set added [expr {[dict size $cells_after] - [dict size $cells_before]}]
puts "layout: eco: $violations routing violations, $faults wiring faults, $markers rule markers, $antennas antenna violations"
puts "layout: eco: [llength $moved] cells changed or moved, $added cells added"

# Report the spares used and the touched nets' layers
set report [open $stage_dir/eco_metal.rpt w]
puts $report "# Metal-only change, written by flow/eco_metal.tcl"
puts $report "spares_used [dict size $spares_used]"
dict for {name master} $spares_used {
    puts $report "spare $name $master"
}
puts $report "diodes $diodes"
puts $report "hold_cells $hold_cells"
puts $report "nets_rerouted [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    puts $report "net $name [llength [$net getITerms]]"
}
puts $report "routing_violations $violations"
puts $report "wiring_faults $faults"
puts $report "drc_markers $markers"
puts $report "antenna_violations $antennas"
puts $report "cells_changed [llength $moved]"
puts $report "cells_added $added"
close $report
puts "layout: wrote $stage_dir/eco_metal.rpt"

save_stage wae

# Stop on anything that a metal-only change must not leave, after saving the layout for a look
if {[llength $moved] || $added} {
    error "eco: the change moved or changed [llength $moved] cells and added $added, first [lrange $moved 0 2]: not a metal-only change"
}
if {$violations || $faults || $markers || $antennas} {
    error "eco: routing left $violations violations, $faults wiring faults, $markers rule markers and $antennas antenna violations"
}
