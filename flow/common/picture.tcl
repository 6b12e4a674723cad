foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# congestion of a fresh global route over the layout, on the router's own layers and adjustment
set heat_map {}
if {$::env(PICTURE_CONGESTION)} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -allow_congestion
  set heat_map {
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
  }
}

# supply rails, fill and taps left out, with the layers that the level names
set hidden {}
foreach control [list Nets/Power Nets/Ground Instances/Physical/* {*}$::env(PICTURE_HIDDEN)] {
  append hidden "gui::set_display_controls {$control} visible false\n"
}

# the fitted detailed view and the heat map need the viewer, which runs these commands and closes again; the
# plain drawing is saved without it
if {$::env(PICTURE_VIEWER)} {
  gui::show "
    gui::fit
    $hidden
    gui::set_display_controls {Misc/Detailed view} visible true
    $heat_map
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_OUT)
  " false
} else {
  eval $hidden
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_OUT)
}
