# Extraction of the ECO's routed wires

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CIR_ECO_INPUT) eco_start.sdc
source [file join $::env(CIR_FLOW_DIR) extract.tcl]
cir_extract $::env(RESULTS_DIR)/$::env(CIR_ECO_SPEF)
