# SRAM clock pins off the register tree

# Move every bank clock pin to a net of its own, so that the tree builder balances only
# the registers. post_cts.tcl clocks the banks from an early branch.
set block [ord::get_db_block]
set detached [odb::dbNet_create $block sram_clock]
set pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CIR_SRAM)} {
    continue
  }
  foreach name {A_CLK B_CLK} {
    set pin [$inst findITerm $name]
    if {[[$pin getNet] getName] ne "clk"} {
      error "sram_clock_detach: [$inst getName]/$name is on [[$pin getNet] getName], not clk"
    }
    $pin disconnect
    $pin connect $detached
    incr pins
  }
}
puts "sram_clock_detach: $pins bank clock pins left out of the tree"
