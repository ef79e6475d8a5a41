set views $::env(HANDOFF_SET)
set platform $::env(PLATFORM_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# A view of the set must read without a single warning. The kit's own files
# warn on their Liberty tables, so only their errors count.
proc read_view {name command {warnings_allowed 0}} {
  utl::teeStringBegin
  set status [catch {uplevel #0 $command} message]
  set text [utl::teeStringEnd]
  if {$status} {
    stop "$name could not be read: $message"
  }
  set complaints [lsearch -all -inline -regexp [split $text \n] {^\[(WARNING|ERROR|CRITICAL)}]
  if {!$warnings_allowed && [llength $complaints]} {
    stop "$name gave [llength $complaints] warnings, first: [lindex $complaints 0]"
  }
}

proc compare_ports {design first_name first second_name second} {
  set differences {}
  dict for {port direction} $first {
    if {![dict exists $second $port]} {
      lappend differences "$port ($direction) is in the $first_name only"
    } elseif {[dict get $second $port] ne $direction} {
      lappend differences "$port is $direction in the $first_name and [dict get $second $port] in the $second_name"
    }
  }
  dict for {port direction} $second {
    if {![dict exists $first $port]} {
      lappend differences "$port ($direction) is in the $second_name only"
    }
  }
  if {[llength $differences]} {
    stop "$design ports of the $first_name and $second_name differ in [llength $differences] places, first: [join [lrange $differences 0 4] {; }]"
  }
  puts "$design: [dict size $first] ports agree between the $first_name and $second_name"
}

# Supply pins stand in the LEF and Liberty only, so they are left out.
proc lef_ports {master} {
  set ports {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      dict set ports [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  return $ports
}

proc liberty_ports {cell} {
  set ports {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set bits [list $port]
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [$members next]
      }
      $members finish
    }
    foreach bit $bits {
      if {![$bit is_pwr_gnd]} {
        dict set ports [get_name $bit] [sta::liberty_port_direction $bit]
      }
    }
  }
  $iterator finish
  return $ports
}

# The partition is not linked here, so its ports are taken from the
# declarations of its netlist.
proc netlist_ports {file module} {
  set ports {}
  set inside 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [regexp "^module $module\\M" $line]
    } elseif {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name]} {
      if {$msb eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    } elseif {[regexp {^\s*endmodule} $line]} {
      break
    }
  }
  close $channel
  if {![dict size $ports]} {
    stop "no ports of module $module in [file tail $file]"
  }
  return $ports
}

if {$mode ni {func shift}} {
  stop "HANDOFF_MODE must be func or shift, not '$mode'"
}
if {$corner ni {slow typical fast}} {
  stop "HANDOFF_CORNER must be slow, typical or fast, not '$corner'"
}

# RUN LABEL
# The manifest's head must name the run that wrote the set. Earlier sets
# carried "unrecorded" there, which counts as no label.
set manifest $views/MANIFEST.rst
if {![file isfile $manifest]} {
  stop "missing MANIFEST.rst"
}
set channel [open $manifest]
set head [lindex [regexp -inline {^.*?\n(?=Contents\n)} [read $channel]] 0]
close $channel
set labels [regexp -all -inline -line {^:Run:(.*)$} $head]
if {[llength $labels] != 2} {
  stop "MANIFEST.rst has no run label"
}
set run [string trim [lindex $labels 1]]
if {$run eq ""} {
  stop "MANIFEST.rst has no run label"
}
if {[string tolower $run] in {unrecorded "not recorded"}} {
  stop "MANIFEST.rst has no run label (\"$run\")"
}
puts "set written by run \"$run\""

# FILES
set process [dict get {slow SS typical TT fast FF} $corner]
set kit_lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend kit_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend kit_lefs $platform/lef/fakeregfile_64x64.lef
set kit_libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set library [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
    if {[llength $library] != 1} {
      stop "expected one $group $vt $process library of the kit, found [llength $library]"
    }
    lappend kit_libraries $library
  }
}
lappend kit_libraries $platform/lib/NLDM/fakeregfile_64x64.lib

set part_lef fdeq_part/fdeq_part.lef
set part_liberty fdeq_part/fdeq_part_$corner.lib
set part_netlist fdeq_part/fdeq_part.v
set top_lef fdeq_top/fdeq_top.lef
set top_liberty fdeq_top/fdeq_top_$corner.lib
set top_netlist fdeq_top/fdeq_top.v
set top_spef fdeq_top/fdeq_top_$corner.spef
set top_sdc fdeq_top/fdeq_top_${mode}_$corner.sdc
set set_files [list fdeq_part/fdeq_part.gds $part_lef $part_liberty $part_netlist \
  fdeq_top/fdeq_top.gds $top_lef $top_liberty $top_netlist $top_spef $top_sdc]

set missing {}
foreach file $set_files {
  if {![file isfile $views/$file] || [file size $views/$file] == 0} {
    lappend missing $file
  }
}
foreach file [concat $kit_lefs $kit_libraries] {
  if {![file isfile $file]} {
    lappend missing "kit file [file tail $file]"
  }
}
if {[llength $missing]} {
  stop "missing [join $missing {, }]"
}

# PHYSICAL VIEWS
foreach lef $kit_lefs {
  read_view [file tail $lef] [list read_lef $lef] 1
}
read_view $part_lef [list read_lef $views/$part_lef]

# The top's abstract is read only to compare its pins. The top itself is
# linked from its netlist.
read_view $top_lef [list read_lef $views/$top_lef]

# TIMING VIEWS
foreach library $kit_libraries {
  read_view [file tail $library] [list read_liberty $library] 1
}
read_view $part_liberty [list read_liberty $views/$part_liberty]

utl::teeStringBegin
report_units
set units [utl::teeStringEnd]
if {![regexp {time\s+1ps} $units]} {
  stop "the libraries do not give picoseconds as the time unit"
}

# NETLIST
# The partition enters as its Liberty view, which was characterised from
# its routed netlist and parasitics, as at the top's own flow.
read_view $top_netlist [list read_verilog $views/$top_netlist]
read_view "the link of fdeq_top" {link_design fdeq_top}

set partitions {}
set unlinked {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "fdeq_part"} {
    lappend partitions [get_full_name $cell]
  }
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unlinked]} {
  stop "[llength $unlinked] instances have no Liberty cell, first [join [lrange $unlinked 0 4] {, }]"
}
if {[llength $partitions] != 8} {
  stop "expected eight instances of fdeq_part, found [llength $partitions]"
}

# PORTS
set netlist_top_ports {}
foreach port [get_ports *] {
  dict set netlist_top_ports [get_full_name $port] [get_property $port direction]
}

set top_master [[ord::get_db] findMaster fdeq_top]
if {$top_master eq "NULL"} {
  stop "$top_lef has no macro fdeq_top"
}
read_view $top_liberty [list read_liberty $views/$top_liberty]
set top_cell [get_lib_cells -quiet */fdeq_top]
if {[llength $top_cell] != 1} {
  stop "$top_liberty has no cell fdeq_top"
}

set lef_top_ports [lef_ports $top_master]
compare_ports fdeq_top LEF $lef_top_ports netlist $netlist_top_ports
compare_ports fdeq_top LEF $lef_top_ports Liberty [liberty_ports $top_cell]

set part_master [[ord::get_db] findMaster fdeq_part]
if {$part_master eq "NULL"} {
  stop "$part_lef has no macro fdeq_part"
}
set part_cell [get_lib_cells -quiet */fdeq_part]
if {[llength $part_cell] != 1} {
  stop "$part_liberty has no cell fdeq_part"
}
set lef_part_ports [lef_ports $part_master]
compare_ports fdeq_part LEF $lef_part_ports netlist [netlist_ports $views/$part_netlist fdeq_part]
compare_ports fdeq_part LEF $lef_part_ports Liberty [liberty_ports $part_cell]

# CONSTRAINTS
# Every object that the SDC names must be found, so a single warning fails.
read_view $top_sdc [list read_sdc $views/$top_sdc]

# PARASITICS
read_view $top_spef [list read_spef $views/$top_spef]

# A driver whose net reaches no other pin has no wire to annotate, as on the
# unused outputs of full adders.
set unannotated_limit $::env(HANDOFF_UNANNOTATED_LIMIT)
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set text [utl::teeStringEnd]
set unannotated {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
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
  if {$net in {"" NULL}} {
    continue
  }
  set reached [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  if {$reached > $others} {
    lappend unannotated $name
  }
}
puts "fdeq_top: [llength $unannotated] drivers of loaded nets without parasitics (limit $unannotated_limit)"
if {[llength $unannotated] > $unannotated_limit} {
  stop "[llength $unannotated] drivers of loaded nets have no parasitics, first [join [lrange $unannotated 0 4] {, }]"
}

# WORST PATHS
puts "\nSETUP, fdeq_top $mode $corner"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 2
puts "\nHOLD, fdeq_top $mode $corner"
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 2

# WORST SLACKS
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -max -digits 2
report_tns -min -digits 2
puts [format "read back fdeq_top %s %s: worst setup slack %.2f ps, worst hold slack %.2f ps" \
  $mode $corner [worst_slack -max] [worst_slack -min]]
puts "PASS fdeq_top $mode $corner"
