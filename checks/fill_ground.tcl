# Extraction of the filled block with its fill grounded

foreach lef $::env(FILL_LEFS) {
    read_lef $lef
}
read_def $::env(FILL_DEF)
write_db $::env(FILL_DB)
if {$::env(FILL_SPEF) eq ""} {
    exit
}

# Move every fill shape onto one ground net
# The extraction reads no fill, but counts the wires of a supply net as ground beside each signal wire.
set block [ord::get_db_block]
set net [odb::dbNet_create $block FILL_GROUND]
$net setSpecial
$net setSigType GROUND
set wire [odb::dbSWire_create $net ROUTED]
set count 0
foreach fill [$block getFills] {
    set rect [$fill getRect]
    odb::dbSBox_create $wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
    incr count
}
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
puts "fill timing: $count fill shapes grounded"
if {$count == 0} {
    error "$::env(FILL_DEF) holds no fill"
}

# Extract as sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FILL_RULES)
write_spef $::env(FILL_SPEF)
