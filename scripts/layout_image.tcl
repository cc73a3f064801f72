# ============================================================================
# layout_image.tcl : picture of the routed layout for the documents
# ============================================================================
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)

save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
puts "picture: $::env(IMAGE)"
