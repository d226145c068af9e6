# Hand-off views

set ::flow_dir [file dirname [info script]]
source [file join $::flow_dir keepout.tcl]
source [file join $::flow_dir extract.tcl]

set step $::env(VIEW_STEP)
set views $::env(VIEWS_DIR)
set design nakara_cir

# Load the corner's libraries and the final database
proc load_corner {corner} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
  read_db $::env(FINAL_ODB)
}

# Read the project SDC in a mode, with the clock tree built
proc read_constraints {mode file} {
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc $file
  set_propagated_clock [all_clocks]
}

# Read the corner's parasitics after the constraints, since a network change after
# read_spef drops the annotation, and stop where a loaded net has none
proc read_parasitics {corner} {
  read_spef $::env(VIEWS_DIR)/nakara_cir_$corner.spef
  source [file join $::flow_dir .. scripts annotation.tcl]
  set missing [unannotated_loaded_drivers]
  if {[llength $missing] > 0} {
    error "write_views: [llength $missing] loaded nets have no parasitics, first [lindex $missing 0]"
  }
}

switch $step {
  abstract {
    read_db $::env(FINAL_ODB)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Write the netlist without fill and decap cells
    set physical {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
          if {[$term getSigType] ni {POWER GROUND}} {
            incr signals
          }
        }
        if {$signals == 0 && ![$master isBlock]} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $views/$design.v

    # Parasitics of each corner, as sign-off extracts them
    foreach {corner file} [cir_extract $views/work/$design] {
      file copy -force $file $views/${design}_$corner.spef
    }

    # Write the abstract with every used layer blocked
    file mkdir $views/work
    set raw $views/work/$design.raw.lef
    write_abstract_lef -bloat_occupied_layers $raw

    # Cut the keep-out corner out of every obstruction, and give the L-shaped outline on the
    # OVERLAP layer, so that the chip can place its fuse bank in the corner.
    set keepout [keepout_box $block]
    set die [$block getDieArea]
    foreach name {width height left bottom} value [list [$die xMax] [$die yMax] [$keepout xMin] [$keepout yMin]] {
      set $name [expr {double($value) / $dbu}]
    }
    set outline "0 0 $width 0 $width $bottom $left $bottom $left $height 0 $height"
    set file [open $raw]
    set text [read $file]
    close $file
    set full [format {RECT\s+0 0 %s %s ;} [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    set count [regsub -all -- $full $text "POLYGON $outline ;" text]
    if {$count == 0} {
      error "write_views: no full-die obstruction in $raw"
    }
    if {![regsub {\n(\s*)OBS\n} $text "\n\\1OBS\n\\1  LAYER OVERLAP ;\n\\1    POLYGON $outline ;\n" text]} {
      error "write_views: no OBS section in $raw"
    }
    set file [open $views/$design.lef w]
    puts -nonewline $file $text
    close $file
    puts "write_views: $count obstructions cut at the keep-out from ($left, $bottom)"
  }

  model {
    # Leave out the driving cell, which write_timing_model would count into every arc, and
    # the OCV derates, which the chip applies to the model's arcs again.
    set corner $::env(VIEW_CORNER)
    load_corner $corner
    set source [open $::env(CIR_SDC_FILE)]
    file mkdir $views/work
    set model_sdc $views/work/${design}_model_$corner.sdc
    set target [open $model_sdc w]
    puts $target "# Written by flow/write_views.tcl from [file tail $::env(CIR_SDC_FILE)], without driving cells and derates"
    while {[gets $source line] >= 0} {
      if {![regexp {^\s*(set_driving_cell|set_timing_derate)\s} $line]} {
        puts $target $line
      }
    }
    close $source
    close $target
    read_constraints func $model_sdc
    read_parasitics $corner
    write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
  }

  sdc {
    # Write each mode's constraints as the timer reads them, at the slow corner
    set mode $::env(VIEW_MODE)
    load_corner slow
    read_constraints $mode $::env(CIR_SDC_FILE)
    write_sdc -no_timestamp $views/${design}_$mode.sdc
  }

  default {
    error "write_views: unknown step '$step'"
  }
}
