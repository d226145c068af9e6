# Extraction for the repair stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CIR_ECO_INPUT) 5_1_grt.sdc
set ::eco_report [open $::env(REPORTS_DIR)/5_2_eco.rpt a]
source [file join [file dirname [info script]] eco_summary.tcl]
source [file join [file dirname [info script]] extract.tcl]

# Extract the routed wires and time with them at every corner
cir_read_spef [cir_extract $::env(RESULTS_DIR)/$::env(CIR_ECO_SPEF)]
set_propagated_clock [all_clocks]
set met [summary $::env(CIR_ECO_LABEL)]
close $::eco_report

# Tell the stage whether another round of repair is needed
set status [open $::env(RESULTS_DIR)/$::env(CIR_ECO_SPEF).status w]
puts $status [expr {$met ? "met" : "open"}]
close $status
