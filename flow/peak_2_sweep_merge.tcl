# Peak code ECO: the sweep's wires into the database
#
# The sweep's scratch design holds every signal net regular, so its routing is the whole block's. Its DEF
# gives the routing of each net, without the connections, which stay as the database has them, and the
# vias that the router made and the database lacks. Every signal net of peak_2_repaired.odb loses its
# wires and reads them from there, and the routing of every net must then read the same in DEF from the
# sweep and from the database. Writes peak_2_swept.odb.

source [file join [file dirname [info script]] common.tcl]

set merge_start [clock seconds]
read_db $build/peak_2_repaired.odb
set block [ord::get_db_block]

# Return each net's routing statements, from its ROUTED statement on, as the DEF writer gives them
proc routing_of {path} {
  set routing {}
  set in [open $path]
  set inside 0
  set name ""
  set routed 0
  while {[gets $in line] >= 0} {
    set text [string trim $line]
    if {!$inside} {
      if {[string match "NETS *" $text]} { set inside 1 }
      continue
    }
    if {[string match "END NETS*" $text]} break
    if {[string match "- *" $text]} {
      set name [lindex [split $text] 1]
      set routed 0
      dict set routing $name {}
      continue
    }
    if {[string match "+ ROUTED*" $text]} { set routed 1 }
    if {$routed && ![string match "+ USE*" $text]} { dict lappend routing $name $text }
  }
  close $in
  return $routing
}

# The nets' DEF: the header, the vias that the database lacks, and each net's statements without its
# connections
set known {}
foreach via [$block getVias] { dict set known [$via getName] 1 }
set in [open $build/peak_2_sweep_routed.def]
set section ""
set vias {}
set nets {}
set keep 0
set head 0
set header {}
while {[gets $in line] >= 0} {
  set words [split [string trim $line]]
  set word [lindex $words 0]
  if {$section eq ""} {
    if {$word in {VERSION DIVIDERCHAR BUSBITCHARS DESIGN UNITS}} { lappend header $line }
    if {$word in {VIAS NETS}} { set section $word }
    if {$word eq "NETS"} { lappend nets $line }
    continue
  }
  if {$word eq "END" && [lindex $words 1] eq $section} {
    if {$section eq "NETS"} { lappend nets $line }
    set section ""
    continue
  }
  if {$section eq "VIAS"} {
    if {$word eq "-"} { set keep [expr {![dict exists $known [lindex $words 1]]}] }
    if {$keep} { lappend vias $line }
    continue
  }
  if {$word eq "-"} { set head 1 }
  if {$word eq "+" && [lindex $words 1] eq "ROUTED"} { set head 0 }
  if {$head} {
    regsub -all {\( [^()]* \)} $line {} line
    if {[string trim $line] eq ""} continue
  }
  lappend nets $line
}
close $in
set new_vias [llength [lsearch -all -regexp $vias {^\s*- }]]
set out [open $build/peak_2_sweep_nets.def w]
puts $out [join $header \n]
if {$new_vias} {
  puts $out "VIAS $new_vias ;"
  puts $out [join $vias \n]
  puts $out "END VIAS"
}
puts $out [join $nets \n]
puts $out "END DESIGN"
close $out

# Every routed signal net takes the sweep's wires
set handle [open $build/peak_2_sweep_nets.txt]
set names [split [string trim [read $handle]] \n]
close $handle
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { fail "net $name is not in the database" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  $net clearGuides
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { fail "net [$net getName] kept its wires, but the sweep routed every net" }
}
read_def -floorplan_initialize $build/peak_2_sweep_nets.def

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} { fail "[llength $unrouted] nets have no wires after the merge, such as [lrange $unrouted 0 4]" }

# Check the merged routing against the sweep's, as the DEF writer gives both
write_def $build/peak_2_swept_check.def
set swept [routing_of $build/peak_2_sweep_routed.def]
set merged [routing_of $build/peak_2_swept_check.def]
file delete $build/peak_2_swept_check.def
set differing {}
foreach name $names {
  if {![dict exists $swept $name] || ![dict exists $merged $name] || [dict get $swept $name] ne [dict get $merged $name]} {
    lappend differing $name
  }
}
if {[llength $differing]} { fail "[llength $differing] nets read differently in DEF from the sweep and from the database, such as [lrange $differing 0 4]" }
puts [format "PEAK: sweep: the routing of %d nets reads the same in DEF from the sweep and from the database (%d new vias), merge took %.1f min" \
  [llength $names] $new_vias [expr {([clock seconds] - $merge_start) / 60.0}]]
write_db $build/peak_2_swept.odb
