# ------------------------------------------------------------------
# layout_picture.tcl  small PNG of a placed layout
# ------------------------------------------------------------------
# Runs in openroad with QT_QPA_PLATFORM=offscreen. PICTURE_DEF names the
# placed DEF, PICTURE_LEFS the LEFs of its macros and PICTURE_PNG the
# picture, PICTURE_WIDTH its width in pixels.

set platform $::env(PLATFORM_DIR)

# technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Macros, cells and both supply nets are drawn. Signal wires, the
# rails on M1 and M2 and the instance names are left out, since at this
# size they would cover the rest.
set options {}
foreach {control visible} {
    "Nets/Signal"           false
    "Nets/Clock"            false
    "Nets/Power"            true
    "Nets/Ground"           true
    "Instances/*"           true
    "Misc/Instances/Names"  false
    "Misc/Instances/Pins"   false
    "Layers/M1"             false
    "Layers/M2"             false
    "Layers/V1"             false
    "Layers/V2"             false
} {
    lappend options -display_option [list $control $visible]
}

# layers that the level hides beyond these, as PICTURE_HIDE
if {[info exists ::env(PICTURE_HIDE)]} {
    foreach layer $::env(PICTURE_HIDE) {
        lappend options -display_option [list "Layers/$layer" false]
    }
}

# The viewer leaves out cells under about a pixel, so the layout is drawn
# at 0.2 um a pixel and then scaled down to the width asked for, which
# keeps the cells as shading.
set full [file rootname $::env(PICTURE_PNG)].full.png
file mkdir [file dirname $::env(PICTURE_PNG)]
save_image -resolution 0.2 {*}$options $full
exec magick $full -resize $::env(PICTURE_WIDTH)x -strip -colors 128 $::env(PICTURE_PNG)
file delete $full
puts "layout_picture: wrote $::env(PICTURE_PNG)"
