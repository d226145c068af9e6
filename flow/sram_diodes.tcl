# Antenna diodes at the banks
#
# The router's antenna check reads a bank's pins from its abstract and leaves out the metal
# drawn inside the bank, which takes up to 41% of an input's limit; on the GDS, with that
# metal counted, nets into the bank's inputs broke the technology LEF's ratio while the
# check passed. Each signal input of a bank gets an sg13g2_antennanp placed at its pin, and
# each gate that a bank's output drives gets one placed at that gate, so that a later route
# of any of these nets stays protected. The next detailed_placement legalizes them, and
# global_connect joins their supplies.

proc sram_diodes_insert {block} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "sram_diodes: no sg13g2_antennanp master"
  }
  set width [$master getWidth]
  set inputs 0
  set gates 0
  set index 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set mterm [$term getMTerm]
      if {[$mterm getIoType] eq "INPUT"} {
        # One diode at the bank's pin
        set box [$term getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set places [list [list $x $y]]
        incr inputs
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        # One diode at each cell input that the bank's output drives
        set places {}
        foreach load [$net getITerms] {
          set other [$load getInst]
          if {[[$other getMaster] isBlock] || ![$load isInputSignal]} {
            continue
          }
          lappend places [$other getLocation]
          incr gates
        }
      } else {
        continue
      }
      foreach place $places {
        set name [format "sram_diode_%d" $index]
        incr index
        set diode [odb::dbInst_create $block $master $name]
        [$diode findITerm A] connect $net
        $diode setLocation {*}$place
        $diode setPlacementStatus PLACED
      }
    }
  }
  puts "sram_diodes: $index diodes, $inputs at bank inputs and $gates at gates that banks drive"
  if {$inputs == 0 || $gates == 0} {
    error "sram_diodes: found $inputs bank inputs and $gates driven gates"
  }
  return $index
}
