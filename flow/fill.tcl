# Metal fill

source [file dirname [info script]]/common.tcl

puts "layout: reading $::env(DB_IN)"
read_db $::env(DB_IN)
set tech [[ord::get_db] getTech]
set die [[block] getDieArea]

# Fill the routing layers from Metal1 to TopMetal1, which leaves TopMetal2 to the chip
set fill_bottom Metal1
set fill_top TopMetal1
set bottom_level [[$tech findLayer $fill_bottom] getRoutingLevel]
set top_level [[$tech findLayer $fill_top] getRoutingLevel]
set fill_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $bottom_level
            && [$layer getRoutingLevel] <= $top_level} {
        lappend fill_layers $layer
    }
}
set fill_names [lmap layer $fill_layers {$layer getName}]
puts "layout: fill: layers [join $fill_names {, }]"

# Keep fill off the outline by the kit's fill-to-metal space (MFil.c, TM1Fil.c)
# The chip's own metal may run right up to the block's edge.
set outline_space 0.42
set top_outline_space 3.0

# Take each layer's shapes and spacing from the platform's fill rules
# They hold only names, numbers and lists, so a plain string map turns the JSON into a Tcl dict.
set rules_in [open $platform/fill.json]
set platform_rules [lindex [string map {: " " , " " \[ "{" \] "}" \" ""} [read $rules_in]] 0]
close $rules_in
proc layer_rules {name} {
    set layers [dict get $::platform_rules layers]
    if {![dict exists $layers $name]} {
        error "$::platform/fill.json has no rules for $name"
    }
    return [dict get $layers $name]
}

# Find the keep-out: the box that is blocked on every keep-out layer
set keepout_boxes {}
foreach obstruction [[block] getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {[$layer getName] eq [lindex $keepout_layers 0] && ![$obstruction isFillObstruction]} {
        set box [$obstruction getBBox]
        lappend keepout_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $keepout_boxes] != 1} {
    error "expected one [lindex $keepout_layers 0] blockage for the keep-out, found [llength $keepout_boxes]"
}
set keepout_box [lindex $keepout_boxes 0]
foreach name [lrange $keepout_layers 1 end] {
    set found 0
    foreach obstruction [[block] getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $name
                && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout_box} {
            set found 1
        }
    }
    if {!$found} {
        error "the keep-out is not blocked on $name"
    }
}

# Find the keep-out's halo from the placement blockage round it
lassign $keepout_box keepout_x0 keepout_y0 keepout_x1 keepout_y1
set halo_found 0
foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    set margins [list [expr {$keepout_x0 - [$box xMin]}] [expr {$keepout_y0 - [$box yMin]}] \
        [expr {[$box xMax] - $keepout_x1}] [expr {[$box yMax] - $keepout_y1}]]
    if {[tcl::mathfunc::min {*}$margins] > 0 && [tcl::mathfunc::max {*}$margins] == [tcl::mathfunc::min {*}$margins]} {
        set halo_found [microns [lindex $margins 0]]
    }
}
set halo [dict get $keepout halo]
if {abs($halo_found - $halo) > 0.001} {
    error "the placement blockage round the keep-out gives a halo of $halo_found um, the floorplan's setting is $halo um"
}
set no_fill_box [list [expr {$keepout_x0 - [dbu $halo]}] [expr {$keepout_y0 - [dbu $halo]}] \
    [expr {$keepout_x1 + [dbu $halo]}] [expr {$keepout_y1 + [dbu $halo]}]]
puts [format "layout: fill: keep-out %.2f %.2f to %.2f %.2f, with its %.1f um halo kept free on every layer" \
    {*}[lmap value $keepout_box {microns $value}] $halo]

# Block fill over the keep-out with its halo, and round the block's pins
# The router's own blockages do not stop fill, so fill obstructions stand in for the fill run alone.
set fill_obstructions {}
foreach layer $fill_layers {
    lappend fill_obstructions [odb::dbObstruction_create [block] $layer {*}$no_fill_box]
}
foreach bterm [[block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni $fill_names} {
                continue
            }
            set space [dbu [dict get [layer_rules [$layer getName]] non-opc space_to_non_fill]]
            lappend fill_obstructions [odb::dbObstruction_create [block] $layer \
                [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
                [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
        }
    }
}
foreach obstruction $fill_obstructions {
    $obstruction setFillObstruction
}
puts "layout: fill: [llength $fill_obstructions] fill blockages over the keep-out and the pins"

# Fill Metal1 to Metal5 at the kit's fill-to-metal space (MFil.c), then fill the gaps with narrower shapes
# The platform's rules keep fill 1.0 um from metal, which left every 800 um window of these layers under
# the kit's 25%. Its shape and fill spacing go first, and the narrow shapes then take what is left at the
# kit's fill spacing (MFil.b). TopMetal1 keeps the platform's rules, which meet its minimum.
set metal_space 0.42
set narrow_shapes {{1.0 5.0} {1.0 2.0}}
set narrow_space 0.42

# Fill the gaps between wires last with shapes along each layer's routing direction, down to the kit's
# 1.0 um square (MFil.a1)
# With release 2.3's registers the first two passes left Metal2 at 34.63% and Metal3 at 34.94% of the
# outline, under the kit's 35% (MFil.j). The narrow shapes stand upright, across Metal3's wires, and
# few of them fit the short gaps between Metal2's wire ends.
set slot_shapes_vertical {{1.0 3.0} {1.0 1.0}}
set slot_shapes_horizontal {{3.0 1.0} {2.0 1.0} {1.0 1.0}}

# Pack the first pass on Metal2 and Metal3 at the kit's fill spacing too
# With release 2.4's write histories the three passes left Metal2 at 34.62% and Metal3 at 34.29% of
# the outline. The platform's 1.2 um between its 2 x 5 um shapes gives half the density of 0.42 um in
# open ground, and those layers' highest windows stay under 40%.
set packed_layers {Metal2 Metal3}

# Write a rules file for one layer and one pass, and fill the layer inside the outline less its space
proc fill_pass {layer pass shapes space_to_fill space_to_non_fill} {
    set name [$layer getName]
    set rules [layer_rules $name]
    set space [dict get $::edge_space $name]
    set entry [format {"%s": {"name": "%s", "layer": %s, "datatype": %s, "space_to_outline": %s, "non-opc": %s}} \
        $name $name [dict get $rules layer] [dict get $rules datatype] $space \
        [format {{"datatype": %s, "width": [%s], "height": [%s], "space_to_fill": %s, "space_to_non_fill": %s}} \
            [dict get $rules non-opc datatype] [join [lmap shape $shapes {lindex $shape 0}] ", "] \
            [join [lmap shape $shapes {lindex $shape 1}] ", "] $space_to_fill $space_to_non_fill]]
    set rules_file $::stage_dir/fill_${name}_$pass.json
    set out [open $rules_file w]
    puts $out "{\"layers\": {$entry}}"
    close $out
    set die $::die
    density_fill -rules $rules_file -area [list \
        [expr {[microns [$die xMin]] + $space}] [expr {[microns [$die yMin]] + $space}] \
        [expr {[microns [$die xMax]] - $space}] [expr {[microns [$die yMax]] - $space}]]
}

# Fill each layer, Metal1 to Metal5 in two passes
set edge_space {}
foreach layer $fill_layers {
    set name [$layer getName]
    dict set edge_space $name [expr {$name eq $fill_top ? $top_outline_space : $outline_space}]
    set platform_shapes [dict get [layer_rules $name] non-opc]
    set shapes [lmap width [dict get $platform_shapes width] height [dict get $platform_shapes height] {
        list $width $height
    }]
    if {$name eq $fill_top} {
        fill_pass $layer 1 $shapes [dict get $platform_shapes space_to_fill] [dict get $platform_shapes space_to_non_fill]
    } else {
        set first_space [expr {$name in $packed_layers ? $narrow_space : [dict get $platform_shapes space_to_fill]}]
        fill_pass $layer 1 $shapes $first_space $metal_space
        fill_pass $layer 2 $narrow_shapes $narrow_space $metal_space
        if {[$layer getDirection] eq "HORIZONTAL"} {
            fill_pass $layer 3 $slot_shapes_horizontal $narrow_space $metal_space
        } else {
            fill_pass $layer 3 $slot_shapes_vertical $narrow_space $metal_space
        }
    }
}

# Take the fill blockages away again, so that the layout keeps only its own
foreach obstruction $fill_obstructions {
    odb::dbObstruction_destroy $obstruction
}

# Count the fill by layer, and any shape that breaks the keep-out, the outline or an SRAM
set macro_boxes {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set macro_layers {}
foreach master $sram_masters {
    foreach obstruction [[[ord::get_db] findMaster $master] getObstructions] {
        dict set macro_layers [[$obstruction getTechLayer] getName] 1
    }
}
proc overlap {a b} {
    return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
        && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}
set counts {}
set areas {}
foreach layer $fill_layers {
    dict set counts [$layer getName] 0
    dict set areas [$layer getName] 0.0
}
set faults {}
foreach fill [[block] getFills] {
    set name [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    if {![dict exists $edge_space $name]} {
        lappend faults "fill on $name"
        continue
    }
    dict incr counts $name
    dict set areas $name [expr {[dict get $areas $name] + double([$rect dx]) * [$rect dy]}]
    set space [dbu [dict get $edge_space $name]]
    if {[overlap $box $no_fill_box]} {
        lappend faults "fill on $name in the keep-out or its halo"
    } elseif {[$rect xMin] - [$die xMin] < $space || [$rect yMin] - [$die yMin] < $space
            || [$die xMax] - [$rect xMax] < $space || [$die yMax] - [$rect yMax] < $space} {
        lappend faults "fill on $name within [microns $space] um of the outline"
    } elseif {[dict exists $macro_layers $name]} {
        foreach macro $macro_boxes {
            if {[overlap $box $macro]} {
                lappend faults "fill on $name over an SRAM"
                break
            }
        }
    }
}

# Report the fill by layer
set outline_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
set report [open $stage_dir/fill.rpt w]
puts $report [format "%-10s %8s %12s %8s" layer shapes area_um2 outline]
foreach layer $fill_layers {
    set name [$layer getName]
    set area [microns [microns [dict get $areas $name]]]
    set line [format "%-10s %8d %12.0f %7.2f%%" $name [dict get $counts $name] $area \
        [expr {100.0 * $area / $outline_area}]]
    puts $report $line
    puts "layout: fill: $line"
}
close $report
puts "layout: wrote $stage_dir/fill.rpt"

save_stage wae

# Stop on fill where it must not be, after saving the layout for a look
if {[llength $faults]} {
    set kinds [lsort -unique $faults]
    error "[llength $faults] fill shapes break the fill rules: [join [lrange $kinds 0 5] {; }]"
}
