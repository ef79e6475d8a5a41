set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# SWAP FLOPS FOR SCAN FLOPS
# DFFHQN and SDFH share their clock, data and output pins, so each flop is
# rebuilt under its own name with the same nets, and its scan enable joins
# scan_en. The scan inputs stay open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] {SDFH\1} scan_name]} {
    continue
  }
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 20 "[$master getName] has no scan twin $scan_name"
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops replaced by scan flops"
if {$swapped == 0} {
  utl::error FLW 21 "no flop was swapped for a scan flop"
}
