# ECO layout picture data

set input $::env(CHECK_DB)
set cells_file $::env(ECO_CELLS)
set output $::env(PICTURE_DATA)
read_db $input
set block [ord::get_db_block]

set handle [open $cells_file]
set new_cells {}
foreach line [split [string trim [read $handle]] \n] {
  dict set new_cells [string range $line 0 [expr {[string first " " $line] - 1}]] 1
}
close $handle

# Write the outline, the macros, the start cells and the new cells, one box a line in microns
set dbu [$block getDbUnitsPerMicron]
proc box_line {kind name box} {
  set dbu $::dbu
  return [format "%s %s %.3f %.3f %.3f %.3f" $kind $name [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set out [open $output w]
puts $out [box_line die - [$block getDieArea]]
puts $out [box_line core - [$block getCoreArea]]
set found 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  if {[$master isBlock]} {
    puts $out [box_line macro [$inst getName] [$inst getBBox]]
  } elseif {[dict exists $new_cells [$inst getName]]} {
    puts $out [box_line new [$inst getName] [$inst getBBox]]
    incr found
  } else {
    puts $out [box_line cell - [$inst getBBox]]
  }
}
close $out
if {$found != [dict size $new_cells]} {
  puts "PICTURE FAIL: $found of [dict size $new_cells] new cells found in $input"
  exit 1
}
puts "PICTURE: $found new cells written to $output"
