# the partitions' chains are wired to scan_in and scan_out in the RTL, group 0 first. only the
# bits after the four partitions' belong to the top's own flops, and only those are stitched here.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {50 * $dbu}]

proc xtc_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc xtc_loads {net} {
  set loads {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc xtc_is_buffer {inst} {
  string match "sg13g2_buf_*" [[$inst getMaster] getName]
}

# own chain ports
set partition_chains 0
foreach mterm [[[$block findInst u_part_0] getMaster] getMTerms] {
  if {[string match "scan_in*" [$mterm getName]]} {
    incr partition_chains
  }
}
set first [expr {4 * $partition_chains}]
set chain_count 0
while {[$block findBTerm "scan_in\[[expr {$first + $chain_count}]\]"] ne "NULL"} {
  incr chain_count
}
if {$partition_chains == 0 || $chain_count == 0} {
  utl::error FLW 961 "no scan ports for the top's own chains after $partition_chains partition chains"
}

# each chain is a wedge seen from the scan ports, out along one half and back along the other in
# 50 um bands, so that both of its ends stay near the south edge.
set origin_x 0.0
set origin_y 0.0
for {set c 0} {$c < $chain_count} {incr c} {
  foreach name [list "scan_in\[[expr {$first + $c}]\]" "scan_out\[[expr {$first + $c}]\]"] {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set origin_x [expr {$origin_x + ([$box xMin] + [$box xMax]) / 4.0 / $chain_count}]
    set origin_y [expr {$origin_y + ([$box yMin] + [$box yMax]) / 4.0 / $chain_count}]
  }
}

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm SCD] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set dx [expr {$x - $origin_x}]
  set dy [expr {$y - $origin_y}]
  lappend flops [list [expr {atan2($dy, $dx)}] [expr {int(hypot($dx, $dy) / $band)}] [$inst getName] $inst]
}
set flops [lsort -real -index 0 [lsort -index 2 $flops]]

proc xtc_sweep {flops direction} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [lindex $flop 1] $flop
  }
  set order {}
  set forward 1
  foreach radius [lsort -integer $direction [dict keys $bands]] {
    set sorted [lsort -real -index 0 [dict get $bands $radius]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    foreach flop $sorted {
      lappend order [lindex $flop 3]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

set total [llength $flops]
set wedges {}
for {set c 0} {$c < $chain_count} {incr c} {
  set low [expr {$c * $total / $chain_count}]
  set high [expr {($c + 1) * $total / $chain_count}]
  set middle [expr {($low + $high) / 2}]
  lappend wedges [concat [xtc_sweep [lrange $flops $low [expr {$middle - 1}]] -increasing] \
                         [xtc_sweep [lrange $flops $middle [expr {$high - 1}]] -decreasing]]
}

# a synchronizer's first stage (D from a tie cell) is always followed by the flop it feeds
set follower {}
foreach wedge $wedges {
  foreach flop $wedge {
    set driver [xtc_driver [[$flop findITerm D] getNet]]
    if {$driver eq "" || ![string match "*tie*" [[[$driver getInst] getMaster] getName]]} continue
    set loads [xtc_loads [[$flop findITerm Q] getNet]]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
      dict set follower $flop [[lindex $loads 0] getInst]
    }
  }
}
set paired [dict values $follower]
set chains {}
foreach wedge $wedges {
  set chain {}
  foreach flop $wedge {
    if {$flop in $paired} continue
    lappend chain $flop
    while {[dict exists $follower $flop]} {
      set flop [dict get $follower $flop]
      lappend chain $flop
    }
  }
  lappend chains $chain
}

# chain heads: the port's input buffer if buffer_ports gave it one
for {set c 0} {$c < $chain_count} {incr c} {
  set index [expr {$first + $c}]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $previous
  }
  set loads [xtc_loads $previous]
  if {[llength $loads] == 1 && [xtc_is_buffer [[lindex $loads 0] getInst]]} {
    set previous [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }

  foreach flop [lindex $chains $c] {
    set scd [$flop findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      $scd disconnect
    }
    $scd connect $previous
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
    }
    set previous [$q getNet]
  }

  # chain tail: into the port's output buffer, whose tie cell goes
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set port_net [$scan_out getNet]
  set driver [xtc_driver $port_net]
  if {$driver ne "" && [xtc_is_buffer [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
  } else {
    set input ""
  }
  set tied [expr {$input eq "" ? $port_net : [$input getNet]}]
  set tie [xtc_driver $tied]
  if {$input eq ""} {
    # A tied port keeps no output buffer through synthesis, and the repair after placement then
    # leaves the port on the last flop's net and buffers the flop's functional loads instead
    # (five ports of run T14). The chain's tail gets a buffer of its own at the port.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "scan_out_buffer_$index"]
    set buffered [odb::dbNet_create $block "scan_out_buffered_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $buffered
    $scan_out disconnect
    $scan_out connect $buffered
    set box [[lindex [$scan_out getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  } else {
    $input disconnect
    $input connect $previous
  }
  if {$tie ne "" && [string match "*tie*" [[[$tie getInst] getMaster] getName]] && [llength [xtc_loads $tied]] == 0
      && [llength [$tied getBTerms]] == 0} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tied
  }
  utl::info FLW 962 "scan chain $index: [llength [lindex $chains $c]] flops"
}
