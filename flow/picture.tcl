# ----------------------------------------------------------------------------
# picture.tcl : placed-layout picture from a stage's DEF
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

# Cells, macros and pins, without the supply mesh over them
set options {}
set hidden {"Nets/Power" "Nets/Ground" "Instances/Physical/*"}
if {![info exists ::env(PICTURE_ROUTING)] || !$::env(PICTURE_ROUTING)} {
  lappend hidden "Shape Types/Routing/*"
}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
set png [file normalize $::env(PICTURE_PNG)]
file delete $png
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.06}]
save_image -resolution $resolution {*}$options $png
if {![file exists $png]} {
  error "picture: no image written to $png"
}
