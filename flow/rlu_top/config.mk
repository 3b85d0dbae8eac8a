# Top level sources, macros and the hardened partition

rlu_top_RTL = $(sort $(wildcard rtl/top/*.v)) $(rlu_quad_RTL)
rlu_top_BLACKBOXES = rlu_quad
rlu_top_MACROS = $(TABLE_SRAM)
rlu_top_BLOCK_LEFS = $(BUILD)/rlu_quad/views/rlu_quad.lef
rlu_top_VIEW_LIBS = $(BUILD)/rlu_quad/views/rlu_quad_slow.lib
rlu_top_FAST_VIEW_LIBS = $(BUILD)/rlu_quad/views/rlu_quad_fast.lib
rlu_top_BLOCK_GDS = $(BUILD)/rlu_quad/final/final.gds
