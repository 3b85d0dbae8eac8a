# Constraint, macro and supply checks of a placed level

source flow/scripts/common.tcl
set failures 0
proc verdict {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

# Read the constraints, counting every object that they name and that the
# design lacks
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IN_DB)
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|does nothing)} $messages]
verdict [expr {$unmatched == 0}] "constraints: $unmatched objects or exceptions that match nothing in $::env(SDC_FILE)"

# Every endpoint, input and output constrained
set setup_report $::env(REPORTS_DIR)/check_setup.[file tail $::env(SDC_FILE)].txt
check_setup -verbose > $setup_report
set file [open $setup_report]
set gaps [regexp -all -line {^Warning} [read $file]]
close $file
verdict [expr {$gaps == 0}] "check_setup: $gaps kinds of unconstrained ports or endpoints (see $setup_report)"

# Macros inside the core, on the manufacturing grid, apart, and with every
# supply pin on its net
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {if {[[$inst getMaster] isBlock]} {set inst} else continue}]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  verdict [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    "macro $name inside the core"
  lassign [$macro getOrigin] x y
  verdict [expr {$x % $grid == 0 && $y % $grid == 0}] "macro $name on the manufacturing grid"
  verdict [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}] "macro $name fixed"
  foreach other $macros {
    if {$other eq $macro || [string compare [$other getName] $name] < 0} continue
    set box2 [$other getBBox]
    set apart [expr {[$box xMax] <= [$box2 xMin] || [$box2 xMax] <= [$box xMin] || [$box yMax] <= [$box2 yMin] || [$box2 yMax] <= [$box yMin]}]
    verdict $apart "macros $name and [$other getName] apart"
  }
}

# Supply pins of cells and macros joined to VDD or VSS, and the grid whole
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "  open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict [expr {$open_supplies == 0}] "supply pins: $open_supplies not on a supply net"
foreach net {VDD VSS} {
  verdict [expr {![catch {check_power_grid -net $net -floorplanning}]}] "grid $net joins its macro pins"
}

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
