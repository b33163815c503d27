# The L's notch is held by obstructions that the database reserves for a polygonal die, and the
# flow's final step deletes every obstruction before it writes the DEF, which stops on those
# (ODB-1111, run T10). The reserved ones stay.
rename odb::dbObstruction_destroy odb::xtc_obstruction_destroy
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    odb::xtc_obstruction_destroy $obstruction
  }
}

# The tree's own buffers and the clock gates' delay buffers share their names with nets
# (gate_delay_22202), which the netlist readers refuse, so such a net takes a suffix.
set renamed 0
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
utl::info FLW 995 "$renamed nets renamed apart from instances of the same name"
