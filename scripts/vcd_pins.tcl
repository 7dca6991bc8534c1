# Cell pins for a netlist dump

proc fail {message} {
  puts "POWER FAIL: $message"
  exit 1
}

if {[llength $argv] != 4} { fail "usage: vcd_pins.tcl NETLIST VCD SCOPE HEADER_OUT" }
lassign $argv netlist dump scope header_file

# Collect the pins on every net of the netlist
if {[catch {open $netlist} handle]} { fail "cannot read $netlist" }
set net_pins {}
set text ""
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq ""} continue
  append text " " $line
  if {[string index $line end] ne ";"} continue
  if {[regexp {^ (\S+) (\\\S+|\S+) +\((.*)\);$} $text -> master inst body] && $master ni {input output wire assign module}} {
    if {[string index $inst 0] eq "\\"} {
      set inst [string map {\[ \\\[ \] \\\]} [string range $inst 1 end]]
    }
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[\w$]+(?:\[\d+\])?)\s*\)} $body] {
      dict lappend net_pins $net $inst $pin
    }

    # Number the bits of a concatenation from its most significant end
    foreach {-> pin nets} [regexp -all -inline {\.(\w+)\(\{([^\}]*)\}\)} $body] {
      set bits [lmap net [split $nets ,] { string trim $net }]
      set index [llength $bits]
      foreach net $bits { dict lappend net_pins $net $inst "$pin\[[incr index -1]\]" }
    }
  }
  set text ""
}
close $handle
puts "POWER: [dict size $net_pins] nets with cell pins in $netlist"

# Copy the header, adding each cell pin under its instance with the code of its net
if {[catch {open $dump} input]} { fail "cannot read $dump" }
set output [open $header_file w]
set path {}
set pins {}
set matched 0
while {[gets $input line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    {$scope} {
      lappend path [lindex $words 2]
    }
    {$var} {
      lassign $words -> kind width code name
      if {[join $path /] eq $scope && $width == 1} {
        set key [expr {[regexp {^[A-Za-z_][\w$]*$} $name] ? $name : "\\$name"}]
        if {[dict exists $net_pins $key]} {
          foreach {inst pin} [dict get $net_pins $key] { dict lappend pins $inst $code $pin }
          incr matched
        }
      }
    }
    {$upscope} {
      if {[join $path /] eq $scope} {
        dict for {inst list} $pins {
          puts $output "\$scope module $inst \$end"
          foreach {code pin} $list { puts $output "\$var wire 1 $code $pin \$end" }
          puts $output "\$upscope \$end"
        }
      }
      set path [lrange $path 0 end-1]
    }
  }
  puts $output $line
  if {[lindex $words 0] eq {$enddefinitions}} break
}
set offset [tell $input]
close $input
close $output
if {$matched == 0} { fail "no net of $netlist found under $scope in $dump" }
puts "POWER: $matched nets and the pins of [dict size $pins] instances named in the header"
puts "HEADER_END $offset"
