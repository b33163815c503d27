# swaps every flop of the kit for its scan twin and ties SCE to the scan enable port.
# source it in POST_FLOORPLAN_TCL, before the power grid exists, since the new
# flops get their supply from its global connections. set ::scan_enable_port first
# if the port is not scan_en. SCD stays open until scan_stitch.tcl runs.

if {![info exists ::scan_enable_port]} {
  set ::scan_enable_port scan_en
}

set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set block [ord::get_db_block]
set enable_port [$block findBTerm $::scan_enable_port]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  utl::error FLW 901 "scan enable port $::scan_enable_port is missing or has no net"
}
set enable_net [$enable_port getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# odb cannot swap masters whose pins differ, so each flop is rebuilt under its own name
foreach inst $flops {
  set name [$inst getName]
  set twin_master [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block $twin_master $name]
  foreach {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $enable_net
}

utl::info FLW 902 "swapped [llength $flops] flops for scan flops"
