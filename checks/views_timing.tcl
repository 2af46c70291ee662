# Timing of the block's model in a one-instance wrapper

read_liberty $::env(CELL_LIB)
read_liberty $::env(MODEL_LIB)
read_verilog $::env(WRAPPER)
link_design $::env(WRAPPER_TOP)
set ::clock_tree_built 1
read_sdc $::env(WRAPPER_SDC)

set out [open $::env(TIMING_DUMP) w]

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

# Time the resets against each clock from the reference register's arrival, as flat timing does
set resets [get_ports $::env(RESET_PORTS)]
unset_path_exceptions -from $resets
unset_path_exceptions -hold -from $resets
foreach port $::env(RESET_PORTS) {
    foreach {clock late early} $::env(REFERENCE_ARRIVALS) {
        unset_input_delay [get_ports $port]
        set_input_delay -clock $clock -max $late [get_ports $port]
        set_input_delay -clock $clock -min $early [get_ports $port]
        foreach side {max min} {
            dict for {role end} [worst_ends -from [get_ports $port] -to [get_clocks $clock] -path_delay $side] {
                puts $out [join [list input $side $port $role-$clock [format %.6f [sta::time_sta_ui [$end slack]]]] \t]
            }
        }
    }
    unset_input_delay [get_ports $port]
}

# Clock arrival at the model's clock pins, which its arcs count from
foreach clock [lmap object [all_clocks] {get_name $object}] {
    set pin [get_pins $::env(INSTANCE)/[get_full_name [get_property [get_clocks $clock] sources]]]
    puts $out [join [list clock_pin $clock [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
}
close $out
puts "views-check: timed $::env(WRAPPER_TOP) with $::env(MODEL_LIB) and $::env(WRAPPER_SDC)"
