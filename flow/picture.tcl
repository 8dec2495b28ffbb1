set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and signal wires; supply straps and fill would hide them
save_image -resolution 0.3 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Layers/V7 false} -display_option {Layers/V8 false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $::env(PICTURE_PNG)
