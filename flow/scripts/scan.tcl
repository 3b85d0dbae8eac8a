# Scan flop swap

source flow/scripts/common.tcl
load_checkpoint
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each plain flop for its scan twin, which keeps its name, pins and
# placement group, and join its scan enable; the scan data pins stay open
# until the chains are stitched after placement
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_swap $name]} continue
  set twin [[ord::get_db] findMaster [dict get $scan_swap $name]]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set inst_name [$inst getName]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops to scan flops"

# Open every clock gate in shift: a gate whose test enable synthesis tied
# low gets the scan enable
proc is_tied {net} {
  if {$net eq "NULL"} {
    return 1
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
    incr drivers
  }
  expr {$drivers == 0 && ![llength [$net getBTerms]]}
}

set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate} continue
  set test_enable [$inst findITerm SCE]
  if {[is_tied [$test_enable getNet]]} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr joined
  }
}
puts "joined the test enable of $joined clock gates to scan_en"

save_checkpoint
