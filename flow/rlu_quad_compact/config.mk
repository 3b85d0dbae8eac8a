# Port-quad partition of the compact derivative: the metal-only revision's
# RTL, both patches applied to a copy, laid out in a smaller outline

rlu_quad_compact_DIR = $(BUILD)/compact/rlu_quad
rlu_quad_compact_DESIGN = rlu_quad
rlu_quad_compact_RTL = $(metal_rlu_quad_RTL)
rlu_quad_compact_BLACKBOXES =
rlu_quad_compact_MACROS = $(LINK_SRAM) $(STAMP_SRAM)
rlu_quad_compact_BLOCK_LEFS =

# Steps of the frozen partition that this level takes unchanged
rlu_quad_compact_FLOW_SHARED = flow/rlu_quad/cts.tcl flow/rlu_quad/dplace.tcl flow/rlu_quad/grid.tcl
