# Placed design check for CI

set failed 0

# Record a failed check
proc fail {message} {
  global failed
  incr failed
  puts "ci_check: FAIL $message"
}

# Load both corners, the placed database and the project's SDC
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(PLACED_ODB)
read_sdc $::env(CIR_SDC_FILE)
source [file join [file dirname [info script]] set_rc.tcl]
set block [ord::get_db_block]

# Find unconstrained endpoints and other timing setup faults
puts "ci_check: timing setup"
if {![check_setup -verbose]} {
  fail "check_setup found unconstrained endpoints, unclocked registers or ports without delays"
}

# Check legal placement, with the banks inside the die and clear of each other
puts "ci_check: placement"
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}
set die [$block getDieArea]
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro [$inst getName] lies outside the die"
  }
  foreach {name other} $banks {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      fail "macros [$inst getName] and $name overlap"
    }
  }
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      fail "macro [$inst getName] lies in a placement blockage"
    }
  }
  lappend banks [$inst getName] $box
}

# Check that every supply pin reaches the grid
puts "ci_check: power grid"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

puts "ci_check: $failed failed"
exit [expr {$failed > 0}]
