# Flow settings shared by both levels

# Speed grade that the layout flow closes: its function-mode constraints
# set the 130 MHz core clock, and the 117.6 MHz configurations sign the
# same layouts with the margin that the faster clock leaves
FLOW_GRADE = _130

# Threads of every tool run, pinned so that runs repeat exactly
export THREADS ?= 4

# Kit, slow corner
# The technology and cell LEF are the flow platform's editions of the
# kit's, whose via rules and pitches the sign-off reads layouts with
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SC_LIB = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LEF = $(KIT)/sg13g2_sram/lef/$(1).lef
SRAM_LIB = $(KIT)/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib

# SRAM macros
LINK_SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
STAMP_SRAM = RM_IHPSG13_1P_512x16_c2_bm_bist
TABLE_SRAM = RM_IHPSG13_1P_256x16_c2_bm_bist

# Kit, fast and typical corners
SC_FAST_LIB = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SC_TYP_LIB = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_FAST_LIB = $(KIT)/sg13g2_sram/lib/$(1)_fast_1p32V_m55C.lib
SRAM_TYP_LIB = $(KIT)/sg13g2_sram/lib/$(1)_typ_1p20V_25C.lib

# Layout of the kit's cells and SRAMs, and the layer map of the GDS merge
SC_GDS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS = $(KIT)/sg13g2_sram/gds/$(1).gds
LAYER_TECH = $(PLATFORM_DIR)/sg13g2.lyt

# Threads of detailed routing, which peaks under 1 GB at the top
ROUTE_THREADS = 8
