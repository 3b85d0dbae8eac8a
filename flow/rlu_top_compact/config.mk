# Top level of the compact derivative, with the compact partition hardened

rlu_top_compact_DIR = $(BUILD)/compact/rlu_top
rlu_top_compact_DESIGN = rlu_top
rlu_top_compact_RTL = $(metal_rlu_top_RTL)
rlu_top_compact_BLACKBOXES = rlu_quad
rlu_top_compact_MACROS = $(TABLE_SRAM)
rlu_top_compact_BLOCK_LEFS = $(BUILD)/compact/rlu_quad/views/rlu_quad.lef
rlu_top_compact_VIEW_LIBS = $(BUILD)/compact/rlu_quad/views/rlu_quad_slow.lib
rlu_top_compact_FAST_VIEW_LIBS = $(BUILD)/compact/rlu_quad/views/rlu_quad_fast.lib
rlu_top_compact_BLOCK_GDS = $(BUILD)/compact/rlu_quad/final/final.gds

# Steps of the frozen levels that this level takes unchanged
rlu_top_compact_FLOW_SHARED = flow/rlu_top/grid.tcl flow/rlu_top/groute.tcl flow/rlu_quad/dplace.tcl
