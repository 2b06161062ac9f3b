# Layout picture

# read the layout, with the abstracts of its macros
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(MACRO_LEFS)]} {
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}
read_def $::env(DEF)

# draw it without the supply nets, which would hide the cells
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
