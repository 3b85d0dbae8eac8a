# Port-quad partition sources and macros

rlu_quad_RTL = $(sort $(wildcard rtl/quad/*.v)) $(sort $(wildcard rtl/common/*.v))
rlu_quad_BLACKBOXES =
rlu_quad_MACROS = $(LINK_SRAM) $(STAMP_SRAM)
rlu_quad_BLOCK_LEFS =
