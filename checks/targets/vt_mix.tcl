if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    error "no readable database in ODB"
}
read_db $::env(ODB)

# Fillers, decaps and taps (LEF classes CORE SPACER and CORE WELLTAP) and
# blocks are left out of the count.
set counts [dict create SL 0 L 0 R 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
        set flavor other
    }
    dict incr counts $flavor
}
puts "vt $counts"
