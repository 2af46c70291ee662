# Port timing of the flat block for its Liberty model

set corner $::env(VIEW_CORNER)
set mode $::env(MODEL_MODE)
set slews $::env(MODEL_SLEWS)
set loads $::env(MODEL_LOADS)

puts "model: reading the routed netlist at $corner"
read_liberty $::env(CELL_LIB)
foreach library $::env(SRAM_LIBS) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design wae
read_spef $::env(SPEF_IN)
puts "model: parasitics from $::env(SPEF_IN)"

# Read the mode's clocks, margins, derates, case analysis and inner exceptions
# A drive cell wins over set_input_transition in the timer, so drivers stay on the clock ports alone.
set ::clock_tree_built 1
set skipped 0
set drivers {}
set stream [open $::env(MODE_SDC)]
set text ""
foreach line [split [read $stream] \n] {
    append text $line \n
    if {![info complete $text]} continue
    set text [string trim $text]
    if {$text eq "" || [string index $text 0] eq "#"} {
    } elseif {[regexp {^set_driving_cell\s+(.*)\s+\[all_inputs\]$} $text -> options]} {
        lappend drivers $options
        incr skipped
    } elseif {[regexp {^(source|set_input_delay|set_output_delay|set_load|set_driving_cell)\s} $text]
              || [string match {*at_mean_arrival*} $text] || [string match {*get_ports*} $text]
              && [regexp {^set_(max_delay|min_delay|false_path|multicycle_path)\s} $text]} {
        incr skipped
    } else {
        eval $text
    }
    set text ""
}
close $stream
puts "model: read $::env(MODE_SDC) as mode $mode, $skipped lines of port budgets and drivers left out"

# Leave the clock uncertainty to the chip, which sets its own; the derates stay in the figures
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set clock_ports [lmap clock $clocks {get_full_name [get_property [get_clocks $clock] sources]}]
foreach options $drivers {
    set_driving_cell {*}$options [get_ports $clock_ports]
}

# Data ports, less the clocks and the ports held by case analysis
set held {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
        lappend held $name
    }
}
set inputs [lsort [lmap port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in $held} continue
    set name
}]]
set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]
puts "model: [llength $inputs] inputs and [llength $outputs] outputs; held by case analysis: $held"

set out [open $::env(FIGURES) w]
puts $out [join [list mode $mode $corner] \t]
foreach name $held {
    puts $out [join [list held $name [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $name]]]] \t]
}

# Clock arrival at each clock port, late and early, which the arcs count from
# The port's arrival holds the drive cell's delay, and the timer reports it only on a path.
proc port_arrival {clock side} {
    set port [get_full_name [get_property [get_clocks $clock] sources]]
    with_output_to_variable text [list report_checks -rise_from [get_clocks $clock] -path_delay $side \
        -format full_clock_expanded -digits 6]
    if {![regexp -line "^\\s*-?\[0-9.\]+\\s+(-?\[0-9.\]+) \\^ [string map {[ \\[ ] \\]} $port] \\(in\\)" $text -> time]} {
        error "no $side arrival of $clock at its port"
    }
    return $time
}

# Capacitance of a port's net, pins and wire
proc net_capacitance {name} {
    with_output_to_variable text [list report_net -digits 6 $name]
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "no capacitance of net $name"
    }
    return [expr {$high eq "" ? $low : max($low, $high)}]
}
foreach name [concat $clock_ports $inputs] {
    puts $out [join [list capacitance $name [net_capacitance $name]] \t]
}

# Constraint of a check from the clock pin: setup and recovery against the early capture, hold and
# removal against the late one, less the drive delay at the port
proc constraint {end side late early {drive 0.0}} {
    set arrival [expr {[sta::time_sta_ui [$end data_arrival_time]] - $drive}]
    set capture [sta::time_sta_ui [$end target_clk_delay]]
    set margin [sta::time_sta_ui [$end margin]]
    if {$side eq "max"} {
        return [format %.6f [expr {$arrival + $margin - ($capture - $early)}]]
    }
    return [format %.6f [expr {($capture - $late) + $margin - $arrival}]]
}

# Worst path end of each check role
proc worst_ends {args} {
    set found {}
    foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
        set role [$end check_role]
        if {![dict exists $found $role]} {
            dict set found $role $end
        }
    }
    return $found
}

# Take the clock ports' arrivals before any port has a budget, so that every path starts at a register
set port_arrivals {}
foreach clock $clocks {
    set late [port_arrival $clock max]
    set early [port_arrival $clock min]
    dict set port_arrivals $clock [list $late $early]
    puts $out [join [list clock $clock [get_full_name [get_property [get_clocks $clock] sources]] $late $early] \t]
    puts [format "model: %s arrives at its port %.4f ns late, %.4f ns early" $clock $late $early]
}

# Time every port at each point of the tables, one clock at a time
# A load set after the parasitics were read is timed with the old reduction, so the extraction is
# read again at each point.
set start [clock seconds]
set live_inputs [dict create]
set live_outputs [dict create]
foreach clock $clocks {
    dict set live_inputs $clock $inputs
    dict set live_outputs $clock $outputs
}
foreach slew $slews load $loads {
    set_input_transition $slew [get_ports $inputs]
    set_load $load [get_ports $outputs]
    read_spef $::env(SPEF_IN)

    foreach clock $clocks {
        unset_input_delay [get_ports $inputs]
        unset_output_delay [get_ports $outputs]
        set_input_delay 0 -clock $clock [get_ports $inputs]
        set_output_delay 0 -clock $clock [get_ports $outputs]
        lassign [dict get $port_arrivals $clock] late early

        # Checks from each input
        set reached {}
        foreach name [dict get $live_inputs $clock] {
            foreach side {max min} {
                foreach edge {rise fall} {
                    dict for {role end} [worst_ends -${edge}_from [get_ports $name] -to [get_clocks $clock] -path_delay $side] {
                        puts $out [join [list check $name $clock $role $edge $slew [constraint $end $side $late $early]] \t]
                        lappend reached $name
                    }
                }
            }
        }
        dict set live_inputs $clock [lsort -unique $reached]

        # Clock to each output, late and early, from the clock pin
        set reached {}
        foreach name [dict get $live_outputs $clock] {
            foreach side {max min} {
                foreach edge {rise fall} {
                    set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $name] \
                        -path_delay $side -group_path_count 1 -endpoint_path_count 1]
                    if {![llength $ends]} continue
                    set end [lindex $ends 0]
                    set arrival [sta::time_sta_ui [$end data_arrival_time]]
                    set value [expr {$arrival - ($side eq "max" ? $late : $early)}]
                    set path [$end path]
                    set slew_out [get_property [lindex [$path pins] 0] slew_${side}_${edge}]
                    puts $out [join [list delay $name $clock $side $edge $load [format %.6f $value] [format %.6f $slew_out]] \t]
                    lappend reached $name
                }
            }
        }
        dict set live_outputs $clock [lsort -unique $reached]
        puts [format "model: %s at slew %s ns and load %s pF: %d inputs and %d outputs timed, %d s" \
            $clock $slew $load [llength [dict get $live_inputs $clock]] [llength [dict get $live_outputs $clock]] \
            [expr {[clock seconds] - $start}]]
    }
}

# Time every input once more behind the mode's drive cell, whose delay into the port's wire the
# slews above leave out, so that the tables can be set to this point
# A drive cell wins over the input transition, and its own delay at the port is taken off.
proc drive_delay {name clock side edge} {
    with_output_to_variable text [list report_checks -${edge}_from [get_ports $name] -to [get_clocks $clock] \
        -path_delay $side -digits 6 -fields {slew}]
    if {[string match "*No paths found*" $text]} {
        return {}
    }
    set label [string map {[ \\[ ] \\] . \\.} $name]
    if {![regexp -line "^\\s*(\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+-?\[0-9.\]+ \[v^\] $label \\(in\\)" $text -> slew delay]} {
        error "no drive delay at $name in the timer's report"
    }
    return [list $delay $slew]
}
foreach options $drivers {
    set_driving_cell {*}$options [get_ports $inputs]
}
foreach clock $clocks {
    unset_input_delay [get_ports $inputs]
    set_input_delay 0 -clock $clock [get_ports $inputs]
    lassign [dict get $port_arrivals $clock] late early
    foreach name [dict get $live_inputs $clock] {
        foreach side {max min} {
            foreach edge {rise fall} {
                # Take the drive delay first, since a report ends the path ends found before it
                set found [drive_delay $name $clock $side $edge]
                if {![llength $found]} continue
                lassign $found drive slew
                dict for {role end} [worst_ends -${edge}_from [get_ports $name] -to [get_clocks $clock] -path_delay $side] {
                    puts $out [join [list driven $name $clock $role $edge $slew [constraint $end $side $late $early $drive]] \t]
                }
            }
        }
    }
    puts [format "model: %s behind the drive cell: %d inputs timed, %d s" $clock \
        [llength [dict get $live_inputs $clock]] [expr {[clock seconds] - $start}]]
}
close $out
puts "model: wrote $::env(FIGURES)"
