# Picture of a layout: openroad -exit -no_splash scripts/layout_picture.tcl
# with DEF, PICTURE and, for the top, EXTRA_LEF (the slice abstract) in the environment.
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(EXTRA_LEF)]} {
  foreach lef $::env(EXTRA_LEF) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# the grid's stripes would hide the cells at this size
save_image -width 2800 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
