# Keep-out lookup

# Return the placement blockage that holds the die's north-east corner
proc keepout_box {block} {
  set die [$block getDieArea]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      return $box
    }
  }
  error "no keep-out blockage at the north-east corner"
}
