# Scan enable tied off on one flop of chain 2

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Return the output pin that drives a net
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "[$net getName] has no driving cell"
}

# Walk back from scan_out[2] through buffers to the hundredth flop
set net [[$block findBTerm {scan_out[2]}] getNet]
set flops 0
while {$flops < 100} {
  set inst [[driver $net] getInst]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
    if {$flops == 100} break
    set net [[$inst findITerm SI] getNet]
  } else {
    set net [[$inst findITerm A] getNet]
  }
}

# Feed its scan enable from a new tie-low cell
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_enable_tie]
set tie_net [odb::dbNet_create $block scan_enable_tied]
[$tie findITerm L] connect $tie_net
set enable [$inst findITerm SE]
$enable disconnect
$enable connect $tie_net
puts "DAMAGE: scan enable of [$inst getName] on chain 2 tied low"

write_db $::env(DAMAGED_DB)
