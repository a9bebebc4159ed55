set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach lef [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef] {
  if {![string match "*SRAM*" $lef]} {
    read_lef $lef
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/$macro.lef
}
read_def $::env(DEF)

# placement density without the grid, which hides the cells
save_image -width 600 \
  -display_option {{Heat Maps/Placement Density} true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/M3 false} \
  -display_option {Layers/M4 false} \
  -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $::env(IMAGE)
