# Macro clock pins that the routed tree leaves after their read registers
#
# macro_clocks.tcl places each macro's clock buffer on the tree from the
# placement estimate. Once routed and extracted, a macro whose clock pins lead
# the earliest register that captures its read data by less than the margin
# below, at either corner, has its buffer's input moved one level up the
# register tree, and only the two nets whose pins changed are routed again.
# Run by clock.tcl, which then checks the slack of the result. The session
# starts from the ECO's last database, so running it again gives the same
# result.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(FRINGE_ROOT) flow flow_constraints.tcl]
::load_constrained 5_4_eco_final.odb
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

read_spef -corner slow $results/5_4_eco_final.spef.max
read_spef -corner fast $results/5_4_eco_final.spef.min
orfs_write_sdc $results/5_5_clock.sdc
source [file join $::env(FRINGE_ROOT) flow clock_arrival.tcl]

set lead_margin 20e-12
set fanout_limit 8

# Lead of a macro's clock pins over its earliest read register at one corner
proc ::macro_lead {inst corner} {
  set data_pins {}
  set clock_pins {}
  foreach pin [get_pins -of_objects $inst] {
    set pin_name [get_property $pin lib_pin_name]
    if {[string match {[AB]_DOUT*} $pin_name]} {
      lappend data_pins $pin
    } elseif {$pin_name in {A_CLK B_CLK}} {
      lappend clock_pins $pin
    }
  }
  set latest ""
  foreach pin $clock_pins {
    set time [::clock_arrival $pin max $corner]
    if {$time ne "" && ($latest eq "" || $time > $latest)} {
      set latest $time
    }
  }
  set earliest ""
  foreach end [find_timing_paths -from $data_pins -path_delay max -group_path_count 1000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set register [get_cells -of_objects [get_property $end endpoint]]
    foreach pin [get_pins -of_objects $register -filter "direction == input && is_clock"] {
      set time [::clock_arrival $pin min $corner]
      if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
        set earliest $time
      }
    }
  }
  if {$latest eq "" || $earliest eq ""} {
    error "macro_clock_eco: no clock or read register arrival for [get_full_name $inst] at $corner"
  }
  return [expr {$earliest - $latest}]
}

# Macros to move, judged on the ECO's extraction
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set moves {}
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [get_full_name $inst]
  set leads {}
  set short 0
  foreach corner {slow fast} {
    set lead [::macro_lead $inst $corner]
    lappend leads [format "%s %.3f ns" $corner [expr {$lead * 1e9}]]
    if {$lead < $lead_margin} {
      set short 1
    }
  }
  puts "macro_clock_eco: $name leads its read registers by [join $leads {, }]"
  if {$short} {
    lappend moves [sta::sta_to_db_inst $inst]
  }
}

# One level up the register tree, with the router's tracks reserved
global_route -start_incremental
set touched [dict create]
foreach macro $moves {
  set buffer [$block findInst "[$macro getName]_clock_buffer"]
  if {$buffer eq "NULL"} {
    error "macro_clock_eco: no clock buffer for [$macro getName]"
  }
  set input [$buffer findITerm A]
  set net [$input getNet]
  set driver [::clock_driver $net]
  if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
    error "macro_clock_eco: no tree buffer above [$net getName] for [$macro getName]"
  }
  set upper [[[$driver getInst] findITerm A] getNet]
  set sinks [expr {[llength [$upper getITerms]] - 1}]
  if {$sinks >= $fanout_limit} {
    error "macro_clock_eco: [$upper getName] already drives $sinks sinks, no room for [$buffer getName]"
  }
  $input disconnect
  $input connect $upper
  dict set touched [$net getName] $net
  dict set touched [$upper getName] $upper
  puts "macro_clock_eco: [$buffer getName] moved from [$net getName] to [$upper getName] ($sinks sinks before)"
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "macro_clock_eco: [llength $moves] macros moved, [dict size $touched] nets routed again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_5_clock_drc.rpt -verbose 1
global_connect
check_placement -verbose

orfs_write_db $results/5_5_clock.odb
