# Layout picture

source $::env(PNR_SETTINGS)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PNR_PICTURE_DEF)

# Draw cells and macros under the M9 straps, without lower layers or fill
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    lappend options -display_option [list Layers/$layer false]
}
foreach {control visible} {
    Nets/Signal false
    Nets/Clock false
    Instances/Physical/Fill\ cell false
    Misc/Scale\ bar true
} {
    lappend options -display_option [list $control $visible]
}
save_image -width $::env(PNR_PICTURE_WIDTH) {*}$options $::env(PNR_PICTURE)
