# Pins moved off their stretch

source $flow_dir/pins.tcl

# Move adr_data[0] 300 um south along the east edge and lift vtx_valid 5 um off the west edge
foreach {name dx dy} {adr_data[0] 0.0 -300.0 vtx_valid 5.0 0.0} {
    set bpin [lindex [[[block] findBTerm $name] getBPins] 0]
    set box [$bpin getBBox]
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    set width [microns [expr {[$box xMax] - [$box xMin]}]]
    set height [microns [expr {[$box yMax] - [$box yMin]}]]
    set x [expr {[microns [expr {([$box xMin] + [$box xMax]) / 2}]] + $dx}]
    set y [expr {[microns [expr {([$box yMin] + [$box yMax]) / 2}]] + $dy}]
    place_pin -pin_name $name -layer [$layer getName] -location [list $x $y] -pin_size [list $width $height]
    puts "bad pins: moved $name by $dx $dy um"
}
