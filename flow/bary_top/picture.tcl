# Top layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $::env(TOP_TILE_LEF)
read_def $::env(TOP_DEF)

# Draw the whole die 1000 pixels wide
# Only the wires of M7 are drawn, over the outlines of the tiles, the SRAMs and the top's cells.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}
save_image -width 1000 {*}$options $::env(TOP_PICTURE)
puts "picture: wrote $::env(TOP_PICTURE)"
