source $::env(XTC_FLOORPLAN)

# TopMetal2: east-west straps over the south arm, north-south straps over the west arm joined to
# the south arm's highest straps, and a bus of each rail along the north edge. pdngen lays a layer
# only in its preferred direction and joins nothing that crosses it the other way, so the straps,
# their vias down to TopMetal1 and the taps are drawn here.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
lassign $::floorplan(supply) strap_width strap_pitch strap_offset split_y
set half_width [expr {round($strap_width * $dbu / 2)}]

proc xtc_swire {net} {
  lindex [[[ord::get_db_block] findNet $net] getSWires] 0
}

foreach strap $::floorplan(east_west) {
  lassign $strap y net x1 x2
  set y [expr {round($y * $dbu)}]
  odb::dbSBox_create [xtc_swire $net] $top_metal2 [expr {round($x1 * $dbu)}] [expr {$y - $half_width}] \
    [expr {round($x2 * $dbu)}] [expr {$y + $half_width}] STRIPE
}
foreach bus $::floorplan(north_bus) {
  lassign $bus net x1 y1 x2 y2
  odb::dbSBox_create [xtc_swire $net] $top_metal2 {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }] STRIPE
}
foreach strap $::floorplan(north_south) {
  lassign $strap x net y1 y2
  set x [expr {round($x * $dbu)}]
  odb::dbSBox_create [xtc_swire $net] $top_metal2 [expr {$x - $half_width}] [expr {round($y1 * $dbu)}] \
    [expr {$x + $half_width}] [expr {round($y2 * $dbu)}] STRIPE
}

# west spines: each rail's westmost TopMetal1 strap in the corner square, widened
foreach spine $::floorplan(west_spine) {
  lassign $spine net centre width
  set centre [expr {round($centre * $dbu)}]
  set half_spine [expr {round($width * $dbu / 2)}]
  set widened 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal1} continue
      if {[$box xMin] > $centre || [$box xMax] < $centre || [$box yMax] > round($split_y * $dbu)} continue
      set y1 [$box yMin]
      set y2 [$box yMax]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $top_metal1 [expr {$centre - $half_spine}] $y1 [expr {$centre + $half_spine}] $y2 STRIPE
      incr widened
    }
  }
  if {$widened != 1} {
    utl::error FLW 972 "$widened TopMetal1 straps of $net at the west spine's centre, against one"
  }
}

# TopVia2 arrays, one per cut count, as large as an overlap of at most 20 um allows
global tile
set tile [expr {20 * $dbu}]
proc xtc_via2 {columns rows {cut 900} {cut_pitch 1960} {enclosure 500}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set name "xtc_topvia2_${columns}x${rows}"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $block $name]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer TopMetal1]
  $params setCutLayer [$tech findLayer TopVia2]
  $params setTopLayer [$tech findLayer TopMetal2]
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing [expr {$cut_pitch - $cut}]
  $params setYCutSpacing [expr {$cut_pitch - $cut}]
  $params setXBottomEnclosure $enclosure
  $params setYBottomEnclosure $enclosure
  $params setXTopEnclosure $enclosure
  $params setYTopEnclosure $enclosure
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  $via setViaParams $params
  return $via
}

proc xtc_cuts {length {cut 900} {cut_pitch 1960} {enclosure 500}} {
  expr {($length - 2 * $enclosure - $cut) / $cut_pitch + 1}
}

# arrays over an overlap of TopMetal1 and TopMetal2, in tiles of at most 20 um
proc xtc_via_tiles {net x1 y1 x2 y2} {
  global tile vias
  for {set tx $x1} {$tx < $x2} {incr tx $tile} {
    set tx2 [expr {min($tx + $tile, $x2)}]
    set columns [xtc_cuts [expr {$tx2 - $tx}]]
    if {$columns < 1} continue
    for {set ty $y1} {$ty < $y2} {incr ty $tile} {
      set ty2 [expr {min($ty + $tile, $y2)}]
      set rows [xtc_cuts [expr {$ty2 - $ty}]]
      if {$rows < 1} continue
      set x [expr {($tx + $tx2) / 2 / 5 * 5}]
      set y [expr {($ty + $ty2) / 2 / 5 * 5}]
      odb::dbSBox_create [xtc_swire $net] [xtc_via2 $columns $rows] $x $y STRIPE
      incr vias
    }
  }
}

# every TopMetal1 shape of a rail, the partitions' supply pins included, against its TopMetal2 straps
global tile vias
set vias 0
foreach net {VDD VSS} {
  set lower {}
  set upper {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$layer eq $top_metal1} {
        lappend lower $rect
      } elseif {$layer eq $top_metal2} {
        lappend upper $rect
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "xtc_part"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} continue
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        if {$layer eq $top_metal1} {
          lappend lower [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
  }

  # A strap that runs into its rail's bus, or into the east-west strap that it joins at the south
  # end, gets its vias there from that shape alone. Two arrays over the same TopMetal1 shape, tiled
  # from different origins, broke TopVia2's width and space rules 3,418 times in run T12.
  set bars {}
  foreach bus [concat $::floorplan(north_bus) [list $::floorplan(south_join)]] {
    lassign $bus bus_net bx1 by1 bx2 by2
    if {$bus_net eq $net} {
      lappend bars [lmap value [list $bx1 $by1 $bx2 $by2] { expr {round($value * $dbu)} }]
    }
  }

  foreach a $lower {
    lassign $a ax1 ay1 ax2 ay2
    foreach b $upper {
      lassign $b bx1 by1 bx2 by2
      set x1 [expr {max($ax1, $bx1)}]
      set x2 [expr {min($ax2, $bx2)}]
      set y1 [expr {max($ay1, $by1)}]
      set y2 [expr {min($ay2, $by2)}]
      if {[xtc_cuts [expr {$x2 - $x1}]] < 1 || [xtc_cuts [expr {$y2 - $y1}]] < 1} continue
      set spans [list [list $y1 $y2]]
      if {$b ni $bars} {
        foreach bar $bars {
          lassign $bar cx1 cy1 cx2 cy2
          if {$cx1 > $x1 || $cx2 < $x2} continue
          set clipped {}
          foreach span $spans {
            lassign $span sy1 sy2
            if {$cy2 <= $sy1 || $cy1 >= $sy2} {
              lappend clipped $span
              continue
            }
            if {$cy1 > $sy1} { lappend clipped [list $sy1 $cy1] }
            if {$cy2 < $sy2} { lappend clipped [list $cy2 $sy2] }
          }
          set spans $clipped
        }
      }
      foreach span $spans {
        lassign $span y1 y2
        if {[xtc_cuts [expr {$y2 - $y1}]] < 1} continue
        xtc_via_tiles $net $x1 $y1 $x2 $y2
      }
    }
  }
}
utl::info FLW 971 "$vias TopVia2 arrays between TopMetal1 and the TopMetal2 straps"

# the taps on the west and north edges are the supply pins
set tap_length [expr {10 * $dbu}]
foreach tap $::floorplan(taps) {
  lassign $tap net x y
  set supply [$block findNet $net]
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $supply $net]
    $bterm setIoType INOUT
    $bterm setSigType [$supply getSigType]
    $bterm setSpecial
  }
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  if {$x < $tap_length} {
    set box [list 0 [expr {$y - $half_width}] $tap_length [expr {$y + $half_width}]]
  } else {
    set top [expr {$y + $dbu}]
    set box [list [expr {$x - $half_width}] [expr {$top - $tap_length}] [expr {$x + $half_width}] $top]
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $top_metal2 {*}$box
  $bpin setPlacementStatus FIRM
}
