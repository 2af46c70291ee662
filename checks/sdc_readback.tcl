# Timing of the routed block on its plain constraints

puts "sdc-check: reading $::env(NETLIST) with [file tail $::env(SPEF)] and [file tail $::env(SDC)]"
foreach lib [concat [list $::env(CELL_LIB)] $::env(SRAM_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# Time as sign-off does: on-chip variation, with recovery, removal and clock gating checks
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set out [open $::env(TIMING_DUMP) w]

proc name {object} {
    return [get_full_name $object]
}

# Worst path to every endpoint, by side and check
foreach side {max min} {
    set count 0
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
        puts $out [join [list slack $side [$end check_role] [[$end pin] is_top_level_port] \
            [format %.6f [sta::time_sta_ui [$end slack]]] [name [$end pin]]] \t]
        incr count
    }
    puts $out [join [list worst $side [format %.6f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]] \t]
    puts "sdc-check: $count endpoints at $side"
}

# Constraints as the timer holds them, in sign-off's form and units
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 $::env(EFFECTIVE_SDC)

puts $out end
close $out
puts "sdc-check: wrote $::env(TIMING_DUMP)"
