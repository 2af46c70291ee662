# Timing of the block's model in a one-instance wrapper

read_liberty $::env(CELL_LIB)
read_liberty $::env(MODEL_LIB)
read_verilog $::env(WRAPPER)
link_design $::env(WRAPPER_TOP)
set ::clock_tree_built 1
read_sdc $::env(WRAPPER_SDC)

set out [open $::env(TIMING_DUMP) w]

# Worst path of each port and side: slack and data arrival
proc worst {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    return [list [get_property $end slack] [sta::time_sta_ui [$end data_arrival_time]]]
}

foreach port [lsort [lmap object [all_inputs] {get_full_name $object}]] {
    foreach side {max min} {
        set found [worst -from [get_ports $port] -path_delay $side]
        if {[llength $found]} {
            puts $out [join [list input $side $port {*}$found] \t]
        }
    }
}
foreach port [lsort [lmap object [all_outputs] {get_full_name $object}]] {
    foreach side {max min} {
        set found [worst -to [get_ports $port] -path_delay $side]
        if {[llength $found]} {
            puts $out [join [list output $side $port {*}$found] \t]
        }
    }
}

# Clock arrival at the block's clock pins, the reference of the port budgets
foreach clock [lmap object [all_clocks] {get_name $object}] {
    set pin [get_pins $::env(INSTANCE)/$clock]
    puts $out [join [list clock max $clock [get_property $pin arrival_max_rise]] \t]
    puts $out [join [list clock min $clock [get_property $pin arrival_min_rise]] \t]
}
close $out
puts "views-check: timed $::env(WRAPPER_TOP) with $::env(MODEL_LIB)"
