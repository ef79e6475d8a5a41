set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set parasitics [expr {[info exists ::env(FLAT_PARASITICS)] ? $::env(FLAT_PARASITICS) : "spef"}]
set clocks [expr {[info exists ::env(FLAT_CLOCKS)] ? $::env(FLAT_CLOCKS) : "propagated"}]
set rows {}

proc stop {message} {
  puts "error: $message"
  exit 1
}

proc add_row {check scope value limit result {note ""}} {
  global rows mode corner
  if {$value ne "" && (![string is double -strict $value] || !($value == $value && abs($value) < 1e12))} {
    stop "$check of $scope did not parse as a finite number: '$value'"
  }
  if {$value ne ""} {
    set value [format %.1f $value]
  }
  lappend rows [list $mode $corner $check $scope $value $limit $result $note]
}

proc judge_at_most {value limit} {
  expr {$value <= $limit ? "pass" : "FAIL"}
}

# Pins are named by their instance path, so a path's side of the hierarchy
# is the partition that its name begins with.
proc level_of {name} {
  global partition_names
  foreach partition $partition_names {
    if {[string first "$partition/" $name] == 0} {
      return $partition
    }
  }
  return top
}

proc worst_path {args} {
  set path [lindex [find_timing_paths {*}$args -sort_by_slack] 0]
  if {$path eq ""} {
    return {}
  }
  list [get_property $path slack] \
    "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}

proc report_tns_value {side} {
  with_output_to_variable text [list report_tns -$side -digits 3]
  if {![regexp "tns\\s+$side\\s+(\\S+)" $text -> value] || ![string is double -strict $value]} {
    stop "report_tns -$side gave no figure: [string trim $text]"
  }
  return $value
}

if {$mode ni {func shift}} {
  stop "FLAT_MODE must be func or shift, not '$mode'"
}
if {$corner ni {slow fast}} {
  stop "FLAT_CORNER must be slow or fast, not '$corner'"
}
if {$clocks ni {propagated ideal}} {
  stop "FLAT_CLOCKS must be propagated or ideal, not '$clocks'"
}

# INPUT FILES
set part_netlist $::env(FLAT_PART_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
set sdc_files [concat [list $::env(FLAT_SDC)] [expr {[info exists ::env(FLAT_SDC_OVERLAY)] ? $::env(FLAT_SDC_OVERLAY) : ""}]]
foreach file [concat [list $part_netlist $top_netlist] $sdc_files] {
  if {![file isfile $file]} {
    stop "missing input $file"
  }
}

if {$parasitics eq "spef"} {
  set part_spef $::env(FLAT_PART_SPEF)
  set top_spef $::env(FLAT_TOP_SPEF)
  foreach file [list $part_spef $top_spef] {
    if {![file isfile $file]} {
      stop "no SPEF at $file (FLAT_PARASITICS=none times without parasitics, for development only)"
    }
  }
} elseif {$parasitics ne "none"} {
  stop "FLAT_PARASITICS must be spef or none, not '$parasitics'"
}

# LIBRARIES OF ONE CORNER
# Each session loads one corner, because with several loaded the timer mixes
# their clock latencies.
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set library [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
    if {[llength $library] != 1} {
      stop "expected one $group $vt $process library in $library_dir, found [llength $library]"
    }
    read_liberty $library
  }
}
read_liberty $library_dir/fakeregfile_64x64.lib

with_output_to_variable units {report_units}
if {![regexp {time\s+1ps} $units]} {
  stop "the libraries do not give picoseconds as the time unit"
}

# NETLISTS
read_verilog $part_netlist
read_verilog $top_netlist
link_design fdeq_top

set partitions [get_cells -quiet -filter "ref_name == fdeq_part" *]
set partition_names [lsort -dictionary [lmap cell $partitions {get_full_name $cell}]]
if {[llength $partition_names] != 8} {
  stop "expected eight instances of fdeq_part in fdeq_top, found [llength $partition_names]"
}
foreach cell $partitions {
  if {![get_property $cell is_hierarchical]} {
    stop "[get_full_name $cell] is not linked to the partition netlist"
  }
}

# The -filter of sta keeps nothing on a boolean property, so these are read
# one by one.
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {NULL {}}} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unlinked]} {
  stop "[llength $unlinked] instances have no library cell, first [join [lrange $unlinked 0 4] {, }]"
}

# PARASITICS
# Each partition's file is read into its own instance, and the top's nets
# join them at the partition pins.
proc read_parasitics {} {
  global top_spef part_spef partition_names
  read_spef $top_spef
  foreach partition $partition_names {
    read_spef -path $partition $part_spef
  }
}

if {$parasitics eq "spef"} {
  read_parasitics
}

# CONSTRAINTS
# read_sdc in sta stops on the escaped brackets of the SDC's scan port loop,
# so the SDC is sourced, inside a procedure to keep its variables apart.
proc read_constraints {files} {
  foreach file $files {
    source $file
  }
}

# The SDC refers each port delay to the register nearest the mean clock
# arrival. This timer takes that register's late arrival at launch and its
# early arrival at capture, with no reconvergence credit, so a path from port
# to port loses the whole early-to-late spread of that register's tree. The
# reference pin is therefore dropped and the mean arrival is added to an input
# delay and taken from an output delay instead.
proc delay_from_mean {command sign args} {
  global mean_arrivals
  set reference [lsearch -exact $args -reference_pin]
  if {$reference < 0} {
    return [$command {*}$args]
  }
  set args [lreplace $args $reference [expr {$reference + 1}]]

  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  if {![dict exists $mean_arrivals $clock]} {
    dict set mean_arrivals $clock [mean_clock_arrival $clock]
  }

  set index 0
  while {$index < [llength $args]} {
    set word [lindex $args $index]
    if {$word eq "-clock"} {
      incr index 2
    } elseif {[string index $word 0] eq "-" && ![string is double -strict $word]} {
      incr index
    } else {
      break
    }
  }
  if {![string is double -strict [lindex $args $index]]} {
    stop "no delay value in $command $args"
  }
  lset args $index [expr {[lindex $args $index] + $sign * [dict get $mean_arrivals $clock]}]
  $command {*}$args
}

# Port budgets count from the mean clock arrival over every clk register,
# the partitions' included, where the top alone counts only its own.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built [expr {$clocks eq "propagated"}]
set mean_arrivals {}
foreach {command sign} {set_input_delay 1 set_output_delay -1} {
  rename ::$command ::sdc_$command
  interp alias {} ::$command {} delay_from_mean ::sdc_$command $sign
}
read_constraints $sdc_files
foreach command {set_input_delay set_output_delay} {
  interp alias {} ::$command {}
  rename ::sdc_$command ::$command
}
dict for {clock arrival} $mean_arrivals {
  add_row port_reference $clock $arrival "" info "mean arrival that the port delays count from"
}

# The partition's own SDC is not read, so the clocks reach the partitions
# through their clk pins, and its 10% derate on the register file, which has
# a typical view only, is repeated here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
set_operating_conditions -analysis_type on_chip_variation
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# The SDC must follow the parasitics, because it measures the tree's
# arrival. Its loads are then missed by the nets that the timer has already
# reduced, until the parasitics are read again.
if {$parasitics eq "spef"} {
  read_parasitics
}

# ANNOTATION
set unannotated_limit [expr {[info exists ::env(FLAT_UNANNOTATED_LIMIT)] ? $::env(FLAT_UNANNOTATED_LIMIT) : 10}]
if {$parasitics eq "spef"} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set counts {}
  set drivers {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
      dict set counts $section $count
      dict set drivers $section {}
    } elseif {$section ne "" && [string trim $line] ne ""} {
      dict lappend drivers $section [string trim $line]
    }
  }
  foreach section {unannotated {partially unannotated}} {
    if {![dict exists $counts $section] || [dict get $counts $section] != [llength [dict get $drivers $section]]} {
      stop "report_parasitic_annotation could not be read: [string range [string trim $text] 0 200]"
    }
  }

  # A driver whose net reaches no other pin has no wire to annotate, as on
  # the register files' unused read bits.
  set missing [dict create top 0 partitions 0]
  set examples {}
  foreach section {unannotated {partially unannotated}} {
    foreach name [dict get $drivers $section] {
      # A top port is its own net, and sta finds no net of a port object.
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        set others 1
      } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
        set others 0
      } else {
        stop "report_parasitic_annotation named $name, which is not in the design"
      }
      if {$section eq "unannotated" && ($net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] <= $others)} {
        continue
      }
      dict incr missing [expr {[level_of $name] eq "top" ? "top" : "partitions"}]
      if {[llength $examples] < 5} {
        lappend examples $name
      }
    }
  }
  set total [expr {[dict get $missing top] + [dict get $missing partitions]}]
  add_row unannotated top [dict get $missing top] "" info
  add_row unannotated partitions [dict get $missing partitions] "" info
  add_row unannotated all $total "<= $unannotated_limit" [judge_at_most $total $unannotated_limit] [join $examples {, }]
} else {
  add_row unannotated all "" "<= $unannotated_limit" skipped "development run without parasitics"
}

# SETUP AND HOLD
# Besides the worst path overall, the worst paths into and out of the
# partitions and those inside them are shown, because only flat timing sees
# both sides of a partition pin.
set partition_inputs [get_pins -filter "direction == input" [lmap name $partition_names {string cat $name /*}]]
set partition_outputs [get_pins -filter "direction == output" [lmap name $partition_names {string cat $name /*}]]
set inside_registers {}
foreach cell [all_registers -cells] {
  if {[level_of [get_full_name $cell]] ne "top"} {
    lappend inside_registers $cell
  }
}

foreach {check side} {setup max hold min} {
  set worst [worst_path -path_delay $side]
  if {![llength $worst]} {
    stop "no timed $check path"
  }
  lassign $worst slack ends
  add_row ${check}_wns all $slack ">= 0" [expr {$slack >= 0 ? "pass" : "FAIL"}] $ends
  add_row ${check}_tns all [report_tns_value $side] "" info

  foreach {scope selection} [list \
    "into partitions" [list -through $partition_inputs] \
    "out of partitions" [list -through $partition_outputs] \
    "inside partitions" [list -from $inside_registers -to $inside_registers]] {
    set worst [worst_path -path_delay $side {*}$selection]
    if {[llength $worst]} {
      add_row ${check}_wns $scope [lindex $worst 0] "" info [lindex $worst 1]
    } else {
      add_row ${check}_wns $scope "" "" info "no path"
    }
  }
}

# PORT TO PORT
# No input of the block may reach an output without a register between, so
# that chip integration can budget every port against the clock alone.
set port_paths [find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] -unconstrained \
  -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
set port_ends [lmap path $port_paths {
  string cat [get_full_name [get_property $path startpoint]] " -> " [get_full_name [get_property $path endpoint]]
}]
add_row port_to_port all [llength $port_paths] "0" [expr {[llength $port_paths] == 0 ? "pass" : "FAIL"}] \
  [join [lrange $port_ends 0 4] {, }]

# PATH REPORTS
if {[info exists ::env(FLAT_REPORT)]} {
  foreach {check side} {setup max hold min} {
    with_output_to_variable text [list report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
      -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1]
    set file [open $::env(FLAT_REPORT)_$check.rpt w]
    puts $file $text
    close $file
  }
}

# CLOCK INSERTION
# A pin's latency is taken midway between its early and late arrival, so the
# 5% derates drop out. It counts from the rising edge at the clk port, and so
# holds the delay of the port's driving cell that the SDC sets.
proc midway_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

set insertion_limit 595
set skew_limit 100
set balance_limit 10
if {$clocks eq "ideal"} {
  if {$mode eq "func"} {
    add_row insertion_max partitions "" "<= $insertion_limit" skipped "ideal clocks, no tree"
    add_row insertion_skew partitions "" "<= $skew_limit" skipped "ideal clocks, no tree"
  }
  add_row clock_balance clk "" "abs <= $balance_limit" skipped "ideal clocks, no tree"
} else {
  with_output_to_variable text [list report_clock_properties clk]
  if {![regexp -line {^clk\s+\S+\s+(\S+)\s+\S+\s*$} $text -> rising_edge] || ![string is double -strict $rising_edge]} {
    stop "report_clock_properties gave no rising edge of clk: [string trim $text]"
  }

  set memory_names {}
  set clock_pins [dict create]
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
  }
  foreach cell [all_registers -cells] {
    if {[get_property $cell is_memory]} {
      lappend memory_names [get_full_name $cell]
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock]} {
          dict set clock_pins [get_full_name $pin] $pin
        }
      }
    }
  }

  set sinks [dict create]
  set unclocked {}
  dict for {name pin} $clock_pins {
    set latency [midway_arrival $pin]
    if {$latency eq ""} {
      lappend unclocked $name
      continue
    }
    set group [expr {[file dirname $name] in $memory_names ? "memories" : "registers"}]
    dict lappend sinks [list [level_of $name] $group] [expr {$latency - $rising_edge}]
  }
  if {[llength $unclocked]} {
    stop "[llength $unclocked] clock pins have no clk arrival, first [lindex $unclocked 0]"
  }

  set all_partitions {}
  set all_memories {}
  foreach level [concat $partition_names top] {
    if {![dict exists $sinks [list $level registers]]} {
      stop "no clk registers found in $level"
    }
    set latencies [dict get $sinks [list $level registers]]
    if {$level ne "top"} {
      lappend all_partitions {*}$latencies
      if {[dict exists $sinks [list $level memories]]} {
        lappend all_memories {*}[dict get $sinks [list $level memories]]
      }
    }
    if {$mode eq "func"} {
      set maximum [tcl::mathfunc::max {*}$latencies]
      set minimum [tcl::mathfunc::min {*}$latencies]
      add_row insertion_max $level $maximum "" info "[llength $latencies] registers"
      add_row insertion_skew $level [expr {$maximum - $minimum}] "" info
    }
  }

  if {$mode eq "func"} {
    set maximum [tcl::mathfunc::max {*}$all_partitions]
    set minimum [tcl::mathfunc::min {*}$all_partitions]
    set skew [expr {$maximum - $minimum}]
    add_row insertion_max partitions $maximum "<= $insertion_limit" [judge_at_most $maximum $insertion_limit] \
      "[llength $all_partitions] registers"
    add_row insertion_min partitions $minimum "" info
    add_row insertion_skew partitions $skew "<= $skew_limit" [judge_at_most $skew $skew_limit]
    if {[llength $all_memories]} {
      set maximum [tcl::mathfunc::max {*}$all_memories]
      add_row insertion_max "partition memories" $maximum "<= $insertion_limit" [judge_at_most $maximum $insertion_limit] \
        "[llength $all_memories] clock pins"
    }
  }

  # CLOCK BALANCE
  # Both means take the midway rising arrival above, over registers only, so
  # the memories stay out on both sides. The tree is the same in shift mode,
  # where the clock gates are held open, and the row is judged there as well.
  set top_latencies [dict get $sinks {top registers}]
  set top_mean [expr {[tcl::mathop::+ {*}$top_latencies] / double([llength $top_latencies])}]
  set partition_mean [expr {[tcl::mathop::+ {*}$all_partitions] / double([llength $all_partitions])}]
  set balance [expr {$top_mean - $partition_mean}]
  add_row clock_mean top $top_mean "" info "[llength $top_latencies] registers"
  add_row clock_mean partitions $partition_mean "" info "[llength $all_partitions] registers"
  add_row clock_balance clk $balance "abs <= $balance_limit" [expr {abs($balance) <= $balance_limit ? "pass" : "FAIL"}] \
    "top mean minus partition mean"
}

# RESULTS
set failed 0
puts [format "%-6s %-5s %-15s %-19s %10s %8s %-8s %s" mode corner check scope "value ps" limit result note]
foreach row $rows {
  puts [format "%-6s %-5s %-15s %-19s %10s %8s %-8s %s" {*}$row]
  if {[lindex $row 6] in {FAIL skipped}} {
    set failed 1
  }
}

if {[info exists ::env(FLAT_RESULT)]} {
  set file [open $::env(FLAT_RESULT) w]
  foreach row $rows {
    puts $file [join $row \t]
  }
  puts $file [join [list $mode $corner complete "" "" "" [expr {$failed ? "FAIL" : "pass"}] ""] \t]
  close $file
}

exit $failed
