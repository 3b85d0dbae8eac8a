# Netlist of a checkpoint

source flow/scripts/common.tcl
load_checkpoint
write_verilog $::env(OUT_NETLIST)

# Copy without the scan outputs, for equivalence against the RTL, whose
# scan outputs are tied low until the chains are stitched
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog [file rootname $::env(OUT_NETLIST)].noscan.v
