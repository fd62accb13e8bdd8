foreach name {ODB BAD_ODB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
read_db $::env(ODB)

# every LVT and RVT cell that has an SLVT twin becomes that twin
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} {
        set twin [$db findMaster ${stem}SL]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            incr swapped
        }
    }
}
puts "bad_vt: $swapped cells swapped to SLVT"
file mkdir [file dirname $::env(BAD_ODB)]
write_db $::env(BAD_ODB)
