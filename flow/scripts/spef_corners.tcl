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
