# Parasitics of each timing corner

# Capacitance factor of each corner on one nominal extraction, as the
# capacitance units of the sign-off's SPEF files show
set spef_corner_scales {slow 1.12 typ 1.0 fast 0.88}

# Copy a SPEF file with every capacitance, coupling included, scaled
proc scale_spef {in out factor} {
  set source [open $in]
  set target [open $out w]
  set section ""
  while {[gets $source line] >= 0} {
    if {[regexp {^(\*\S+)} $line -> keyword]} {
      set section $keyword
      if {[regexp {^(\*D_NET\s+\S+\s+)(\S+)$} $line -> head total]} {
        set line $head[format %.6g [expr {$total * $factor}]]
      }
    } elseif {$section eq "*CAP" && [regexp {^(\d+\s.*\s)(\S+)$} $line -> head value]} {
      set line $head[format %.6g [expr {$value * $factor}]]
    }
    puts $target $line
  }
  close $source
  close $target
}

# Write each corner's file as PREFIX<corner>.spef
proc write_corner_spefs {nominal prefix} {
  foreach {corner factor} $::spef_corner_scales {
    scale_spef $nominal $prefix$corner.spef $factor
    puts "parasitics of the $corner corner, capacitance x $factor: $prefix$corner.spef"
  }
}

# Give the vias the technology LEF's resistance, which the sign-off's
# extraction takes. The platform's RC settings give them a tenth of it,
# which left the parasitics, the partition's timing views and the flat
# timing with under a quarter of the nets' resistance
proc lef_via_resistance {} {
  set lef [open $::env(TECH_LEF)]
  set layer ""
  set type ""
  foreach line [split [read $lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set type ""
    }
    regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type
    if {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
      puts [format "via %s: %.1f ohm" $layer $ohms]
    }
  }
  close $lef
}

# Extract the routed layout once and time each corner on its own copy of
# the parasitics, written as PREFIX<corner>.spef
proc read_corner_parasitics {prefix} {
  extract_parasitics
  write_spef ${prefix}nominal.spef
  write_corner_spefs ${prefix}nominal.spef $prefix
  foreach corner {slow fast} {
    read_spef -corner $corner $prefix$corner.spef
  }
}
