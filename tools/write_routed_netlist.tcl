# Netlist of the routed layout

read_db $::env(DB_IN)

# Leave out the masters without signal pins, such as fill
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
    set signals 0
    foreach pin [$master getMTerms] {
        incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}
puts "netlist: leaving out [llength $physical] masters without signal pins: [lsort $physical]"

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist: wrote $::env(NETLIST_OUT) from $::env(DB_IN)"
