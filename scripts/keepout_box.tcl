# Keep-out box of the final database

source [file join [file dirname [info script]] .. flow keepout.tcl]

read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set keepout [keepout_box $block]

# Write the die and the keep-out in database units
set lines [list \
  "dbu_per_micron [$block getDbUnitsPerMicron]" \
  "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]" \
  "keepout [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]"]
set file [open $::env(KEEPOUT_BOX) w]
puts $file [join $lines \n]
close $file
puts "keepout_box: [join $lines {, }]"
