# Each SRAM's read data go straight into a capture register, which the global placer pulls 250 um
# or more toward the lanes. The register moves to its data pin, just outside the SRAM's edge, so the
# pin drives a few um of wire and the SRAM's 64 fF table limit holds; legalization follows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0

foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} continue
  set box [$sram getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    foreach sink [$net getITerms] {
      if {[$sink getInst] ne $sram} {
        lappend sinks $sink
      }
    }
    if {[llength $sinks] != 1} {
      utl::warn FLW 931 "[$net getName] has [llength $sinks] loads; its register stays where it is"
      continue
    }
    set register [[lindex $sinks 0] getInst]
    if {![[$register getMaster] isSequential]} {
      utl::warn FLW 932 "[$net getName] drives [[$register getMaster] getName], not a register"
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set width [[$register getMaster] getWidth]
    if {$y < $middle} {
      set y [expr {[$box yMin] - 2 * $row_height}]
    } else {
      set y [expr {[$box yMax] + $row_height}]
    }
    $register setLocation [expr {$x - $width / 2}] $y
    incr moved
  }
}
utl::info FLW 933 "$moved SRAM capture registers moved to their data pins"
