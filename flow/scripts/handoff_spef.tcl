# Parasitics of a routed level at each corner

read_db $::env(IN_DB)

# Restore the cut resistances of the technology LEF. The platform's
# setRC.tcl, which every stage sources, left a tenth of them in the
# database, and the sign-off extracts with the LEF's
set layer ""
set cut 0
set cuts 0
set lef [open $::env(TECH_LEF)]
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER (\S+)} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s+TYPE\s+CUT\s} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s+RESISTANCE ([0-9.eE+-]+)} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "cut $layer $ohms ohms"
    incr cuts
  }
}
close $lef
if {$cuts != 7} {
  error "found $cuts cut layers with a resistance in $::env(TECH_LEF), expected Cont, Via1 to Via4, TopVia1 and TopVia2"
}

# Extract once with the kit's rules, which hold one model
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(OUT_PREFIX)nominal.spef
write_spef $nominal

# Scale the capacitance of the nominal extraction for each corner
source flow/scripts/spef_corners.tcl
write_corner_spefs $nominal $::env(OUT_PREFIX)
file delete $nominal
