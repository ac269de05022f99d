# Endpoints covered by each timing exception of one mode's constraints
# (openroad -exit scripts/count_exceptions.tcl from the root, with ODB, LIBS, SDC and REPORT set)

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# File and line of the constraint being read
proc location {} {
  set frame [info frame -2]
  if {![dict exists $frame file]} {
    return "(no file)"
  }
  return [file tail [dict get $frame file]]:[dict get $frame line]
}

# Object queries that match nothing
# Each pattern of a query is tried on its own, because the stock commands only
# warn for a pattern that matches nothing and go on with the others.
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list @ $command] {
    set found [sdc_@ {*}$args]
    set options [lrange $args 0 end-1]
    if {"-of_objects" ni $options && "-quiet" ni $options} {
      foreach pattern [lindex $args end] {
        if {![llength [sdc_@ -quiet {*}$options $pattern]]} {
          error "count_exceptions: [location] @ $pattern matches nothing"
        }
      }
    }
    return $found
  }]
}

# Exceptions as the constraints set them, with their file and line
# The stock command is called on a plain list, because OpenSTA reads the
# caller's frames to name the SDC line and fails on an expanded argument.
set exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis set_disable_timing set_clock_groups} {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list @ $command] {
    lappend ::exceptions [list @ [location] $args [dict get [info frame -1] cmd]]
    uplevel 1 [linsert $args 0 sdc_@]
  }]
}

source $::env(SDC)

# Pin names as patterns with counts
# Indices and generated cell numbers become *, and the instance name is cut
# to fewer levels until at most sixteen patterns remain.
proc patterns {pins} {
  foreach depth {end 2 1 0 -1} {
    set counts {}
    foreach pin $pins {
      regsub -all {\[[0-9]+\]} $pin {[*]} name
      regsub {\$[^/]*} $name {} name
      regsub {^_[0-9]+_} $name {_*_} name
      set slash [string last / $name]
      if {$slash < 0} {
        dict incr counts $name
        continue
      }
      set levels [split [string range $name 0 $slash-1] .]
      set instance [join [lrange $levels 0 $depth] .]
      if {$depth ne "end" && [llength $levels] > $depth + 1} {
        set instance [string trimleft $instance.* .]
      }
      dict incr counts $instance[string range $name $slash end]
    }
    if {[dict size $counts] <= 16} {
      break
    }
  }
  return [lsort -stride 2 -index 0 $counts]
}

# Distinct path ends of a path selection, and the clocks of the worst path to each
# The launching clock is read from the path's tag, because the timer offers
# it no other way.
proc endpoints {selection side} {
  set found {}
  set clocks {}
  set ends [find_timing_paths {*}$selection -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
  foreach end $ends {
    set path [$end path]
    dict set found [get_full_name [$path pin]] 1
    if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) [v^] } [$path tag] -> launch]} {
      error "count_exceptions: no launching clock in the path tag [$path tag]"
    }
    set capture [expr {[$end target_clk] eq "NULL" ? "none" : [get_name [$end target_clk]]}]
    dict set clocks $launch>$capture 1
  }
  return [list [dict keys $found] [lsort [dict keys $clocks]]]
}

# Every path end of the mode
set all [lindex [endpoints {} min_max] 0]

set report {}
lappend report "sdc $::env(SDC)"
lappend report "odb $::env(ODB)"
lappend report "endpoints [sta::endpoint_count] timed [llength $all]"

# Endpoints that no constrained path reaches
set timed {}
foreach pin $all {
  dict set timed $pin 1
}
set untimed {}
foreach pin [sta::endpoints] {
  if {![dict exists $timed [get_full_name $pin]]} {
    lappend untimed [get_full_name $pin]
  }
}
lappend report "untimed [llength $untimed]"
foreach {pattern count} [patterns $untimed] {
  lappend report "  $count $pattern"
}

set excepted {}
foreach exception $::exceptions {
  lassign $exception command line arguments text

  # Path selection and check side
  set selection {}
  set flags {}
  set side min_max
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
        set objects [lindex $arguments [incr i]]
        if {![llength $objects]} {
          error "count_exceptions: $line $word matches nothing in: $text"
        }
        lappend selection $word $objects
      }
      -setup {
        set side max
        lappend flags $word
      }
      -hold {
        set side min
        lappend flags $word
      }
      -comment {
        incr i
      }
    }
  }

  switch -- $command {
    set_max_delay {
      set side max
      lassign [endpoints $selection $side] pins clocks
    }
    set_min_delay {
      set side min
      lassign [endpoints $selection $side] pins clocks
    }
    set_multicycle_path {
      if {$side ne "min"} {
        set side max
      }
      lassign [endpoints $selection $side] pins clocks
    }
    set_false_path {
      # A false path hides its paths, so it is lifted while they are counted.
      unset_path_exceptions {*}$flags {*}$selection
      lassign [endpoints $selection $side] pins clocks
      eval [linsert $arguments 0 sdc_set_false_path]
    }
    set_case_analysis {
      # A constant hides every path through its pins, so it is lifted while
      # the paths from or through them are counted.
      set objects [lindex $arguments end]
      if {![llength $objects]} {
        error "count_exceptions: $line matches nothing in: $text"
      }
      unset_case_analysis $objects
      lassign [endpoints [list -through $objects] min_max] pins clocks
      eval [linsert $arguments 0 sdc_set_case_analysis]
    }
    default {
      error "count_exceptions: $line $command is not counted by this script"
    }
  }

  if {![llength $pins]} {
    error "count_exceptions: $line covers no endpoint: $text"
  }
  foreach pin $pins {
    dict set excepted $pin 1
  }
  set inside {}
  foreach pair $clocks {
    lassign [split $pair >] launch capture
    if {$launch eq $capture} {
      lappend inside $launch
    }
  }
  lappend report "exception $line $command $side endpoints [llength $pins] clocks [join $clocks ,] inside [expr {[llength $inside] ? [join $inside ,] : "none"}]"
  foreach {pattern count} [patterns $pins] {
    lappend report "  $count $pattern"
  }
}
lappend report "exceptions [llength $::exceptions] endpoints [dict size $excepted]"

set out [open $::env(REPORT) w]
puts $out [join $report \n]
close $out
