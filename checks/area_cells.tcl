# Cell list of a layout for the area split

set layout $::env(AREA_LAYOUT)
set out $::env(AREA_CELLS)

read_db $layout
set block [ord::get_db_block]
if {$block eq "NULL"} { error "no block in $layout" }
set unit [$block getDbUnitsPerMicron]

# Write one line per instance with its master, kind, area, the net on its first output and on its first input
set file [open $out w]
puts $file [join {instance master kind area_um2 output_net net_type input_net} "\t"]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($unit * $unit)}]
    set net_name ""
    set net_type ""
    set input_name ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        if {[$iterm isOutputSignal] && $net_name eq ""} {
            set net_name [[$iterm getNet] getName]
            set net_type [[$iterm getNet] getSigType]
        } elseif {[$iterm isInputSignal] && $input_name eq ""} {
            set input_name [[$iterm getNet] getName]
        }
    }
    puts $file [join [list [$inst getName] [$master getName] [$master getType] [format %.6f $area] \
        $net_name $net_type $input_name] "\t"]
    incr count
}
puts $file "END\t$count"
close $file
puts "area_cells: $count instances of $layout to $out"
