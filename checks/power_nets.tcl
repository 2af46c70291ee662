# Netlist connectivity for the power split

set layout $::env(POWER_LAYOUT)
set out $::env(POWER_NETS)

# read the layout, a database or a DEF on the kit's LEFs
if {[string match *.odb $layout]} {
    read_db $layout
} else {
    foreach lef [split $::env(POWER_LEFS)] { read_lef $lef }
    read_def $layout
}
set block [ord::get_db_block]
if {$block eq "NULL"} { error "no block in $layout" }

# write one line per instance, then one per pin on a net
set file [open $out w]
set instances 0
foreach inst [$block getInsts] {
    puts $file "I\t[$inst getName]\t[[$inst getMaster] getName]"
    incr instances
}
set pins 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        puts $file "P\t$name\t[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]\t[$iterm getIoType]"
        incr pins
    }
    foreach bterm [$net getBTerms] {
        puts $file "B\t$name\t[$bterm getName]\t[$bterm getIoType]"
    }
}
puts $file "END\t$instances\t$pins"
close $file
puts "power_nets: $instances instances, $pins pins to $out"
