# Flat timing of the routed block at its ports

read_liberty $::env(CELL_LIB)
foreach library $::env(SRAM_LIBS) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF_IN)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
puts "views-check: flat $::env(TOP) with $::env(MODE_SDC) on $::env(SPEF_IN)"

set out [open $::env(TIMING_DUMP) w]

# Early and late clock arrival at a pin, in ns
proc clock_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin]"
    }
    return [list $late $early]
}

# Reference register of each clock, as the views name it or else as the mode file chose it
set references {}
if {$::env(REFERENCE_PINS) ne ""} {
    foreach {clock label} $::env(REFERENCE_PINS) {
        dict set references $clock [get_pins $label]
    }
} else {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock label
        dict set references $clock $::clock_arrival::chosen($key)
    }
}
dict for {clock pin} $references {
    puts $out [join [list reference $clock [get_full_name $pin] {*}[clock_arrival $pin $clock]] \t]
}
if {![dict size $references]} {
    error "the mode file chose no reference register"
}

# Worst slack of each port, side and check role
proc worst_ends {args} {
    set found {}
    foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
        set role [$end check_role]
        if {![dict exists $found $role] || [$end slack] < [[dict get $found $role] slack]} {
            dict set found $role $end
        }
    }
    return $found
}

set held {}
foreach port [all_inputs] {
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
        lappend held [get_full_name $port]
    }
}
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach port [lsort [lmap object [all_inputs] {get_full_name $object}]] {
    if {$port in $held || $port in $clock_ports || $port in $::env(RESET_PORTS)} {
        puts $out [join [list skipped $port] \t]
        continue
    }
    foreach side {max min} {
        dict for {role end} [worst_ends -from [get_ports $port] -path_delay $side] {
            puts $out [join [list input $side $port $role [format %.6f [sta::time_sta_ui [$end slack]]]] \t]
        }
    }
}
foreach port [lsort [lmap object [all_outputs] {get_full_name $object}]] {
    foreach side {max min} {
        dict for {role end} [worst_ends -to [get_ports $port] -path_delay $side] {
            puts $out [join [list output $side $port $role [format %.6f [sta::time_sta_ui [$end slack]]]] \t]
        }
    }
}

# Time the resets against each clock, with a zero budget from its reference register
# The mode's bound on a reset pin ignores clock latency, which a model can't, since its arcs
# count from its clock pin. Both sides of the comparison take this budget instead, the late
# arrival for -max and the early one for -min, and each clock's checks count alone.
set resets [get_ports $::env(RESET_PORTS)]
unset_path_exceptions -from $resets
unset_path_exceptions -hold -from $resets
foreach port $::env(RESET_PORTS) {
    dict for {clock pin} $references {
        lassign [clock_arrival $pin $clock] late early
        unset_input_delay [get_ports $port]
        set_input_delay -clock $clock -max $late [get_ports $port]
        set_input_delay -clock $clock -min $early [get_ports $port]
        foreach side {max min} {
            dict for {role end} [worst_ends -from [get_ports $port] -to [get_clocks $clock] -path_delay $side] {
                if {[$end is_path_delay]} {
                    error "the bound on $port still holds after it was taken off"
                }
                puts $out [join [list input $side $port $role-$clock [format %.6f [sta::time_sta_ui [$end slack]]]] \t]
            }
        }
    }
    unset_input_delay [get_ports $port]
}

# Measure which reference arrival the timer counts each budget from
# The clock network delay ahead of an input's external delay, or on the required side of an
# output's, is the reference register's arrival.
foreach direction {input output} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set ports [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}]
    foreach side {max min} {
        set measured {}
        foreach object $ports {
            set port [get_full_name $object]
            if {$port in $held || $port in $clock_ports || $port in $::env(RESET_PORTS)} continue
            if {[llength $measured] == [llength [all_clocks]]} break
            with_output_to_variable text [list report_checks $option [get_ports $port] -path_delay $side -digits 6]
            if {![regexp "$direction port clocked by (\\S+)\\)" $text -> clock] || $clock in $measured} continue
            if {$direction eq "output"} {
                set text [string range $text [string first "data arrival time" $text] end]
            }
            if {[regexp {([-0-9.]+)\s+[-0-9.]+\s+clock network delay \(propagated\)} $text -> used]} {
                puts $out [join [list counted $direction $side $port $clock $used] \t]
                lappend measured $clock
            }
        }
    }
}
close $out
puts "views-check: flat timing in $::env(TIMING_DUMP)"
