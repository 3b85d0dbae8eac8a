# Layout picture of a level

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Draw the outline, macros and cells, without the grid's dense straps
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
save_image -resolution $::env(RESOLUTION) $::env(OUT_PNG)
