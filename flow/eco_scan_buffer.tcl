# Scan hop buffers on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster sg13g2_buf_1]

# Find scan inputs far from their driver on a net with functional loads. Some chain hops
# cross the macro bar, and their wire then loads the read-data registers' outputs.
set hops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_input [$inst findITerm SCD]
  set net [$scan_input getNet]
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq "" || [llength [$net getITerms]] < 3} {
    continue
  }
  lassign [$driver getAvgXY] - dx dy
  lassign [$scan_input getAvgXY] - sx sy
  if {abs($dx - $sx) + abs($dy - $sy) > 150 * $dbu} {
    lappend hops [list $scan_input $driver]
  }
}
puts "eco_scan_buffer: [llength $hops] long scan hops on functional nets"

# Give each long hop a buffer beside its driver
global_route -start_incremental
set changed {}
set index 0
foreach hop $hops {
  lassign $hop scan_input driver
  set net [$scan_input getNet]
  set cell [odb::dbInst_create $block $buffer "scan_hop_buffer$index"]
  set hop_net [odb::dbNet_create $block "scan_hop$index"]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $hop_net
  [$cell findITerm VDD] connect [$block findNet VDD]
  [$cell findITerm VSS] connect [$block findNet VSS]
  $scan_input disconnect
  $scan_input connect $hop_net
  lassign [[$driver getInst] getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend changed $net $hop_net
  incr index
}
detailed_placement
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Route the changed nets and save the database
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
