# In shift mode the links from group 4 into partition 0 and from partition 3 into group 4 have 4 ns,
# and a link's top register must then stand at its partition pin. Timing-driven placement left the
# entry stage and the control bus's registers for partition 0 a mean 1.4 mm from its pins, behind
# its own repair buffers (run T12, setup -1.0 ns after the tree). A register that drives a partition
# input loses the buffers between them and moves to the pin, and the resizer buffers its other
# loads next. Partition outputs are captured next to their pins already.
set block [ord::get_db_block]
set moved 0
set followed 0
set unbuffered {}
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "xtc_part"} continue
  foreach iterm [$partition getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    set chain {}
    set register ""
    while {$register eq ""} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] isBlock]} break
      if {[[$driver getMaster] isSequential]} {
        set register $driver
      } elseif {[string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
        lappend chain [$driver getName]
        set net [[$driver findITerm A] getNet]
      } else {
        break
      }
    }
    if {$register eq ""} continue
    lappend unbuffered {*}$chain
    lassign [$iterm getAvgXY] found x y
    $register setLocation $x $y
    incr moved
    # An enable register's data input comes from a mux that also takes its output. Left behind, the
    # mux doubles the long wires per bit (T12: 11,363 global-route overflows beside partition 0).
    set data [[$register findITerm D] getNet]
    if {$data ne "NULL" && [llength [$data getITerms]] == 2} {
      foreach other [$data getITerms] {
        if {[$other isOutputSignal] && ![[[$other getInst] getMaster] isSequential]} {
          [$other getInst] setLocation $x $y
          incr followed
        }
      }
    }
  }
}
# an empty list would strip every buffer of the design
set unbuffered [lsort -unique $unbuffered]
if {[llength $unbuffered] > 0} {
  remove_buffers {*}$unbuffered
}
utl::info FLW 958 "$moved registers moved to the partition inputs that they drive with $followed cells at their data inputs, [llength $unbuffered] buffers between them removed"
