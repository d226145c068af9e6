# Wire and via parasitics for the flow's estimates, set to agree with sign-off's extraction
#
# The platform's per-layer figures are read from its own setRC.tcl and scaled for each
# corner by CIR_RC_SCALE ("corner resistance-factor capacitance-factor ..."), since
# sign-off times the slow corner with maximum and the fast corner with minimum RC. Via
# resistance is the technology LEF's (20 ohm a cut on Via1 to Via4), which sign-off uses
# whatever set_layer_rc says, where the platform's file sets 2 ohm.

proc cir_set_rc {} {
  set source [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $source]
  close $source
  set layers {}
  set wires {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
      lappend layers $layer $r $c
    } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind r c]} {
      lappend wires $kind $r $c
    }
  }
  if {[llength $layers] != 15 || [llength $wires] != 6} {
    error "set_rc: expected 5 layers and 2 wire kinds in the platform's setRC.tcl, read [expr {[llength $layers] / 3}] and [expr {[llength $wires] / 3}]"
  }

  # Via resistance per cut from the technology LEF, in kohm as set_layer_rc takes it. The
  # database can't serve: the platform's file already wrote 2 ohm into it at synthesis.
  set lef [open $::env(TECH_LEF)]
  set text [read $lef]
  close $lef
  set vias {}
  foreach name {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    if {![regexp [format {\nLAYER %s\s*\n(.*?)\nEND %s\s*\n} $name $name] $text -> body]} {
      error "set_rc: no layer $name in the technology LEF"
    }
    set r {}
    foreach line [split $body "\n"] {
      if {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> r]} {
        break
      }
    }
    if {$r eq "" || $r <= 0} {
      error "set_rc: no cut resistance for $name in the technology LEF"
    }
    lappend vias $name [expr {$r / 1000.0}]
  }

  set scales $::env(CIR_RC_SCALE)
  if {![info exists ::env(CORNERS)] || [llength $::env(CORNERS)] == 0} {
    error "set_rc: CORNERS is not set"
  }
  foreach name $::env(CORNERS) {
    if {![dict exists $scales $name]} {
      error "set_rc: CIR_RC_SCALE has no factors for corner $name"
    }
    lassign [dict get $scales $name] kr kc
    foreach {layer r c} $layers {
      set_layer_rc -corner $name -layer $layer -resistance [expr {$r * $kr}] -capacitance [expr {$c * $kc}]
    }
    foreach {kind r c} $wires {
      set_wire_rc -corner $name $kind -resistance [expr {$r * $kr}] -capacitance [expr {$c * $kc}]
    }
    foreach {via r} $vias {
      set_layer_rc -corner $name -via $via -resistance $r
    }
  }
}
cir_set_rc
