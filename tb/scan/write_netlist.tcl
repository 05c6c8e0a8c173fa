# ==============================================================================
# write_netlist.tcl : stitched netlist for the shift simulation
# ==============================================================================

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Fault
# ------------------------------------------------------------------------------
# With SCAN_FAULT set to chain:position, the flop at that position of the
# chain takes its SI from the net ahead of its predecessor, so the chain
# loses one flop. Only this session's copy of the database changes.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
  }
  return ""
}

if {[info exists ::env(SCAN_FAULT)] && $::env(SCAN_FAULT) ne ""} {
  lassign [split $::env(SCAN_FAULT) :] chain position
  set ahead [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flop  [next_flop $ahead]
  for {set step 1} {$step < $position} {incr step} {
    set ahead [[$flop findITerm SI] getNet]
    set flop  [next_flop [[$flop findITerm QN] getNet]]
    if {$flop eq ""} { error "write_netlist: chain $chain has fewer than $position flops" }
  }
  set pin [$flop findITerm SI]
  $pin disconnect
  $pin connect $ahead
  puts "write_netlist: fault on chain $chain, [$flop getName] SI now on [$ahead getName]"
}

write_verilog $::env(SCAN_NETLIST)
