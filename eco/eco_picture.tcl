# Picture of the ECO's new cells

read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# Highlight the new cells and the wires of the new nets
proc read_list {path} {
  set names {}
  set list [open $path]
  while {[gets $list name] >= 0} {
    lappend names $name
  }
  close $list
  return $names
}
set new_insts [read_list $::env(ECO_NEW_INSTS)]
set new_nets [read_list $::env(ECO_NEW_NETS)]
puts "eco_picture: [llength $new_insts] new cells, [llength $new_nets] new nets"

gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $new_insts {
    select -type Inst -name $name -highlight 0
  }
  foreach name $new_nets {
    select -type Net -name $name -highlight 1
  }
  save_image -width 1600 $::env(ECO_PICTURE)
} false
