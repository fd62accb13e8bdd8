set platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms/asap7]
foreach name {ODB NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
read_db $::env(ODB)

# netlist without the physical cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
file mkdir [file dirname $::env(NETLIST)]
write_verilog -remove_cells $physical $::env(NETLIST)

# placement parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    source [file join $platform liberty_suppressions.tcl]
    foreach library [glob [file join $platform lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*]] {
        read_liberty $library
    }
    source [file join $platform setRC.tcl]
    estimate_parasitics -placement -spef_file $::env(SPEF)
}
