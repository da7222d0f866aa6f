# usage: QT_QPA_PLATFORM=offscreen LAYOUT_DEF=<def> LAYOUT_IMAGE=<png>
# [LAYOUT_GRID_IMAGE=<png>] openroad -exit scripts/layout_image.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x34.lef
read_def $::env(LAYOUT_DEF)

# without a window the display controls are out of reach, so each picture
# names its options, and they carry over to the next one
set pixels [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 1800}]
set resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]] / $pixels}]

# cells, macros and signal wires
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/names false} \
  -display_option {{Shape Types/Pin Names} false} \
  -display_option {Instances/Physical/Welltap false} \
  -display_option {Instances/Physical/Endcap false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(LAYOUT_IMAGE)

# supply grid
if {[info exists ::env(LAYOUT_GRID_IMAGE)]} {
  set options {}
  foreach layer {M1 M2 M3 M4 M6 M7} {
    lappend options -display_option [list Layers/$layer false]
  }
  save_image -resolution $resolution {*}$options \
    -display_option {Misc/Instances/names false} \
    -display_option {{Shape Types/Pin Names} false} \
    -display_option {Nets/Power true} \
    -display_option {Nets/Ground true} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {{Misc/Scale bar} true} \
    $::env(LAYOUT_GRID_IMAGE)
}
