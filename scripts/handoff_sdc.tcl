set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set step $::env(HANDOFF_STEP)
set handoff_sdc $::env(HANDOFF_SDC)
set record $::env(HANDOFF_RECORD)

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

if {$step ni {write compare}} {
  stop "HANDOFF_STEP must be write or compare, not '$step'"
}
if {$mode ni {func shift}} {
  stop "HANDOFF_MODE must be func or shift, not '$mode'"
}

# The hand-off SDC keeps the port drivers, which the project SDC leaves out
# for the timing views.
if {[info exists ::env(TIMING_VIEW)]} {
  stop "TIMING_VIEW is set, so the SDC would be written without its port drivers"
}

# LIBRARIES OF ONE CORNER
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set library [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
    if {[llength $library] != 1} {
      stop "expected one $group $vt $process library in $library_dir, found [llength $library]"
    }
    read_liberty $library
  }
}
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}

# NETLIST
read_verilog $::env(HANDOFF_NETLIST)
link_design $design

set spef $::env(HANDOFF_SPEF)

if {$step eq "write"} {
  # PROJECT CONSTRAINTS
  # The port budgets count from the mean clock arrival of the routed tree,
  # so the parasitics come first. They are read again after the SDC,
  # because the nets that the timer reduced before set_load keep the old
  # load until then.
  read_spef $spef
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(PROJECT_SDC)
  set_propagated_clock [all_clocks]
  read_spef $spef

  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "project constraints %s %s %s: setup %.3f ps, hold %.3f ps" $design $mode $corner $setup $hold]

  # WRITE
  set raw $handoff_sdc.raw
  write_sdc $raw
  set channel [open $raw]
  set lines [split [read $channel] \n]
  close $channel
  file delete $raw

  # The writer stamps its first line with its own build, which names a
  # source revision, so that line is dropped.
  set kept [lsearch -all -inline -not -glob $lines {# generated-by:*}]
  set channel [open $handoff_sdc w]
  puts -nonewline $channel [join $kept \n]
  close $channel

  # STAND-ALONE
  set number 0
  foreach line $kept {
    incr number
    foreach word {/opt /var /work /tmp source build/} {
      if {[string first $word $line] >= 0} {
        stop "line $number of the written SDC holds '$word': [string range $line 0 160]"
      }
    }
    if {[regexp {^set_(input|output)_delay } $line] && ![string match "* -reference_pin *" $line]} {
      stop "line $number of the written SDC has a port delay without its reference pin: [string range $line 0 160]"
    }
  }

  set channel [open $record w]
  puts $channel [list $setup $hold]
  close $channel
  exit 0
}

# HAND-OFF CONSTRAINTS
read_sdc $handoff_sdc
read_spef $spef

set channel [open $record]
lassign [read $channel] project_setup project_hold
close $channel

set tolerance 0.5  ;# ps
set failed 0
foreach {check project written} [list setup $project_setup [worst_slack -max] hold $project_hold [worst_slack -min]] {
  set difference [expr {abs($written - $project)}]
  set result [expr {$difference <= $tolerance ? "pass" : "FAIL"}]
  if {$result eq "FAIL"} {
    set failed 1
  }
  puts [format "%-9s %-5s %-7s %-5s project %9.3f ps  hand-off %9.3f ps  difference %6.3f ps  %s" \
    $design $mode $corner $check $project $written $difference $result]
}
exit $failed
