# Pins of wae

# Read the release order along each edge
set order_file [open $flow_dir/pin_order.txt]
set edge_order [dict create]
set pin_shape [dict create]
foreach line [split [read $order_file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] != 5} {
        error "pin_order.txt: unparsed line: $line"
    }
    lassign $line edge name layer width height
    dict lappend edge_order $edge $name
    dict set pin_shape $name [list $layer $width $height]
}
close $order_file

# Spread each group at two tracks from its centre, on the tracks of its pin layer
# Metal3 tracks step 0.42 um up the east and west edges and Metal2 tracks 0.48 um along the south edge.
set group_edge {west left east right south_west bottom south_gap bottom}
set edge_track {left 0.42 right 0.42 bottom 0.48}
dict for {group names} $pin_groups {
    set edge [dict get $group_edge $group]
    set ordered [lmap name [dict get $edge_order $edge] {
        expr {$name in $names ? $name : [continue]}
    }]
    if {[llength $ordered] != [llength $names]} {
        set missing [lmap name $names {expr {$name in $ordered ? [continue] : $name}}]
        error "pins of group $group not on the $edge edge in pin_order.txt: $missing"
    }
    set track [dict get $edge_track $edge]
    set pitch [expr {2.0 * $track}]
    set first [expr {[dict get $pin_centres $group] - ([llength $ordered] - 1) * $pitch / 2.0}]
    set first [expr {round($first / $track) * $track}]
    set index 0
    foreach name $ordered {
        lassign [dict get $pin_shape $name] layer width height
        set along [expr {$first + $index * $pitch}]
        switch $edge {
            left {set location [list [expr {$width / 2.0}] $along]}
            right {set location [list [expr {$die_width - $width / 2.0}] $along]}
            bottom {set location [list $along [expr {$height / 2.0}]]}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
        incr index
    }
    puts [format "layout: pins %s from %.2f to %.2f on the %s edge" $group $first \
        [expr {$first + ([llength $ordered] - 1) * $pitch}] $edge]
}
