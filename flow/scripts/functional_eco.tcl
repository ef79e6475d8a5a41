# LIBRARIES
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# ROUTED BASE
set base_dir $::env(FUNCTIONAL_ECO_BASE)
read_db $base_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base_dir/6_final.spef
}
report_parasitic_annotation

# SLVT cells are barred, as in the timing repair ECO, so that repair does
# not raise the SLVT share.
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

proc extracted_figures {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/$name.spef
  }
  return [timing_figures]
}

set before [timing_figures]
puts "before the patch: $before"

# PATCH FILE
# The system's tcllib is not on the router's own package path.
if {[info exists ::env(TCLLIBPATH)]} {
  lappend ::auto_path {*}$::env(TCLLIBPATH)
}
package require json
set patch_file [open $::env(FUNCTIONAL_ECO_PATCH)]
set patch [json::json2dict [read $patch_file]]
close $patch_file
foreach key {changed_registers new_registers removed_registers add_nets add_insts connect clock remove_insts remove_nets} {
  if {![dict exists $patch $key]} {
    dict set patch $key {}
  }
}

# BASE CELLS AND WIRES
set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers
set masters {}
set places {}
set open_inputs {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set masters $name [[$inst getMaster] getName]
  dict set places $name [$inst getLocation]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      dict set open_inputs $name/[[$iterm getMTerm] getName] 1
    }
  }
}
set wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set wires [$net getName] [list [$wire getLength] [$wire count]]
  }
}

# NAMES IN THE PATCH
# Every name is looked up before the first edit, so that a bad patch stops
# with all of its faults listed and nothing changed.
set faults {}
set new_insts {}
set new_nets {}
foreach name [dict get $patch add_nets] {
  if {[$block findNet $name] ne "NULL"} {
    lappend faults "new net $name exists already"
  }
  dict set new_nets $name 1
}
foreach entry [dict get $patch add_insts] {
  set name [dict get $entry name]
  if {[$block findInst $name] ne "NULL"} {
    lappend faults "new instance $name exists already"
  }
  if {[$db findMaster [dict get $entry master]] eq "NULL"} {
    lappend faults "master [dict get $entry master] of $name is in no library"
  }
  if {[$block findInst [dict get $entry near]] eq "NULL"} {
    lappend faults "instance [dict get $entry near], near which $name goes, does not exist"
  }
  dict set new_insts $name [dict get $entry master]
}

proc pin_fault {block db new_insts inst pin} {
  if {[dict exists $new_insts $inst]} {
    set master [$db findMaster [dict get $new_insts $inst]]
  } elseif {[$block findInst $inst] ne "NULL"} {
    set master [[$block findInst $inst] getMaster]
  } else {
    return "instance $inst does not exist"
  }
  if {$master ne "NULL" && [$master findMTerm $pin] eq "NULL"} {
    return "[$master getName] of $inst has no pin $pin"
  }
  return ""
}

foreach entry [dict get $patch connect] {
  set fault [pin_fault $block $db $new_insts [dict get $entry inst] [dict get $entry pin]]
  if {$fault ne ""} {
    lappend faults $fault
  }
  set net [dict get $entry net]
  if {![dict exists $new_nets $net] && [$block findNet $net] eq "NULL"} {
    lappend faults "net $net of [dict get $entry inst]/[dict get $entry pin] does not exist"
  }
}
foreach entry [dict get $patch clock] {
  set fault [pin_fault $block $db $new_insts [dict get $entry inst] [dict get $entry pin]]
  if {$fault ne ""} {
    lappend faults $fault
  }
  set like [$block findInst [dict get $entry like]]
  if {$like eq "NULL"} {
    lappend faults "register [dict get $entry like], whose clock [dict get $entry inst] takes, does not exist"
  } elseif {[$like findITerm CLK] eq "NULL" || [[$like findITerm CLK] getNet] eq "NULL"} {
    lappend faults "register [dict get $entry like] has no clocked CLK pin"
  }
}
foreach name [dict get $patch remove_insts] {
  if {[$block findInst $name] eq "NULL"} {
    lappend faults "instance $name, to be removed, does not exist"
  }
}
foreach name [dict get $patch remove_nets] {
  if {[$block findNet $name] eq "NULL"} {
    lappend faults "net $name, to be removed, does not exist"
  }
}
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "patch fault: $fault"
  }
  error "the patch [file tail $::env(FUNCTIONAL_ECO_PATCH)] does not fit the database: [llength $faults] faults"
}

# EDITS
# Every net whose pins change is kept in touched, so that its wires are
# routed again. dont_touch nets, such as the broadcasts, take the patch's
# pins all the same, and are marked again after the edits.
global_route -start_incremental
set fixed_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend fixed_nets [$net getName]
  }
}
set touched {}
set reconnected {}

foreach name [dict get $patch add_nets] {
  odb::dbNet_create $block $name
}

foreach entry [dict get $patch add_insts] {
  set near [$block findInst [dict get $entry near]]
  set inst [odb::dbInst_create $block [$db findMaster [dict get $entry master]] [dict get $entry name]]
  $inst setOrient [$near getOrient]
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
}

proc connect_pin {block inst_name pin net_name} {
  upvar touched touched reconnected reconnected
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  set old_name -
  if {$old ne "NULL"} {
    set old_name [$old getName]
    $iterm disconnect
    dict set touched $old_name 1
  }
  $iterm connect [$block findNet $net_name]
  dict set touched $net_name 1
  lappend reconnected [list $inst_name/$pin $old_name $net_name]
}

foreach entry [dict get $patch connect] {
  connect_pin $block [dict get $entry inst] [dict get $entry pin] [dict get $entry net]
}
set clock_nets {}
foreach entry [dict get $patch clock] {
  set clock_net [[[$block findInst [dict get $entry like]] findITerm CLK] getNet]
  dict set clock_nets [$clock_net getName] 1
  connect_pin $block [dict get $entry inst] [dict get $entry pin] [$clock_net getName]
}

set removed {}
foreach name [dict get $patch remove_insts] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
  lappend removed $name
  odb::dbInst_destroy $inst
}
foreach name [dict get $patch remove_nets] {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    puts "net $name is removed with [[$iterm getInst] getName]/[[$iterm getMTerm] getName] still on it"
    dict set touched $name 1
  }
  odb::dbNet_destroy $net
  dict unset touched $name
}
foreach name $fixed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

# SCAN
# A new plain flop becomes a scan flop and joins the chain in front of the
# nearest scan flop of its clock domain: it takes that flop's scan input and
# scan enable nets, and its output becomes that flop's scan input. First
# stages of synchronisers and flops without a scan twin stay off the chains.
# FUNCTIONAL_ECO_SCAN = 0 leaves every new flop off the chains.
source [file join [file dirname [info script]] clock_root.tcl]

proc data_source {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

set stitched {}
if {![info exists ::env(FUNCTIONAL_ECO_SCAN)] || $::env(FUNCTIONAL_ECO_SCAN)} {
  set roots {}
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $new_insts [$inst getName]]} {
      set clock_net [[$inst findITerm CLK] getNet]
      if {$clock_net eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL"} {
        continue
      }
      if {![dict exists $roots [$clock_net getName]]} {
        dict set roots [$clock_net getName] [clock_root $clock_net]
      }
      dict lappend scan_flops [dict get $roots [$clock_net getName]] $inst
    }
  }

  foreach name [dict keys $new_insts] {
    set inst [$block findInst $name]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    if {![regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] {SDFH\1} scan_name]} {
      puts "scan: $name stays off the chains, [[$inst getMaster] getName] has no scan twin"
      continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    set source [data_source [[$inst findITerm D] getNet]]
    if {$source ne "NULL" && [$source findITerm CLK] ne "NULL"
        && [clock_root [[$source findITerm CLK] getNet]] ne $root} {
      puts "scan: $name stays off the chains, first stage of a synchroniser"
      continue
    }
    if {![dict exists $scan_flops $root]} {
      puts "scan: $name stays off the chains, no chain runs on $root"
      continue
    }

    lassign [$inst getLocation] x y
    set next ""
    set best 0
    foreach flop [dict get $scan_flops $root] {
      lassign [$flop getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$next eq "" || $distance < $best} {
        set next $flop
        set best $distance
      }
    }

    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set nets [[$iterm getMTerm] getName] [[$iterm getNet] getName]
      }
    }
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect [$block findNet $net]
    }
    dict set new_insts $name $scan_name
    if {![dict exists $nets QN]} {
      odb::dbNet_create $block ${name}_scan
      connect_pin $block $name QN ${name}_scan
      dict set nets QN ${name}_scan
    }

    set next_name [$next getName]
    set scan_in [[[$next findITerm SI] getNet] getName]
    connect_pin $block $name SI $scan_in
    connect_pin $block $name SE [[[$next findITerm SE] getNet] getName]
    connect_pin $block $next_name SI [dict get $nets QN]
    lappend stitched [list $name $next_name $scan_in]
    puts "scan: $name joins the $root chain in front of $next_name, after $scan_in"
  }
}
global_connect

# OPEN INPUTS
set open_faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && ![dict exists $open_inputs $pin]} {
      lappend open_faults $pin
    }
  }
}
if {[llength $open_faults] > 0} {
  error "the patch leaves [llength $open_faults] inputs unconnected: [join $open_faults {, }]"
}

# PLACE THE NEW CELLS
# Base cells are locked, so that the legalizer finds sites for the new
# cells only in the gaps that the fillers left.
proc legalize_new_cells {block places} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
  if {[llength $moved] > 0} {
    error "[llength $moved] held cells moved in legalization: [lrange $moved 0 19]"
  }
  check_placement -verbose
}

legalize_new_cells $block $places

foreach name [dict keys $new_insts] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}

# DETAILED ROUTE
# A pin without an access point (DRT-1231) can stop the router on a net
# that was not touched. The wires of that pin's nets are destroyed too and
# the route is run again, as in the timing repair ECO.
proc route_touched {block round} {
  upvar touched touched
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set fixed [$net isDoNotTouch]
      $net setDoNotTouch 0
      odb::dbWire_destroy $wire
      $net setDoNotTouch $fixed
    }
  }
  global_route -end_incremental

  set route_args {-verbose 1}
  if {[info exists ::env(DETAILED_ROUTE_ARGS)] && $::env(DETAILED_ROUTE_ARGS) ne ""} {
    set route_args $::env(DETAILED_ROUTE_ARGS)
  }
  set drc_report $::env(REPORTS_DIR)/6_functional_eco_${round}_drc.rpt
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
          set fixed [$net isDoNotTouch]
          $net setDoNotTouch 0
          odb::dbWire_destroy [$net getWire]
          $net setDoNotTouch $fixed
          dict set touched [$net getName] 1
        }
      }
    }
  }

  set violations 0
  if {[file exists $drc_report]} {
    set drc_file [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $drc_file]]
    close $drc_file
  }
  puts "routing round $round: [dict size $touched] nets, $violations violations"
  return $violations
}

set router_violations [route_touched $block patch]
set patch_touched $touched
set repair_touched {}
set failure ""
if {$router_violations > 0} {
  set failure "the router left $router_violations violations after the patch"
} elseif {![design_is_routed -verbose]} {
  set failure "the patch left nets unrouted"
}

# REPAIR
# Only the new cells, the cells on nets that the patch changed and those
# nets may be sized or buffered. Everything else is set dont_touch for the
# repair and freed again before routing. The clock nets stay out, since the
# repair leaves clocks. Base cells are also locked during the repair,
# because resizing otherwise shifts its neighbours, so only the patch's own
# cells are resized.
set inserted {}
set resized {}
set moved {}
set patched_masters {}
set repair_routing "skipped, no cell changed"
set repair_violations -
if {$failure eq ""} {
  set patched [extracted_figures 6_functional_eco_patch]
  puts "after the patch: $patched"

  set open {}
  foreach name [dict keys $new_insts] {
    dict set open $name 1
  }
  foreach name [dict keys $touched] {
    if {![dict exists $clock_nets $name]} {
      foreach iterm [[$block findNet $name] getITerms] {
        dict set open [[$iterm getInst] getName] 1
      }
    }
  }
  set patched_masters {}
  set patched_places {}
  foreach inst [$block getInsts] {
    dict set patched_masters [$inst getName] [[$inst getMaster] getName]
    dict set patched_places [$inst getName] [$inst getLocation]
  }

  set fenced {}
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $open [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend fenced $inst
    }
    if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
      $net setDoNotTouch 1
      lappend fenced $net
    }
  }

  set setup_margin 0
  set hold_margin 0
  if {[info exists ::env(ECO_SETUP_MARGIN)]} {
    set setup_margin $::env(ECO_SETUP_MARGIN)
  }
  if {[info exists ::env(ECO_HOLD_MARGIN)]} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
  }
  set repair_limits [concat {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_vt_swap} $::env(ECO_REPAIR_ARGS)]

  global_route -start_incremental
  set limits_before 0
  set limits_after 0
  foreach figure {slew_violations capacitance_violations fanout_violations} {
    incr limits_before [dict get $before $figure]
    incr limits_after [dict get $patched $figure]
  }
  if {$limits_after > $limits_before} {
    repair_design
  }
  repair_timing -setup -setup_margin $setup_margin {*}$repair_limits
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$repair_limits {*}$::env(ECO_HOLD_ARGS)

  foreach object $fenced {
    $object setDoNotTouch 0
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $patched_masters $name]} {
      lappend inserted $name
    } elseif {[dict get $patched_masters $name] ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
  }

  if {[llength $inserted] + [llength $resized] == 0} {
    global_route -end_incremental
  } else {
    # REPAIR ROUTING
    # Only the patch's cells and the repair's may move in legalization.
    set held_places [dict filter $patched_places script {name place} {dict exists $places $name}]
    legalize_new_cells $block $held_places
    foreach name [dict keys $new_insts] {
      if {[dict get $patched_places $name] ne [[$block findInst $name] getLocation]} {
        lappend moved $name
      }
    }
    set touched {}
    foreach name [concat $inserted $resized $moved] {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] 1
        }
      }
    }
    set repair_violations [route_touched $block repair]
    set repair_touched $touched
    set repair_routing "incremental, [dict size $touched] nets"
    if {$repair_violations > 0} {
      set failure "the router left $repair_violations violations after the repair"
    } elseif {![design_is_routed -verbose]} {
      set failure "the repair left nets unrouted"
    }
  }
}

# FILL AND TIMING AFTER
if {$failure eq ""} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  set after [extracted_figures 6_functional_eco]
  write_db $::env(RESULTS_DIR)/6_1_fill.odb

  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay min -group_path_count 10 -format end
  report_checks -path_delay max

  # SLACK AT THE CHANGED PINS
  # Worst over both corners, at every data input that the patch connected.
  set pin_slacks {}
  foreach entry $reconnected {
    set pin [get_pins -quiet [lindex $entry 0]]
    if {$pin ne "" && [get_property $pin direction] eq "input" && ![dict exists $clock_nets [lindex $entry 2]]} {
      dict set pin_slacks [lindex $entry 0] [format "%.2f %.2f" [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
} else {
  set after [dict map {figure value} $before {string cat -}]
  if {![info exists patched]} {
    set patched $after
  }
}
puts "after the repair: $after"

# NEIGHBOURS
# The router may also move wires of nets that were not touched.
set neighbours {}
foreach name [dict keys $wires] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {![dict exists $patch_touched $name] && ![dict exists $repair_touched $name]
      && ($wire eq "NULL" || [dict get $wires $name] ne [list [$wire getLength] [$wire count]])} {
    lappend neighbours $name
  }
}

# CHANGE REPORT
set report [open $::env(FUNCTIONAL_ECO_REPORT) w]
puts $report "kind\tname\tbefore\tafter"
dict for {figure value} $before {
  puts $report "figure\t$figure\t$value\t[dict get $after $figure]"
}
dict for {figure value} $before {
  puts $report "before_repair\t$figure\t$value\t[dict get $patched $figure]"
}
puts $report "figure\tbase_cells_moved_by_patch\t-\t0"
puts $report "figure\tpatch_cells_moved_by_repair\t-\t[llength $moved]"
puts $report "figure\trouter_violations_patch\t-\t$router_violations"
puts $report "figure\trouter_violations_repair\t-\t$repair_violations"
puts $report "routing\trepair\t-\t$repair_routing"
foreach kind {changed_registers new_registers removed_registers} {
  foreach name [dict get $patch $kind] {
    puts $report "[string range $kind 0 end-1]\t$name\t-\t-"
  }
}
dict for {name master} $new_insts {
  puts $report "added\t$name\t-\t$master [[$block findInst $name] getLocation]"
}
foreach name $removed {
  puts $report "removed\t$name\t[dict get $masters $name]\t-"
}
foreach entry $stitched {
  puts $report "scan\t[lindex $entry 0]\t[lindex $entry 2]\t[lindex $entry 1]"
}
foreach entry $reconnected {
  puts $report "reconnected\t[lindex $entry 0]\t[lindex $entry 1]\t[lindex $entry 2]"
}
if {[info exists pin_slacks]} {
  dict for {pin slacks} $pin_slacks {
    puts $report "pin_setup_ps\t$pin\t-\t[lindex $slacks 0]"
    puts $report "pin_hold_ps\t$pin\t-\t[lindex $slacks 1]"
  }
}
foreach name $inserted {
  puts $report "inserted\t$name\t-\t[[[$block findInst $name] getMaster] getName]"
}
foreach name $resized {
  puts $report "resized\t$name\t[dict get $patched_masters $name]\t[[[$block findInst $name] getMaster] getName]"
}
foreach name $moved {
  puts $report "moved\t$name\t[dict get $patched_places $name]\t[[$block findInst $name] getLocation]"
}
foreach name [dict keys $patch_touched] {
  puts $report "net\t$name\t-\tpatch"
}
foreach name [dict keys $repair_touched] {
  puts $report "net\t$name\t-\trepair"
}
foreach name $neighbours {
  puts $report "neighbour\t$name\t-\t-"
}
close $report

if {$failure ne ""} {
  error $failure
}
