set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
set exceptions_read {}

proc note_exception {command operation} {
  set line [expr {[info exists ::sta::include_line] ? $::sta::include_line : "?"}]
  lappend ::exceptions_read [list "[file tail [info script]] line $line" $command]
}

# read_sdc that keeps every exception command with the objects it was given
proc read_sdc_exceptions {file} {
  foreach name $::exception_commands { trace add execution $name enter note_exception }
  try {
    read_sdc $file
  } finally {
    foreach name $::exception_commands { trace remove execution $name enter note_exception }
  }
}

proc object_names {objects} {
  lmap object $objects { expr {[catch {get_full_name $object} name] ? $object : $name} }
}

# the path options of an exception, its flags and the side of the check that it changes
proc exception_paths {command} {
  set words [lrange $command 1 end]
  set options {}
  set flags {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -from - -rise_from - -fall_from - -through - -rise_through - -fall_through - -to - -rise_to - -fall_to {
        lappend options $word [lindex $words [incr index]]
      }
      -setup - -hold - -rise - -fall { lappend flags $word }
      -comment { incr index }
    }
  }
  set setup [expr {"-setup" in $flags}]
  set hold [expr {"-hold" in $flags}]
  switch [lindex $command 0] {
    set_max_delay { set side max }
    set_min_delay { set side min }
    set_multicycle_path { set side [expr {$hold ? "min" : "max"}] }
    default { set side [expr {$setup == $hold ? "min_max" : ($setup ? "max" : "min")}] }
  }
  return [list $options $flags $side]
}

proc describe_exception {where command options} {
  set text "[lindex $command 0] ($where)"
  foreach {key objects} $options {
    set names [object_names $objects]
    append text " $key [join [lrange $names 0 2]]"
    if {[llength $names] > 3} { append text " and [expr {[llength $names] - 3}] more" }
  }
  return $text
}

# A pin of a block that the flat netlist links as a hierarchy is no startpoint or endpoint
# there, and OpenSTA drops it from -from and -to. Such a pin can only be named with -through.
proc block_endpoints {blocks} {
  set block_pins [dict create]
  foreach name [object_names [get_pins -quiet -of_objects $blocks]] { dict set block_pins $name 1 }
  set problems {}
  foreach exception $::exceptions_read {
    lassign $exception where command
    lassign [exception_paths $command] options
    foreach {key objects} $options {
      if {$key in {-through -rise_through -fall_through}} continue
      set named {}
      foreach name [object_names $objects] {
        if {[dict exists $block_pins $name]} { lappend named $name }
      }
      if {[llength $named]} {
        lappend problems "[describe_exception $where $command $options] names block pins with $key ([llength $named] of [llength $objects])"
      }
    }
  }
  return $problems
}

proc object_type {object} {
  expr {[catch {sta::object_type $object} type] ? "" : $type}
}

# A search from a clock through a pin can miss paths once other searches have run, and one from
# the clock's registers took minutes on the flat netlist. A -from list with a clock is therefore
# searched only when the exception names nothing else. Arrivals are brought up to date first,
# because a search that makes them itself with its filter took minutes as well.
proc exception_matches {options side args} {
  set search {}
  foreach {key objects} $options {
    set types [lmap object $objects { object_type $object }]
    if {$key in {-from -rise_from -fall_from} && "Clock" in $types && [llength $options] > 2} continue
    lappend search $key $objects
  }
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  return [llength [find_timing_paths {*}$search -path_delay $side -group_path_count 1 {*}$args]]
}

# Exceptions that the netlist does not hold: an empty object list, a hierarchical pin under -from
# or -to, or no path through the objects. The search never lists a false path, so each false path
# is taken out before its own search. This changes the timing, and runs last.
proc unheld_exceptions {} {
  set problems {}
  set false_paths {}
  foreach exception $::exceptions_read {
    lassign $exception where command
    lassign [exception_paths $command] options flags side
    set text [describe_exception $where $command $options]
    set held 1
    foreach {key objects} $options {
      if {![llength $objects]} {
        lappend problems "$text has no object for $key"
        set held 0
      } elseif {$key ni {-through -rise_through -fall_through}} {
        set hierarchical 0
        foreach object $objects {
          if {[object_type $object] eq "Pin" && [get_property $object is_hierarchical]} {
            incr hierarchical
          }
        }
        if {$hierarchical} {
          lappend problems "$text names hierarchical pins with $key ($hierarchical of [llength $objects])"
          set held 0
        }
      }
    }
    if {!$held} continue
    if {[lindex $command 0] eq "set_false_path"} {
      lappend false_paths [list $text $options $flags $side]
    } elseif {![exception_matches $options $side]} {
      lappend problems "$text matches no path"
    }
  }
  foreach false_path $false_paths {
    lassign $false_path text options flags side
    unset_path_exceptions {*}$flags {*}$options
    if {![exception_matches $options $side -unconstrained]} { lappend problems "$text matches no path" }
  }
  return $problems
}
