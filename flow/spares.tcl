# Spare cell groups

source [file dirname [info script]]/common.tcl
read_stage

# Group contents, master and count
# The gate group takes the kinds that make up most of the netlist and the fixes a late change needs
# most, with delay cells and diodes so that the metal-only stage can mend hold and antenna misses.
set gate_group {
    sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 1 sg13g2_or2_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1
    sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_a22oi_1 1 sg13g2_mux2_1 1 sg13g2_inv_2 2 sg13g2_buf_4 2
    sg13g2_dlygate4sd3_1 2 sg13g2_antennanp 2
}
set flop_group {sg13g2_sdfrbpq_1 2 sg13g2_slgcp_1 1}
set flop_master sg13g2_sdfrbpq_1
set gate_master sg13g2_slgcp_1
set tie_low sg13g2_tielo
set tie_high sg13g2_tiehi
set tie_fanout 8
set prefix spare_

# Reach, spacing and budget, derived in the design plan's spare cell section
set gate_pitch 150.0
set flop_pitch 300.0
set ring_flop_groups 2
set dense_share 0.25
set pin_clearance 30.0
set group_space 4.8
set utilization_rise_limit 0.015

set dbu_per_um [[block] getDbUnitsPerMicron]
set core [[block] getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Collect rows by their lower edge
set rows [dict create]
foreach row [[block] getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[lindex [[block] getRows] 0] getBBox]
set row_height [$row_height dy]
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]

# Collect the places no spare may take: macros and their halos, blockages, the keep-out and its
# halo, and the pin stretches
set forbidden {}
set halo [dbu $macro_halo]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend forbidden [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lappend forbidden [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keepout_halo [dbu [dict get $keepout halo]]
foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    lappend forbidden [list [expr {[$box xMin] - $keepout_halo}] [expr {[$box yMin] - $keepout_halo}] \
        [expr {[$box xMax] + $keepout_halo}] [expr {[$box yMax] + $keepout_halo}]]
}
set clearance [dbu $pin_clearance]
set pin_boxes {}
foreach bterm [[block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pin_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
        }
    }
}
puts "layout: spares: [llength $forbidden] macro, blockage and keep-out boxes, [llength $pin_boxes] pin boxes kept clear"

proc overlaps {a b} {
    return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
        && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

# Size a group: its masters, the ties its inputs need, and its two rows' width
proc group_cells {contents} {
    set cells {}
    set low 0
    set high 0
    foreach {master_name count} $contents {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name"
        }
        for {set k 0} {$k < $count} {incr k} {
            lappend cells $master_name
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$mterm getName]
            if {$master_name eq $::gate_master && $pin eq "CLK"} {
                continue
            } elseif {$master_name eq $::flop_master && $pin eq "RESET_B"} {
                incr high $count
            } else {
                incr low $count
            }
        }
    }
    for {set k 0} {$k < ($low + $::tie_fanout - 1) / $::tie_fanout} {incr k} {
        lappend cells $::tie_low
    }
    for {set k 0} {$k < ($high + $::tie_fanout - 1) / $::tie_fanout} {incr k} {
        lappend cells $::tie_high
    }
    return $cells
}

# Split the cells over two rows, widest first into the shorter row
proc group_rows {cells} {
    set widths {}
    foreach master_name $cells {
        lappend widths [list $master_name [[[ord::get_db] findMaster $master_name] getWidth]]
    }
    set rows {{} {}}
    set used {0 0}
    foreach entry [lsort -integer -decreasing -index 1 $widths] {
        set row [expr {[lindex $used 1] < [lindex $used 0]}]
        lset rows $row [concat [lindex $rows $row] [list [lindex $entry 0]]]
        lset used $row [expr {[lindex $used $row] + [lindex $entry 1]}]
    }
    return [list $rows [tcl::mathfunc::max {*}$used]]
}

proc group_area {cells} {
    set area 0.0
    foreach master_name $cells {
        set master [[ord::get_db] findMaster $master_name]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

set gate_cells [group_cells $gate_group]
set flop_cells [group_cells $flop_group]
lassign [group_rows $gate_cells] gate_rows gate_width
lassign [group_rows $flop_cells] flop_rows flop_width
set gate_area [group_area $gate_cells]
set flop_area [group_area $flop_cells]
puts [format "layout: spares: gate group of %d cells, %.1f um2, %.2f um wide on two rows" \
    [llength $gate_cells] $gate_area [microns $gate_width]]
puts [format "layout: spares: flop group of %d cells, %.1f um2, %.2f um wide on two rows" \
    [llength $flop_cells] $flop_area [microns $flop_width]]

# Find the free place for a group nearest a point, within a radius, on two rows
set placed_boxes {}
proc row_covers {y x0 x1} {
    if {![dict exists $::rows $y]} {
        return ""
    }
    foreach segment [dict get $::rows $y] {
        lassign $segment start end orient
        if {$start <= $x0 && $x1 <= $end} {
            return $orient
        }
    }
    return ""
}

# Offsets from a point by rising distance, ten sites by one row apart, cached by radius
set offset_lists [dict create]
proc offsets {radius} {
    if {[dict exists $::offset_lists $radius]} {
        return [dict get $::offset_lists $radius]
    }
    set x_step [expr {10 * $::site_width}]
    set steps_y [expr {int($radius / $::row_height) + 1}]
    set steps_x [expr {int($radius / $x_step) + 1}]
    set found {}
    for {set j [expr {-$steps_y}]} {$j <= $steps_y} {incr j} {
        for {set i [expr {-$steps_x}]} {$i <= $steps_x} {incr i} {
            set distance [expr {abs($i * $x_step) + abs($j * $::row_height)}]
            if {$distance <= $radius} {
                lappend found [list $distance [expr {$i * $x_step}] [expr {$j * $::row_height}]]
            }
        }
    }
    set found [lsort -integer -index 0 $found]
    dict set ::offset_lists $radius $found
    return $found
}

# Pins lie on the die's edge, so only a box near it can reach their clearance
set die [[block] getDieArea]
set edge_band [expr {$clearance + [dbu 10.0]}]
proc near_edge {box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x0 - [$::die xMin] < $::edge_band || $y0 - [$::die yMin] < $::edge_band
        || [$::die xMax] - $x1 < $::edge_band || [$::die yMax] - $y1 < $::edge_band}]
}

proc free_place {x y width radius} {
    set height [expr {2 * $::row_height}]
    set space [dbu $::group_space]
    set first_row [lindex [lsort -integer [dict keys $::rows]] 0]
    set base_y [expr {$first_row + int(round(double($y - $height / 2 - $first_row) / $::row_height)) * $::row_height}]
    set core_x0 [lindex $::core_box 0]
    set base_x [expr {$core_x0 + int(round(double($x - $width / 2 - $core_x0) / $::site_width)) * $::site_width}]
    foreach offset [offsets $radius] {
        lassign $offset distance dx dy
        set x0 [expr {$base_x + $dx}]
        set y0 [expr {$base_y + $dy}]
        set x1 [expr {$x0 + $width}]
        set lower [row_covers $y0 $x0 $x1]
        set upper [row_covers [expr {$y0 + $::row_height}] $x0 $x1]
        if {$lower eq "" || $upper eq ""} {
            continue
        }
        set box [list $x0 $y0 $x1 [expr {$y0 + $height}]]
        set clear 1
        foreach other $::forbidden {
            if {[overlaps $box $other]} {
                set clear 0
                break
            }
        }
        if {$clear && [near_edge $box]} {
            foreach other $::pin_boxes {
                if {[overlaps $box $other]} {
                    set clear 0
                    break
                }
            }
        }
        if {!$clear} {
            continue
        }
        set spaced [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y0 + $height + $space}]]
        foreach other $::placed_boxes {
            if {[overlaps $spaced $other]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            return [list $x0 $y0 $lower $upper]
        }
    }
    return {}
}

# Make one group's cells at a place, tie their inputs and hang a clock gate on its clock
set tie_nets {}
proc make_group {name rows place clock_net} {
    lassign $place x0 y0 lower upper
    set insts {}
    set counts [dict create]
    foreach row_cells $rows orient [list $lower $upper] y [list $y0 [expr {$y0 + $::row_height}]] {
        set x $x0
        foreach master_name $row_cells {
            set master [[ord::get_db] findMaster $master_name]
            regsub {^sg13g2_} $master_name {} kind
            regsub {_[0-9]+$} $kind {} kind
            if {$master_name eq $::flop_master} {
                set kind flop
            } elseif {$master_name eq $::gate_master} {
                set kind clock_gate
            } elseif {$master_name eq $::tie_low} {
                set kind tie_lo
            } elseif {$master_name eq $::tie_high} {
                set kind tie_hi
            }
            set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            dict set counts $kind [expr {$index + 1}]
            set inst_name $::prefix${name}_${kind}_$index
            if {$kind eq "clock_gate"} {
                set inst_name $::prefix${name}_clock_gate
            }
            set inst [odb::dbInst_create [block] $master $inst_name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend insts $inst
            set x [expr {$x + [$master getWidth]}]
        }
    }

    # Tie each input by its own pin on a tie net of at most tie_fanout pins
    set lows {}
    set highs {}
    foreach inst $insts {
        switch [[$inst getMaster] getName] \
            $::tie_low {lappend lows $inst} \
            $::tie_high {lappend highs $inst}
    }
    set low_pins {}
    set high_pins {}
    foreach inst $insts {
        set master_name [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {$master_name eq $::gate_master && [$mterm getName] eq "CLK"} {
                $iterm connect $clock_net
            } elseif {$master_name eq $::flop_master && [$mterm getName] eq "RESET_B"} {
                lappend high_pins $iterm
            } else {
                lappend low_pins $iterm
            }
        }
    }
    foreach {ties pins pin_name} [list $lows $low_pins L_LO $highs $high_pins L_HI] {
        set k 0
        foreach tie $ties {
            set net [odb::dbNet_create [block] [$tie getName]_net]
            $net setSigType SIGNAL
            [$tie findITerm $pin_name] connect $net
            foreach iterm [lrange $pins [expr {$k * $::tie_fanout}] [expr {($k + 1) * $::tie_fanout - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
            lappend ::tie_nets $net
            incr k
        }
        if {[llength $pins] > $k * $::tie_fanout} {
            error "group $name has [llength $pins] pins for [llength $ties] ties"
        }
    }

    # Keep the gates and ties as they are; flops and clock gates stay free for the tree builder
    foreach inst $insts {
        if {[[$inst getMaster] getName] ni [list $::flop_master $::gate_master]} {
            $inst setDoNotTouch 1
        }
    }
    set x1 $x0
    foreach inst $insts {
        set x1 [expr {max($x1, [[$inst getBBox] xMax])}]
    }
    lappend ::placed_boxes [list $x0 $y0 $x1 [expr {$y0 + 2 * $::row_height}]]
    return $insts
}

# Find the logic cells and their placed area on the gate grid
set logic {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [expr {[$master getWidth] * double([$master getHeight])}] [$inst getName]]
}
puts "layout: spares: [llength $logic] logic cells placed"

# Name the unit with the most logic cells within a distance of a point
proc unit_near {x y reach} {
    set counts [dict create]
    foreach cell $::logic {
        lassign $cell cx cy area name
        if {abs($cx - $x) <= $reach && abs($cy - $y) <= $reach} {
            regexp {^\\?([^.]+)} $name -> unit
            dict incr counts [string map {\\ ""} $unit]
        }
    }
    set best none
    set most 0
    dict for {unit count} $counts {
        if {$count > $most} {
            set best $unit
            set most $count
        }
    }
    return $best
}

# Lay a grid of the given pitch centred on the core
proc grid_points {pitch} {
    lassign $::core_box x0 y0 x1 y1
    set step [dbu $pitch]
    set columns [expr {int(ceil(double($x1 - $x0) / $step))}]
    set lines [expr {int(ceil(double($y1 - $y0) / $step))}]
    set start_x [expr {$x0 + (($x1 - $x0) - ($columns - 1) * $step) / 2}]
    set start_y [expr {$y0 + (($y1 - $y0) - ($lines - 1) * $step) / 2}]
    set points {}
    for {set j 0} {$j < $lines} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            lappend points [list [expr {$start_x + $i * $step}] [expr {$start_y + $j * $step}] $i $j]
        }
    }
    return [list $points $columns $lines $start_x $start_y]
}

# Place gate groups on the grid, each within half a pitch of its point
set groups {}
set gate_index 0
proc add_group {kind x y radius clock_net why} {
    set contents [expr {$kind eq "gate" ? $::gate_rows : $::flop_rows}]
    set width [expr {$kind eq "gate" ? $::gate_width : $::flop_width}]
    set place [free_place $x $y $width [dbu $radius]]
    if {$place eq ""} {
        return 0
    }
    set letter [dict get {gate g flop f ring r} $why]
    set name [format "%s%03d" $letter [llength [lsearch -all -index 0 $::groups $letter]]]
    set insts [make_group $name $contents $place $clock_net]
    lassign $place x0 y0
    set width [expr {$kind eq "gate" ? $::gate_width : $::flop_width}]
    lappend ::groups [list $letter $name [expr {$x0 + $width / 2}] [expr {$y0 + $::row_height}] $kind [llength $insts]]
    return 1
}

lassign [grid_points $gate_pitch] gate_points gate_columns gate_lines gate_x gate_y
set skipped 0
foreach point $gate_points {
    lassign $point x y
    if {![add_group gate $x $y [expr {$gate_pitch / 2}] NULL gate]} {
        incr skipped
    }
}
puts "layout: spares: [llength $groups] gate groups on the $gate_pitch um grid of [llength $gate_points] points, $skipped points with no free place"

# Find each logic cell's distance to the nearest group of a kind, by buckets of the grid
proc nearest_distances {letters pitch} {
    set step [dbu $pitch]
    set buckets [dict create]
    set centres {}
    foreach group $::groups {
        lassign $group letter name x y
        if {$letter ni $letters} {
            continue
        }
        dict lappend buckets "[expr {$x / $step}],[expr {$y / $step}]" [list $x $y]
        lappend centres [list $x $y]
    }
    set distances {}
    foreach cell $::logic {
        lassign $cell x y
        set bx [expr {$x / $step}]
        set by [expr {$y / $step}]
        set best inf
        for {set i -1} {$i <= 1} {incr i} {
            for {set j -1} {$j <= 1} {incr j} {
                set key "[expr {$bx + $i}],[expr {$by + $j}]"
                if {![dict exists $buckets $key]} {
                    continue
                }
                foreach centre [dict get $buckets $key] {
                    set d [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
                    if {$d < $best} {
                        set best $d
                    }
                }
            }
        }
        if {$best > $step} {
            foreach centre $centres {
                set d [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
                if {$d < $best} {
                    set best $d
                }
            }
        }
        lappend distances $best
    }
    return $distances
}

# Add a group at each logic cell still out of reach, farthest first, within the reach of that cell
# A cell with no free place within reach is listed and left, and the next is taken.
proc cover {kind letters pitch clock_net why} {
    set added 0
    set unreached {}
    while {1} {
        set distances [nearest_distances $letters $pitch]
        set worst -1
        set worst_distance 0
        foreach cell $::logic distance $distances {
            if {$distance > [dbu $pitch] && $distance > $worst_distance && ![dict exists $unreached [lindex $cell 3]]} {
                set worst $cell
                set worst_distance $distance
            }
        }
        if {$worst eq -1} {
            break
        }
        lassign $worst x y
        if {[add_group $kind $x $y $pitch $clock_net $why]} {
            incr added
        } else {
            dict set unreached [lindex $worst 3] $worst_distance
        }
    }
    puts "layout: spares: $added $kind groups added where logic was out of reach, [dict size $unreached] cells with no free place within reach"
    dict for {name distance} $unreached {
        puts [format "layout: spares:   %s %.1f um from a %s group" $name [microns $distance] $kind]
    }
}
cover gate g $gate_pitch NULL gate

# Add a gate group at the grid's inner corners where the logic is densest
# A corner is the point of a grid square farthest from its groups; the share of corners whose four
# squares hold the most logic area gets one, which halves the reach there.
set square_area [dict create]
set step [dbu $gate_pitch]
foreach cell $logic {
    lassign $cell x y area
    set i [expr {int(floor(double($x - $gate_x + $step / 2) / $step))}]
    set j [expr {int(floor(double($y - $gate_y + $step / 2) / $step))}]
    dict incr square_area "$i,$j" [expr {int($area / 1e6)}]
}
set corners {}
for {set i 0} {$i < $gate_columns - 1} {incr i} {
    for {set j 0} {$j < $gate_lines - 1} {incr j} {
        set sum 0
        foreach key [list "$i,$j" "[expr {$i + 1}],$j" "$i,[expr {$j + 1}]" "[expr {$i + 1}],[expr {$j + 1}]"] {
            if {[dict exists $square_area $key]} {
                incr sum [dict get $square_area $key]
            }
        }
        lappend corners [list $sum [expr {$gate_x + $i * $step + $step / 2}] [expr {$gate_y + $j * $step + $step / 2}]]
    }
}
set corners [lsort -integer -decreasing -index 0 $corners]
set dense_count [expr {int(round($dense_share * [llength $corners]))}]
set dense_added 0
set dense_area_limit [lindex [lindex $corners [expr {$dense_count - 1}]] 0]
set dense_units [dict create]
foreach corner [lrange $corners 0 [expr {$dense_count - 1}]] {
    lassign $corner sum x y
    if {[add_group gate $x $y [expr {$gate_pitch / 4}] NULL gate]} {
        incr dense_added
        dict incr dense_units [unit_near $x $y [expr {$step / 2}]]
    }
}
puts "layout: spares: the densest corners' groups by the unit with most cells round them: [join [lmap {unit count} [lsort -stride 2 -index 1 -integer -decreasing $dense_units] {string cat $unit " " $count}] {, }]"
puts [format "layout: spares: %d gate groups at the %d densest inner corners of %d (at least %d um2 of logic in their four squares)" \
    $dense_added $dense_count [llength $corners] $dense_area_limit]

# Place flop groups on the coarser grid, their clock gates on clk
set clock_net [[[block] findBTerm clk] getNet]
set ring_net [[[block] findBTerm ring_clk] getNet]
lassign [grid_points $flop_pitch] flop_points
set skipped 0
foreach point $flop_points {
    lassign $point x y
    if {![add_group flop $x $y [expr {$flop_pitch / 2}] $clock_net flop]} {
        incr skipped
    }
}
puts "layout: spares: [llength [lsearch -all -index 0 $groups f]] flop groups on the $flop_pitch um grid of [llength $flop_points] points, $skipped with no free place"
cover flop {f r} $flop_pitch $clock_net flop

# Place ring_clk flop groups at the middle of the ring's registers, whose new fields need staging flops
set xs {}
set ys {}
foreach iterm [$ring_net getITerms] {
    if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
if {![llength $xs]} {
    error "no ring_clk sinks found"
}
set ring_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
set ring_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
for {set k 0} {$k < $ring_flop_groups} {incr k} {
    if {![add_group flop $ring_x $ring_y [expr {$flop_pitch / 2}] $ring_net ring]} {
        error "no free place for a ring_clk flop group near [microns $ring_x] [microns $ring_y] um"
    }
}
puts [format "layout: spares: %d ring_clk flop groups at the ring registers' median place %.1f %.1f um" \
    $ring_flop_groups [microns $ring_x] [microns $ring_y]]

# Power the spares
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Count the spares by kind and hold their area to the budget
set kinds [dict create]
set spare_area 0.0
foreach inst [[block] getInsts] {
    if {![string match $prefix* [$inst getName]]} {
        continue
    }
    set master [$inst getMaster]
    dict incr kinds [$master getName]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set rise [expr {$spare_area / $core_area}]
set report [open $stage_dir/spares.rpt w]
puts $report "# Spare cells by kind, written by flow/spares.tcl"
puts $report [format "%-22s %6s %10s" master count area_um2]
foreach master_name [lsort [dict keys $kinds]] {
    set master [[ord::get_db] findMaster $master_name]
    set count [dict get $kinds $master_name]
    puts $report [format "%-22s %6d %10.1f" $master_name $count \
        [expr {$count * [microns [$master getWidth]] * [microns [$master getHeight]]}]]
}
set group_counts [lmap letter {g f r} {llength [lsearch -all -index 0 $groups $letter]}]
puts $report [format "groups gate %d, flop %d, ring_clk flop %d" {*}$group_counts]
puts $report [format "gate group %.1f um2, flop group %.1f um2" $gate_area $flop_area]
puts $report [format "spare area %.1f um2, %.3f points of the %.0f um2 core, limit %.2f points" \
    $spare_area [expr {100 * $rise}] $core_area [expr {100 * $utilization_rise_limit}]]

# Report the reach of each kind: the largest distance from a logic cell to the nearest group holding it
set gate_distances [nearest_distances g $gate_pitch]
set flop_distances [nearest_distances {f r} $flop_pitch]
foreach {title distances} [list "gate kinds" $gate_distances "flop and clock gate" $flop_distances] {
    set sorted [lsort -real $distances]
    set line [format "reach %-20s largest %.1f um, 99th percentile %.1f um, median %.1f um (Manhattan, cell centre to group centre)" \
        $title [microns [lindex $sorted end]] [microns [lindex $sorted [expr {int(0.99 * [llength $sorted])}]]] \
        [microns [lindex $sorted [expr {[llength $sorted] / 2}]]]]
    puts $report $line
    puts "layout: spares: $line"
}
close $report

# Write the reach map: each grid square's largest distance to a gate group and to a flop group
set map [open $stage_dir/spare_reach.tsv w]
puts $map "# Largest distance from a logic cell to the nearest spare group, by $gate_pitch um square, written by flow/spares.tcl"
puts $map [join {x0_um y0_um cells gate_um flop_um} "\t"]
set squares [dict create]
foreach cell $logic gate $gate_distances flop $flop_distances {
    lassign $cell x y
    set key "[expr {int(floor(double($x - [lindex $core_box 0]) / $step))}],[expr {int(floor(double($y - [lindex $core_box 1]) / $step))}]"
    if {[dict exists $squares $key]} {
        lassign [dict get $squares $key] count worst_gate worst_flop
        dict set squares $key [list [incr count] [expr {max($worst_gate, $gate)}] [expr {max($worst_flop, $flop)}]]
    } else {
        dict set squares $key [list 1 $gate $flop]
    }
}
foreach key [lsort -dictionary [dict keys $squares]] {
    lassign [split $key ,] i j
    lassign [dict get $squares $key] count worst_gate worst_flop
    puts $map [format "%.0f\t%.0f\t%d\t%.1f\t%.1f" [expr {[microns [lindex $core_box 0]] + $i * $gate_pitch}] \
        [expr {[microns [lindex $core_box 1]] + $j * $gate_pitch}] $count [microns $worst_gate] [microns $worst_flop]]
}
close $map

# Write the groups' places
set places [open $stage_dir/spare_groups.tsv w]
puts $places "# Spare groups, written by flow/spares.tcl"
puts $places [join {group kind x_um y_um cells} "\t"]
foreach group $groups {
    lassign $group letter name x y kind count
    puts $places [format "%s\t%s\t%.2f\t%.2f\t%d" $prefix$name [expr {$letter eq "r" ? "ring_flop" : $kind}] [microns $x] [microns $y] $count]
}
close $places

puts [format "layout: spares: %d cells in %d gate, %d flop and %d ring_clk flop groups, %.0f um2, utilization up %.2f points" \
    [tcl::mathop::+ {*}[dict values $kinds]] {*}$group_counts $spare_area [expr {100 * $rise}]]
puts "layout: wrote $stage_dir/spares.rpt, spare_reach.tsv and spare_groups.tsv"
if {$rise >= $utilization_rise_limit} {
    error [format "spares take %.0f um2, %.2f points of utilization, at or over the %.2f point limit" \
        $spare_area [expr {100 * $rise}] [expr {100 * $utilization_rise_limit}]]
}

save_stage wae_spares
