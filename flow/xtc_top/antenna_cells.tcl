# The partition's abstract carries no antenna areas, so the router can't see the gates behind its
# input pins nor judge the wires into the gates that it drives. A diode goes beside every partition
# input pin and beside every gate input that a partition output drives. Links between facing
# partitions get none here, since the channel between them has no rows; the partition's own diode
# beside each gate behind its input pins covers them.
# hooks are sourced inside a procedure, so the procedure below reaches these as globals
global block diode_master diodes targets
set targets {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc xtc_add_diode {net x y} {
  global block diode_master diodes targets
  set inst [odb::dbInst_create $block $diode_master "xtc_diode_$diodes"]
  lappend targets [list $inst $x $y]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr diodes
}

foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock] || ![string match u_part_* [$partition getName]]} continue
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "clk"} continue
    if {[$net isDoNotTouch]} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      xtc_add_diode $net [$box xMin] [$box yMin]
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[[[$sink getInst] getMaster] isBlock] || ![$sink isInputSignal]} continue
        lassign [$sink getAvgXY] found x y
        if {$found} {
          xtc_add_diode $net $x $y
        }
      }
    }
  }
}
utl::info FLW 961 "$diodes antenna diodes at the partitions' pins"

global_connect
# the flow drops DETAIL_PLACEMENT_ARGS from this stage's environment
detailed_placement -max_displacement {1500 250}

# A diode that found no row within 50 um would only drag its net after it, across a partition at
# worst (run T7), so it goes again and the antenna check after routing judges that net.
set removed 0
foreach target $targets {
  lassign $target inst x y
  set box [$inst getBBox]
  if {abs([$box xMin] - $x) + abs([$box yMin] - $y) > 50 * $dbu} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
utl::info FLW 962 "$removed antenna diodes removed, more than 50 um from their pins"
check_placement
