# Timing view of a routed level at one corner

source flow/scripts/common.tcl
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IN_DB)
read_spef $::env(SPEF_FILE)

# Read the constraints without the port drivers, because the chip's own
# cells drive these pins and the view would count a buffer twice. The top's
# constraints set the drivers whatever the session, so the command is
# skipped here
set timing_view 1
rename set_driving_cell ""
proc set_driving_cell {args} {}
read_constraints

# Write the view of this corner
file mkdir [file dirname $::env(OUT_LIB)]
write_timing_model -library_name [file rootname [file tail $::env(OUT_LIB)]] $::env(OUT_LIB)
