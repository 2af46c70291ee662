# Abstract read-back

read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)

set master [[ord::get_db] findMaster $::env(TOP)]
if {$master eq "NULL"} {
    error "the abstract holds no macro $::env(TOP)"
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set out [open $::env(LEF_DUMP) w]

# Write size, pins and obstructions in microns
proc microns {value} {
    return [format %.4f [expr {double($value) / $::units}]]
}
proc box_fields {box} {
    return [list [[$box getTechLayer] getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
puts $out [join [list size [$master getType] [microns [$master getWidth]] [microns [$master getHeight]]] \t]
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            puts $out [join [concat pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [box_fields $box]] \t]
        }
    }
}
foreach box [$master getObstructions] {
    puts $out [join [concat obs [box_fields $box]] \t]
}
close $out
puts "views-check: read [llength [$master getMTerms]] pins of $::env(TOP) from $::env(VIEW_LEF)"
