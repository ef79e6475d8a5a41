# LIBRARIES
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# ROUTED DESIGN
# Every corner takes the one SPEF of the flow's extraction, as the final
# report and the timing views do.
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[info exists ::env(ECO_EXTRA_SDC)]} {
  foreach sdc $::env(ECO_EXTRA_SDC) {
    read_sdc $sdc
  }
}
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_parasitic_annotation

# SLVT cells are barred, because sizing would otherwise move cells to SLVT
# and raise its share.
set_dont_use "$::env(DONT_USE_CELLS) *_ASAP7_75t_SL"

source $::env(FASTROUTE_TCL)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# WORST SLACK AND LIMIT COUNTS
proc timing_figures {} {
  set figures {}
  foreach corner $::env(CORNERS) {
    dict set figures setup_${corner}_ps [format %.2f [worst_slack -max -corner $corner]]
    dict set figures hold_${corner}_ps [format %.2f [worst_slack -min -corner $corner]]
  }
  dict set figures slew_violations [sta::max_slew_violation_count]
  dict set figures capacitance_violations [sta::max_capacitance_violation_count]
  dict set figures fanout_violations [sta::max_fanout_violation_count]
  return $figures
}

set before [timing_figures]
puts "before the ECO: $before"

# CELLS BEFORE
set block [ord::get_db_block]
remove_fillers
set masters {}
set places {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
set wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set wires [$net getName] [list [$wire getLength] [$wire count]]
  }
}

# REPAIR
# Only sizing and buffering are allowed, because other moves would change
# wires of cells that are not legalized again, and a Vt swap would add to
# the SLVT share. Hold is padded only where it misses the margin. By default
# the repair also pads ends that meet it narrowly, which took 417 buffers
# for 24 misses on the partition. ECO_REPAIR_ARGS and ECO_HOLD_ARGS carry
# the router's own options for both.
set setup_margin 0
set hold_margin 0
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
set repair_limits [concat {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_vt_swap} $::env(ECO_REPAIR_ARGS)]

# repair_design runs only where a limit is broken, because it also buffers
# long wires and nets over the partitions that no limit asks for. At the
# top that cost 10 ps of setup on a database without a violation.
global_route -start_incremental
set limit_violations 0
foreach figure {slew_violations capacitance_violations fanout_violations} {
  incr limit_violations [dict get $before $figure]
}
if {$limit_violations > 0} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin {*}$repair_limits
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$repair_limits {*}$::env(ECO_HOLD_ARGS)

# CHANGED CELLS
set inserted {}
set resized {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend inserted $name
    dict set changed $name 1
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
    dict set changed $name 1
  }
}

set touched {}
set moved {}
set neighbours {}
set failure ""
if {[dict size $changed] == 0} {
  # NO CHANGE
  # The routed database is copied as it was read, fillers and all.
  global_route -end_incremental
  set routing "skipped, no cell changed"
  set router_violations -
  set after $before
  file copy -force $::env(ECO_ODB) $::env(RESULTS_DIR)/6_1_fill.odb
} else {
  # LEGALIZE NEW AND RESIZED CELLS
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # TOUCHED NETS
  # A cell that moved though it was neither new nor resized has its nets
  # routed again too.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && ![dict exists $changed $name]
        && [dict get $places $name] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
  if {[llength $moved] > 0} {
    puts "cells moved though locked: $moved"
  }
  foreach name [concat [dict keys $changed] $moved] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched [$net getName]] < 0} {
        lappend touched [$net getName]
      }
    }
  }
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  # INCREMENTAL ROUTING
  global_route -end_incremental

  # A pin without an access point (DRT-1231) can stop the router on a net
  # that was not touched. The wires of that pin's nets are destroyed too and
  # the route is run again.
  set route_args {-verbose 1}
  if {[info exists ::env(DETAILED_ROUTE_ARGS)] && $::env(DETAILED_ROUTE_ARGS) ne ""} {
    set route_args $::env(DETAILED_ROUTE_ARGS)
  }
  set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
  file delete $drc_report
  for {set attempt 1} {1} {incr attempt} {
    set route [list detailed_route -output_drc $drc_report {*}$route_args]
    if {![catch {tee -variable route_log $route} message]} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$attempt == 3 || $message ne "DRT-1231" || [llength $pins] == 0} {
      error $message
    }
    foreach {line pin} $pins {
      foreach iterm [[$block findInst [file dirname $pin]] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          if {[lsearch -exact $touched [$net getName]] < 0} {
            lappend touched [$net getName]
          }
        }
      }
    }
  }
  set routing "incremental"

  # NEIGHBOURS
  # The router may also move wires of other nets to make way.
  foreach name [dict keys $wires] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {[lsearch -exact $touched $name] < 0
        && ($wire eq "NULL" || [dict get $wires $name] ne [list [$wire getLength] [$wire count]])} {
      lappend neighbours $name
    }
  }

  # ROUTING CHECKS
  set drc_file [open $drc_report]
  set router_violations [regexp -all -line {^violation type} [read $drc_file]]
  close $drc_file
  if {$router_violations > 0} {
    set failure "the router left $router_violations violations, listed in $drc_report"
  } elseif {![design_is_routed -verbose]} {
    set failure "the ECO left nets unrouted"
  }

  # FILL AND TIMING AFTER
  if {$failure eq ""} {
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OBJECTS_DIR)/6_eco.spef
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(OBJECTS_DIR)/6_eco.spef
    }
    set after [timing_figures]
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
  } else {
    set after [dict map {figure value} $before {string cat -}]
  }
}
puts "after the ECO: $after"

# CHANGE REPORT
set report [open $::env(ECO_REPORT) w]
puts $report "kind\tname\tbefore\tafter"
dict for {figure value} $before {
  puts $report "figure\t$figure\t$value\t[dict get $after $figure]"
}
puts $report "figure\trouter_violations\t-\t$router_violations"
puts $report "routing\t$routing\t-\t-"
foreach name $inserted {
  puts $report "inserted\t$name\t-\t[[[$block findInst $name] getMaster] getName]"
}
foreach name $resized {
  puts $report "resized\t$name\t[dict get $masters $name]\t[[[$block findInst $name] getMaster] getName]"
}
foreach name $moved {
  puts $report "moved\t$name\t[dict get $places $name]\t[[$block findInst $name] getLocation]"
}
foreach name $touched {
  puts $report "net\t$name\t-\t-"
}
foreach name $neighbours {
  puts $report "neighbour\t$name\t-\t-"
}
close $report

if {$failure ne ""} {
  error $failure
}
