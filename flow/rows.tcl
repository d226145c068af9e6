# Row cutting

source [file join [file dirname [info script]] keepout.tcl]
set block [ord::get_db_block]
set keepout [keepout_box $block]

# Cut the rows around every bank's halo
set halo $::env(CIR_MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

# End the rows one site short of the keep-out, which cut_rows does not see. A row's rail
# straddles its top edge, so the row right below the keep-out is cut too. The site left
# free keeps the cells' N-well and pSD, which reach 0.24 um past their outline, out of
# the corner.
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < [$keepout yMin] || [$box xMax] <= [$keepout xMin]} {
    continue
  }
  set site [$row getSite]
  set origin [$row getOrigin]
  set name [$row getName]
  set orient [$row getOrient]
  set sites [expr {([$keepout xMin] - [lindex $origin 0]) / [$row getSpacing] - 1}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
  incr trimmed
}
puts "rows: $trimmed rows end at the keep-out"
