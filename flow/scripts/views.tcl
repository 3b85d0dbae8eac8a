# Timing view of the placed partition

source flow/scripts/common.tcl
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IN_DB)

# Read the constraints without the port drivers
set timing_view 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
estimate_parasitics -placement

# Write the view of this corner
file mkdir [file dirname $::env(OUT_LIB)]
write_timing_model -library_name [file rootname [file tail $::env(OUT_LIB)]] $::env(OUT_LIB)
