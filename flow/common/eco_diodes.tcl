# The router's antenna check sees neither the wires outside a level nor the metal inside an SRAM,
# which reaches up to 41% of the ratio on its own. A diode therefore goes beside every gate that an
# input port drives (XTC_ECO_PORT_DIODES) and beside every SRAM input that a logic cell drives
# (XTC_ECO_SRAM_DIODES), so that each such gate is covered whatever the other level routes to it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_pins {}

# input ports, clock ports aside
if {[env_var_equals XTC_ECO_PORT_DIODES 1]} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
    if {[lsearch -glob $::env(XTC_ECO_CLOCK_PORTS) [$bterm getName]] >= 0} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict set diode_pins $iterm port
      }
    }
  }
}

# SRAM inputs, clock pins, tied pins and the pins of XTC_ECO_SRAM_DIODE_SKIP aside
if {[env_var_equals XTC_ECO_SRAM_DIODES 1]} {
  set skip [concat *_CLK [env_var_or_empty XTC_ECO_SRAM_DIODE_SKIP]]
  foreach inst [$block getInsts] {
    if {![string match $::env(XTC_ECO_MACROS) [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin_name [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $net eq "NULL"} continue
      if {[llength [lmap pattern $skip { if {[string match $pattern $pin_name]} { set pattern } else continue }]]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
      dict set diode_pins $iterm sram
    }
  }
}

# each diode starts on its pin and is legalized with every other cell held
xtc_hold_cells all
set diode_index 0
set diode_targets {}
dict for {iterm kind} $diode_pins {
  set diode [odb::dbInst_create $block $diode_master xtc_eco_diode_$diode_index]
  incr diode_index
  [$diode findITerm A] connect [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  lappend diode_targets [list $diode $iterm $kind $x $y]
}
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
xtc_release_cells
check_placement -verbose

# An SRAM's pins lie behind its halo, so its diodes have a reach of their own.
set farthest [dict create port 0 sram 0]
foreach target $diode_targets {
  lassign $target diode iterm kind x y
  set box [$diode getBBox]
  set distance [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($dbu)}]
  set reach [expr {$kind eq "sram" ? $::env(XTC_ECO_SRAM_DIODE_REACH) : $::env(XTC_ECO_DIODE_REACH)}]
  if {$distance > $reach} {
    utl::error FLW 960 "diode [$diode getName] stands $distance um from [[$iterm getInst] getName]/[[$iterm getMTerm] getName], more than $reach um"
  }
  if {$distance > [dict get $farthest $kind]} {
    dict set farthest $kind $distance
  }
}
set ports [llength [lsearch -all [dict values $diode_pins] port]]
set srams [llength [lsearch -all [dict values $diode_pins] sram]]
utl::info FLW 959 [format "%d diodes beside gates behind input ports, at most %.1f um off; %d beside SRAM inputs, at most %.1f um off" \
  $ports [dict get $farthest port] $srams [dict get $farthest sram]]
