# Timing view of the routed partition at one corner

source flow/scripts/common.tcl
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IN_DB)
read_spef $::env(SPEF_FILE)

# Read the constraints without the port drivers, behind the built tree
set timing_view 1
read_constraints

# Write the view of this corner
file mkdir [file dirname $::env(OUT_LIB)]
write_timing_model -library_name [file rootname [file tail $::env(OUT_LIB)]] $::env(OUT_LIB)
