source [file join [file dirname [info script]] clock_root.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc is_register {inst} {
  regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]
}

# The cell behind a net, looking back through buffers and inverters.
proc source_cell {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# The ports and pins that a net reaches, looking forward through buffers and
# inverters, as pairs of kind and object.
proc load_pins {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      lappend found [list port $bterm]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_buffer [$iterm getInst]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}

# SYNCHRONISER FIRST STAGES
# A flop that samples a register of another clock domain and feeds only the
# next flop of its own domain is a synchroniser's first stage. It stays a
# plain flop off the chains, because a scan mux or a scan output on it would
# break the synchroniser's structure for the crossing check.
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set source [source_cell [[$inst findITerm D] getNet]]
  if {$source eq "NULL" || ![is_register $source]} continue
  set source_root [clock_root [[$source findITerm CLK] getNet]]
  if {$source_root eq $root} continue

  set loads [load_pins [[$inst findITerm QN] getNet]]
  if {[llength $loads] != 1} continue
  lassign [lindex $loads 0] kind next
  if {$kind ne "pin"} continue
  if {[[$next getMTerm] getName] ne "D" || [clock_root [[[$next getInst] findITerm CLK] getNet]] ne $root} continue

  dict set first_stages [$inst getName] $source_root
  puts "scan swap: [$inst getName] stays plain, first stage of a synchroniser from $source_root to $root"
}

# SWAP FLOPS FOR SCAN FLOPS
# DFFHQN and SDFH share their clock, data and output pins, so each flop is
# rebuilt under its own name with the same nets, and its scan enable joins
# scan_en. The scan inputs stay open until the chains are stitched. A flop
# inside a placement guide goes back into the guide's group, which the
# rebuilt instance would otherwise lose.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] {SDFH\1} scan_name]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $first_stages $name]} {
    continue
  }
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 20 "[$master getName] has no scan twin $scan_name"
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}

puts "scan swap: $swapped flops replaced by scan flops, [dict size $first_stages] synchroniser first stages kept plain"
if {$swapped == 0} {
  utl::error FLW 21 "no flop was swapped for a scan flop"
}
