# Extraction of the routed wires, one SPEF a corner

# Extract once with the kit's nominal rules and each cut's resistance from the technology
# LEF, then write a SPEF for each corner whose units scale the resistance and capacitance by
# that corner's factors in CIR_RC_SCALE. This is how sign-off times the slow (maximum RC)
# and fast (minimum RC) corners, so the repairs see its figures. Returns the list of
# corner and file pairs.
proc cir_extract {base} {
  set lef [open $::env(TECH_LEF)]
  set text [read $lef]
  close $lef
  set tech [[ord::get_db] getTech]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "CUT"} {
      continue
    }
    set name [$layer getName]
    if {![regexp [format {\nLAYER %s\s*\n(.*?)\nEND %s\s*\n} $name $name] $text -> body]} {
      error "extract: no layer $name in the technology LEF"
    }
    foreach line [split $body "\n"] {
      if {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        $layer setResistance $ohms
        break
      }
    }
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $base.spef

  # Write the corners' files with scaled units
  set source [open $base.spef]
  set nominal [read $source]
  close $source
  if {![regexp {\n\*C_UNIT 1 PF\n} $nominal] || ![regexp {\n\*R_UNIT 1 OHM\n} $nominal]} {
    error "extract: $base.spef does not give its units as 1 PF and 1 OHM"
  }
  set nets [regexp -all {\n\*D_NET } $nominal]
  if {$nets == 0} {
    error "extract: no routed net in $base.spef"
  }
  set files {}
  foreach corner $::env(CORNERS) {
    lassign [dict get $::env(CIR_RC_SCALE) $corner] kr kc
    set scaled [string map [list "\n*C_UNIT 1 PF\n" "\n*C_UNIT $kc PF\n" "\n*R_UNIT 1 OHM\n" "\n*R_UNIT $kr OHM\n"] $nominal]
    set file ${base}_$corner.spef
    set sink [open $file w]
    puts -nonewline $sink $scaled
    close $sink
    puts [format "extract: %d nets in %s, resistance x%s, capacitance x%s" $nets [file tail $file] $kr $kc]
    lappend files $corner $file
  }
  return $files
}

# Read a corner's file into each timing corner
proc cir_read_spef {files} {
  foreach {corner file} $files {
    read_spef -corner $corner $file
  }
}
