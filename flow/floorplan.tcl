# Floorplan of wae

source [file dirname [info script]]/common.tcl

# Read the kit, the netlist and the constraints
read_lefs
read_libraries
read_verilog $::env(NETLIST)
link_design wae
read_timing

# Count the cell area with every flop as its scan twin
set scan_area [[[ord::get_db] findMaster $scan_master] getArea]
set flops [dict create]
foreach register [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {![[$inst getMaster] isBlock]} {
        dict set flops [$inst getName] 1
    }
}
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getArea]}]
    } elseif {[dict exists $flops [$inst getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
        incr flop_count
    } else {
        set cell_area [expr {$cell_area + [$master getArea]}]
    }
}
set cell_area [microns [microns $cell_area]]
set macro_area [microns [microns $macro_area]]
puts [format "layout: %d flops, standard cells %.1f um2 as scan cells, macros %.1f um2" \
    $flop_count $cell_area $macro_area]

# Find the site and row sizes
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite CoreSite]] ne "NULL"} {
        break
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Derive the outline that this netlist gives at the starting utilization, on whole rows and sites
# The core is the die less the fixed margins, so the die's height solves
# (aspect * h - 2 * margin_x) * (h - 2 * margin_y) = cells and macros / utilization.
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set mx [expr {2.0 * $core_margin_x}]
set my [expr {2.0 * $core_margin_y}]
set b [expr {-($mx + $die_aspect * $my)}]
set c [expr {$mx * $my - $core_target}]
set derived_height [expr {(-$b + sqrt($b * $b - 4.0 * $die_aspect * $c)) / (2.0 * $die_aspect)}]
set derived_rows [expr {round(($derived_height - $my) / $row_height)}]
set derived_core_height [expr {$derived_rows * $row_height}]
set derived_die_height [expr {$derived_core_height + $my}]
set derived_sites [expr {round(($die_aspect * $derived_die_height - $mx) / $site_width)}]
set derived_core_width [expr {$derived_sites * $site_width}]
set derived_die_width [expr {$derived_core_width + $mx}]
puts [format "layout: at %.0f%% this netlist gives a die of %.2f x %.2f um and a core of %.2f x %.2f um, %.2f%% full" \
    [expr {100.0 * $target_utilization}] $derived_die_width $derived_die_height \
    $derived_core_width $derived_core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($derived_core_width * $derived_core_height)}]]

# Take the derived outline for a trial before RTL freeze, else the fixed one
if {[info exists ::env(DERIVE_OUTLINE)] && $::env(DERIVE_OUTLINE)} {
    set die_width [format %.2f $derived_die_width]
    set die_height [format %.2f $derived_die_height]
    set core_width [format %.2f $derived_core_width]
    set core_height [format %.2f $derived_core_height]
    puts "layout: outline derived from this netlist, for a trial only"
}

# Place the die and core on whole rows and sites
set rows [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]
if {abs($rows * $row_height - $core_height) > 0.001 || abs($sites * $site_width - $core_width) > 0.001
        || abs($core_width + 2.0 * $core_margin_x - $die_width) > 0.001
        || abs($core_height + 2.0 * $core_margin_y - $die_height) > 0.001} {
    error "the core $core_width x $core_height um is not whole sites and rows inside the die"
}
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_margin_x + $core_width}]
set core_y1 [expr {$core_margin_y + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "layout: die %.2f x %.2f um, core %.2f x %.2f um, %d rows, utilization %.2f%%" \
    $die_width $die_height $core_width $core_height $rows [expr {100.0 * $utilization}]]

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_layers

# Find the macros by master
set tiles [instances_of $tile_master]
set banks [instances_of $bank_master]
if {[llength $tiles] != 2 || [llength $banks] != 4} {
    error "expected 2 instances of $tile_master and 4 of $bank_master, found [llength $tiles] and [llength $banks]"
}
set tile_master_db [[ord::get_db] findMaster $tile_master]
set bank_master_db [[ord::get_db] findMaster $bank_master]
set tile_width [microns [$tile_master_db getWidth]]
set tile_height [microns [$tile_master_db getHeight]]
set bank_width [microns [$bank_master_db getWidth]]
set bank_height [microns [$bank_master_db getHeight]]

proc snap {value step origin} {
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "layout: %-32s %-2s at %9.3f %9.3f to %9.3f %9.3f" [string map {\\ ""} [$inst getName]] $orientation \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Place the tiles on the west edge either side of the channel, pins facing it
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set channel_y0 [snap [expr {$middle - $tile_channel / 2.0}] $row_height $core_y0]
set channel_y1 [snap [expr {$middle + $tile_channel / 2.0}] $row_height $core_y0]
set lower_tile_y [expr {$channel_y0 - $tile_height}]
put_macro [lindex $tiles 0] $core_x0 $lower_tile_y MX
put_macro [lindex $tiles 1] $core_x0 $channel_y1 R0
set tile_x1 [expr {$core_x0 + $tile_width}]

# Place the banks on the north and south edges, the east pair flush with the east edge
set east_x [expr {$core_x1 - $bank_width}]
set west_x [snap [expr {$east_x - $bank_gap - $bank_width}] $site_width $core_x0]
set tile_to_bank [expr {$west_x - $tile_x1}]
if {$tile_to_bank < 0.0} {
    error [format "banks overlap the tiles' column by %.2f um: the core is too narrow" [expr {-$tile_to_bank}]]
}
set north_y [expr {$core_y1 - $bank_height}]
set bank_places [list \
    [list $west_x $north_y R0] [list $east_x $north_y R0] \
    [list $west_x $core_y0 MX] [list $east_x $core_y0 MX]]
foreach bank $banks place $bank_places {
    put_macro $bank {*}$place
}
set gap_x0 [expr {$west_x + $bank_width}]
set gap_x1 $east_x
puts [format "layout: %.2f um from tiles to banks, %.2f um between the banks" $tile_to_bank [expr {$gap_x1 - $gap_x0}]]

# Cut rows round the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep a strip beside the tiles' east ends free of cells
# Wires from the channel to the north and south turn past the tiles' corners, and the pins of cells
# placed there filled Metal4 beyond 90% at global routing. At 40 um the wires of the logic south of
# the lower tile filled Metal2 in the strip to 93.2% once the banks' word flags had added 2,000
# registers; 60 um leaves 79.7%, and 80 um overflowed a gcell.
set tile_strip 60.0
foreach {y0 y1} [list $lower_tile_y $channel_y0 $channel_y1 [expr {$channel_y1 + $tile_height}]] {
    odb::dbBlockage_create [block] [dbu $tile_x1] [dbu $y0] [dbu [expr {$tile_x1 + $tile_strip}]] [dbu $y1]
}
puts [format "layout: cell-free strip of %.1f um east of the tiles" $tile_strip]

# Keep signal wires out of the gap between the die's west edge and the tiles
# Wires from the logic south of the lower tile to the channel ran up this gap, narrower than two
# gcells, and overflowed it at the tiles' corners at global routing.
set west_gap_layers {Metal2 Metal3 Metal4}
foreach {y0 y1} [list $lower_tile_y $channel_y0 $channel_y1 [expr {$channel_y1 + $tile_height}]] {
    foreach layer_name $west_gap_layers {
        set layer [[[ord::get_db] getTech] findLayer $layer_name]
        odb::dbObstruction_create [block] $layer 0 [dbu $y0] [dbu $core_x0] [dbu $y1]
    }
}
puts [format "layout: no %s west of the tiles, %.2f um from the die's edge" [join $west_gap_layers ", "] $core_x0]

# Put the keep-out in place, a placement blockage over it and its halo, a routing blockage over it alone
set keepout_cx [expr {[dict get $keepout x_fraction] * $die_width}]
set keepout_cy [expr {[dict get $keepout y_fraction] * $die_height}]
set keepout_x0 [snap [expr {$keepout_cx - [dict get $keepout width] / 2.0}] 0.01 0.0]
set keepout_y0 [snap [expr {$keepout_cy - [dict get $keepout height] / 2.0}] 0.01 0.0]
set keepout_x1 [expr {$keepout_x0 + [dict get $keepout width]}]
set keepout_y1 [expr {$keepout_y0 + [dict get $keepout height]}]
set halo [dict get $keepout halo]
set blockage [odb::dbBlockage_create [block] \
    [dbu [expr {$keepout_x0 - $halo}]] [dbu [expr {$keepout_y0 - $halo}]] \
    [dbu [expr {$keepout_x1 + $halo}]] [dbu [expr {$keepout_y1 + $halo}]]]
foreach layer_name $keepout_layers {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    odb::dbObstruction_create [block] $layer \
        [dbu $keepout_x0] [dbu $keepout_y0] [dbu $keepout_x1] [dbu $keepout_y1]
}
puts [format "layout: keep-out %.2f %.2f to %.2f %.2f, halo %.1f, no %s" \
    $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1 $halo [join $keepout_layers ", "]]

# Cut the rows under the keep-out and its halo, which cut_rows leaves whole
proc cut_rows_in {x0 y0 x1 y1} {
    set cut 0
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
            continue
        }
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        lassign [$row getOrigin] origin_x origin_y
        set count [$row getSiteCount]
        odb::dbRow_destroy $row
        set left [expr {($x0 - $origin_x) / $spacing}]
        if {$left > 0} {
            odb::dbRow_create [block] ${name}_west $site $origin_x $origin_y $orient HORIZONTAL \
                [expr {min($left, $count)}] $spacing
        }
        set skip [expr {($x1 - $origin_x + $spacing - 1) / $spacing}]
        if {$skip < $count} {
            odb::dbRow_create [block] ${name}_east $site [expr {$origin_x + $skip * $spacing}] $origin_y \
                $orient HORIZONTAL [expr {$count - $skip}] $spacing
        }
        incr cut
    }
    return $cut
}
set box [$blockage getBBox]
set cut [cut_rows_in [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
puts "layout: cut $cut rows under the keep-out"

# Cut the rows between the banks of each pair too, since no TopMetal1 strap pair reaches such short rows
set cut 0
foreach {y0 y1} [list $core_y0 [expr {$core_y0 + $bank_height + $macro_halo}] \
        [expr {$north_y - $macro_halo}] $core_y1] {
    incr cut [cut_rows_in [dbu $gap_x0] [dbu $y0] [dbu $gap_x1] [dbu $y1]]
}
puts "layout: cut $cut rows between the banks"

# Sort the ports by edge
set pin_groups [dict create west {} east {} south_west {} south_gap {}]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[string match vtx_* $name]} {
        dict lappend pin_groups west $name
    } elseif {[string match adr_* $name]} {
        dict lappend pin_groups east $name
    } elseif {[string match ring_* $name] || $name in [list "scan_in\[$ring_chain\]" "scan_out\[$ring_chain\]"]} {
        dict lappend pin_groups south_west $name
    } else {
        dict lappend pin_groups south_gap $name
    }
}

# Find each group's stretch along its edge and the centre its pins spread from: the vertex stream in
# the channel between the tiles, the address stream about mid-height on the east edge, the ring and its
# scan chain on the south edge west of bank 2, and the clock, resets, strobes and other chains through
# the gap between banks 2 and 3
set pin_inset 10.0
set stretches [dict create \
    west [list left [expr {$channel_y0 + $pin_inset}] [expr {$channel_y1 - $pin_inset}]] \
    east [list right [expr {$middle - 100.0}] [expr {$middle + 100.0}]] \
    south_west [list bottom [expr {$core_x0 + $pin_inset}] [expr {$west_x - $macro_halo}]] \
    south_gap [list bottom [expr {$gap_x0 + 2.0}] [expr {$gap_x1 - 2.0}]]]
set pin_centres [dict create \
    west [expr {($channel_y0 + $channel_y1) / 2.0}] \
    east $middle \
    south_west [expr {($core_x0 + $pin_inset + $west_x - $macro_halo) / 2.0}] \
    south_gap [expr {($gap_x0 + $gap_x1) / 2.0}]]

# Place the pins in release 1.3's order along each edge
set flow_dir [file dirname [info script]]
if {[info exists ::env(PINS_FILE)]} {
    source $::env(PINS_FILE)
} else {
    source $flow_dir/pins.tcl
}

# Check that each port's pin lies on its edge's stretch
set die [[block] getDieArea]
set misplaced {}
dict for {group names} $pin_groups {
    lassign [dict get $stretches $group] edge low high
    foreach name $names {
        set bpins [[[block] findBTerm $name] getBPins]
        if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
            lappend misplaced "$name (not placed)"
            continue
        }
        set box [[lindex $bpins 0] getBBox]
        if {$edge eq "left"} {
            set on_edge [expr {[$box xMin] == [$die xMin]}]
            set along [expr {([$box yMin] + [$box yMax]) / 2.0 / [dbu 1.0]}]
        } elseif {$edge eq "right"} {
            set on_edge [expr {[$box xMax] == [$die xMax]}]
            set along [expr {([$box yMin] + [$box yMax]) / 2.0 / [dbu 1.0]}]
        } else {
            set on_edge [expr {[$box yMin] == [$die yMin]}]
            set along [expr {([$box xMin] + [$box xMax]) / 2.0 / [dbu 1.0]}]
        }
        if {!$on_edge || $along < $low || $along > $high} {
            lappend misplaced [format "%s (%s at %.2f, stretch %.2f to %.2f)" $name $edge $along $low $high]
        }
    }
    puts "layout: pins $group [llength $names]: [lsort -dictionary $names]"
}
if {[llength $misplaced] > 0} {
    error "pins off their stretch: [join $misplaced {, }]"
}
puts "layout: [llength [[block] getBTerms]] pins placed in release 1.3's order, each on its stretch"

save_stage wae_fp

# Report the derived sizes
set report [open $stage_dir/floorplan.rpt w]
puts $report "# Floorplan sizes, written by flow/floorplan.tcl"
foreach {name value} [list \
        flops $flop_count \
        cell_area_um2 [format %.1f $cell_area] \
        macro_area_um2 [format %.1f $macro_area] \
        target_utilization_pct [format %.1f [expr {100.0 * $target_utilization}]] \
        utilization_pct [format %.2f [expr {100.0 * $utilization}]] \
        derived_die_um [format "%.2f %.2f" $derived_die_width $derived_die_height] \
        derived_core_um [format "%.2f %.2f" $derived_core_width $derived_core_height] \
        die_width_um [format %.2f $die_width] \
        die_height_um [format %.2f $die_height] \
        die_aspect [format %.4f [expr {$die_width / $die_height}]] \
        core_margin_x_um $core_margin_x \
        core_margin_y_um $core_margin_y \
        core_width_um [format %.2f $core_width] \
        core_height_um [format %.2f $core_height] \
        core_area_um2 [format %.1f [expr {$core_width * $core_height}]] \
        rows $rows \
        tile_channel_um [format %.2f [expr {$channel_y1 - $channel_y0}]] \
        tiles_to_banks_um [format %.2f $tile_to_bank] \
        bank_gap_um [format %.2f [expr {$gap_x1 - $gap_x0}]] \
        macro_halo_um $macro_halo \
        keepout_um [format "%.2f %.2f %.2f %.2f" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1] \
        keepout_halo_um $halo] {
    puts $report [format "%-24s %s" $name $value]
}
foreach inst [concat $tiles $banks] {
    set box [$inst getBBox]
    set orient [dict get {R0 N MX FS} [$inst getOrient]]
    puts $report [format "%-24s %s %s %.3f %.3f" macro [string map {\\ ""} [$inst getName]] $orient \
        [microns [$box xMin]] [microns [$box yMin]]]
}
close $report
puts "layout: wrote $stage_dir/floorplan.rpt"
