# ============================================================================
# layout_image.tcl : PNG picture of a placed or routed level
# ============================================================================

# Environment: IMAGE_DEF, IMAGE_PNG, IMAGE_LEFS (macro and partition LEFs),
# PLATFORM_DIR, IMAGE_WIDTH (pixels)
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells, macros, pins and signal wires, without the supply straps that would
# hide them
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
