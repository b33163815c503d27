# stitches every scan flop into chains by location and joins chain i to the ports
# scan_in[i] and scan_out[i], so the width of scan_in sets the chain count. source
# it in POST_GLOBAL_PLACE_SKIP_IO_TCL, once cells have a place. a synchronizer's
# first stage (a flop whose D comes from a tie cell) is always followed by the flop
# it feeds, so no chain ends on it. ::scan_band_um sets the height of the bands
# that the chains snake through (50 um).

if {![info exists ::scan_band_um]} {
  set ::scan_band_um 50
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_output_net {block flop} {
  set q [$flop findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
  }
  return [$q getNet]
}

# chain ports
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  utl::error FLW 911 "no scan_in ports"
}

# scan flops in serpentine order
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm SCD] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set band [expr {int($y / ($::scan_band_um * $dbu))}]
  set key [expr {$band % 2 ? -$x : $x}]
  lappend flops [list $band $key [$inst getName] $inst]
}
set order {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]] {
  lappend order [lindex $entry 3]
}

# synchronizer first stages and the flops they feed
set follower {}
foreach flop $order {
  set d_net [[$flop findITerm D] getNet]
  if {$d_net eq "NULL"} continue
  set tied 0
  foreach iterm [$d_net getITerms] {
    if {[$iterm isOutputSignal] && [string match "*tie*" [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} continue

  set loads {}
  set q_net [[$flop findITerm Q] getNet]
  if {$q_net ne "NULL"} {
    foreach iterm [$q_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
    dict set follower $flop [[lindex $loads 0] getInst]
  }
}
set paired [dict values $follower]
set sequence {}
foreach flop $order {
  if {$flop in $paired} continue
  lappend sequence $flop
  while {[dict exists $follower $flop]} {
    set flop [dict get $follower $flop]
    lappend sequence $flop
  }
}

# cut into chains of equal length
set total [llength $sequence]
set chains {}
set start 0
for {set c 0} {$c < $chain_count} {incr c} {
  set end [expr {($c + 1) * $total / $chain_count}]
  while {$end < $total && [dict exists $follower [lindex $sequence [expr {$end - 1}]]]} {
    incr end
  }
  lappend chains [lrange $sequence $start [expr {$end - 1}]]
  set start $end
}

# wire SCD to the previous Q, the ends to the ports
for {set c 0} {$c < $chain_count} {incr c} {
  set chain [lindex $chains $c]
  set scan_in [$block findBTerm "scan_in\[$c\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$c\]"]
  }
  set previous [$scan_in getNet]
  foreach flop $chain {
    set scd [$flop findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      $scd disconnect
    }
    $scd connect $previous
    set previous [scan_output_net $block $flop]
  }

  set scan_out [$block findBTerm "scan_out\[$c\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  utl::info FLW 912 "scan chain $c: [llength $chain] flops"
}
