# Picture of a placed layout

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory [expr {[info exists ::env(MEMORIES)] ? $::env(MEMORIES) : {fakeram7_64x256 fakeram7_64x28 fakeram_256x64}}] {
    read_lef $platform/lef/$memory.lef
}
read_def $::env(LAYOUT_DEF)

save_image -resolution 0.1 $::env(LAYOUT_IMAGE)
