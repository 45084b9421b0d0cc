set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)

# clock wires alone, over the cells and the slice outlines
save_image -resolution 0.6 \
  -display_option {Layers/* false} \
  -display_option {Layers/M1 true} \
  -display_option {Layers/M4 true} \
  -display_option {Layers/M5 true} \
  -display_option {Layers/M6 true} \
  -display_option {Layers/M7 true} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Clock true} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Blockages false} \
  $::env(PICTURE)

# the routed top: signal wires, the M9 straps and the slice outlines
save_image -resolution 1.2 \
  -display_option {Layers/* true} \
  -display_option {Nets/Signal true} \
  -display_option {Nets/Clock true} \
  -display_option {Nets/Power true} \
  -display_option {Nets/Ground true} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE_FINAL)
