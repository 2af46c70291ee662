# Layout settings shared by the stages

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Take the LEFs of the platform, which sign-off reads too: its technology LEF has other names for the
# generated top vias (viagen56) than the kit's, so a DEF made with the kit's LEF does not read there
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
set tile_master RM_IHPSG13_1P_512x64_c2_bm_bist
set bank_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set scan_master sg13g2_sdfrbpq_1
set core_chains 7
set ring_chain 7

# Outline, fixed at RTL freeze
# The release 2.0 netlist (RTL of c389838, 10,812 flops counted as scan cells, 1,354,671 um2 of cells
# and 1,355,989 um2 of macros) fills 45.94% of this core at a 1.4 aspect, on whole rows and sites.
# A later netlist changes only the utilization that the floorplan reports, never the die, the pins or
# the feed points.
set die_width 2900.16
set die_height 2071.44
set core_width 2880.00
set core_height 2048.76
set target_utilization 0.46
set die_aspect 1.4
# Margins are whole sites and rows, as the core's corner snaps to the site grid
set core_margin_x 10.08
set core_margin_y 11.34
set macro_halo 10.0
set tile_channel 200.0
set bank_gap 40.0
set keepout {width 120.0 height 90.0 x_fraction 0.40 y_fraction 0.55 halo 10.0}
set keepout_layers {Metal1 Metal2 Metal3}

# Routing stops at TopMetal1, since TopMetal2 belongs to the chip
set signal_layers Metal2-Metal5

proc read_libraries {} {
    foreach lib [concat \
            [list $::kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
            [lmap master $::sram_masters {string cat $::kit/sg13g2_sram/lib/ $master _slow_1p08V_125C.lib}]] {
        read_liberty $lib
    }
}

proc read_lefs {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach master $::sram_masters {
        read_lef $::platform/lef/$master.lef
    }
}

proc read_timing {} {
    read_sdc $::env(SDC_FILE)
    source $::platform/setRC.tcl

    # Aim at sign-off where the flow gives a script for it
    if {[info exists ::env(LAYOUT_AIM)] && $::env(LAYOUT_AIM) ne ""} {
        source $::env(LAYOUT_AIM)
    }
}

proc set_layers {} {
    set_routing_layers -signal $::signal_layers -clock $::signal_layers
}

# Load the previous stage's database with its timing views
proc read_stage {} {
    puts "layout: reading $::env(DB_IN)"
    read_db $::env(DB_IN)
    read_libraries
    read_timing
    set_layers
}

proc save_stage {name} {
    write_db $::stage_dir/$name.odb
    write_def $::stage_dir/$name.def
    puts "layout: wrote $::stage_dir/$name.odb and $name.def"
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {value} {
    return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

# Find instances by master name
proc instances_of {master_name} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    return [string compare -nocase [$a getName] [$b getName]]
}

proc print_timing {title} {
    set worst [worst_slack -max]
    set total [total_negative_slack -max]
    puts [format "layout: %s: worst slack %.3f ns, WNS %.3f ns, TNS %.3f ns" \
        $title $worst [expr {min(0.0, $worst)}] $total]
}
