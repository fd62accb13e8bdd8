# The notch makes the die rectilinear, and the database keeps a system
# obstruction for it that cannot be deleted. The final report deletes every
# routing obstruction before writing the DEF, so the system ones are skipped.
rename odb::dbObstruction_destroy ::yt_obstruction_destroy
proc odb::dbObstruction_destroy {obstruction} {
    if {![$obstruction isSystemReserved]} {
        ::yt_obstruction_destroy $obstruction
    }
}

# insert_buffer numbers its buffers and their nets from one counter, so a
# clock tree net can take the name of a buffer, which a Verilog netlist
# cannot hold. Such nets are renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "final: $renamed nets renamed apart from instances"

# supply pins of the tree's cells
# The tree's cells are kept out of the repair as do-not-touch, and
# global_connect passes over them, so those added after the last tie (the
# tree builder's buffers and the trims) are tied here.
set untied 0
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} continue
    $inst setDoNotTouch 0
    incr untied
}
global_connect
puts "final: $untied do-not-touch cells released and tied to the supplies"
