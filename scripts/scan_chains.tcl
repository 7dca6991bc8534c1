# Scan chain trace

proc fail {message} {
  puts "SCAN FAIL: $message"
  exit 1
}

if {[llength $argv] < 3} { fail "usage: scan_chains.tcl NETLIST CHAINS_OUT STUBS_OUT MODEL..." }
lassign $argv netlist chains_file stubs_file
set model_files [lrange $argv 3 end]

# Read the pin directions of every cell model
set directions {}
foreach file $model_files {
  if {[catch {open $file} handle]} { fail "cannot read $file" }
  set module ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*module\s+([\w$]+)} $line -> name]} {
      set module $name
      dict set directions $module {}
    } elseif {$module ne "" && [regexp {^\s*(input|output|inout)\M} $line -> direction]} {
      if {![regexp {\m([\w$]+)\s*;} $line -> pin]} { fail "cannot read the pin in $file: $line" }
      dict set directions $module $pin $direction
    } elseif {[regexp {^\s*endmodule} $line]} {
      set module ""
    }
  }
  close $handle
}
puts "SCAN: [dict size $directions] cell models"

# Split the netlist into statements
if {[catch {open $netlist} handle]} { fail "cannot read $netlist" }
set statements {}
set text ""
set number 0
foreach line [split [read $handle] "\n"] {
  incr number
  set line [string trim $line]
  if {$line eq ""} continue
  if {$text eq ""} { set first $number }
  append text " " $line
  if {[string index $line end] eq ";" || $line eq "endmodule"} {
    lappend statements $first [string trim $text]
    set text ""
  }
}
close $handle
if {$text ne ""} { fail "netlist ends inside a statement at line $first" }

# Return the nets of a connection: a name, a bit of a bus, a constant or a concatenation
set name_pattern {(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)}
proc connection_nets {expression line} {
  global name_pattern
  set expression [string trim $expression]
  if {$expression eq ""} { return {} }
  if {[regexp {^\{(.*)\}$} $expression -> inner]} {
    set parts [split $inner ,]
  } else {
    set parts [list $expression]
  }
  set nets {}
  foreach part $parts {
    set part [string trim $part]
    if {[regexp "^$name_pattern\$" $part]} {
      lappend nets $part
    } elseif {[regexp {^\d+'[bh][01]+$} $part]} {
      lappend nets "constant"
    } else {
      fail "unparsed netlist line $line: connection '$part'"
    }
  }
  return $nets
}

# Parse ports, wires, assignments and cell instances
set top ""
set masters {}
set pins {}
set drivers {}
set bus_width {}
foreach {line statement} $statements {
  if {[regexp {^module (\S+) \(.*\);$} $statement -> name]} {
    if {$top ne ""} { fail "unparsed netlist line $line: a second module $name" }
    set top $name
  } elseif {$statement eq "endmodule"} {
    continue
  } elseif {[regexp "^(input|output|inout|wire) (?:\\\[(\\d+):(\\d+)\\\] )?($name_pattern) ?;\$" $statement -> kind msb lsb name]} {
    if {$kind eq "wire"} continue
    if {$msb eq ""} {
      set bits [list $name]
    } else {
      dict set bus_width $name [expr {abs($msb - $lsb) + 1}]
      set bits {}
      for {set i [expr {min($msb, $lsb)}]} {$i <= max($msb, $lsb)} {incr i} { lappend bits "$name\[$i\]" }
    }
    if {$kind eq "input"} {
      foreach bit $bits { dict set drivers $bit [list port $bit] }
    }
  } elseif {[regexp "^assign ($name_pattern) ?= ?($name_pattern) ?;\$" $statement -> target source]} {
    dict set drivers $target [list assign $source]
  } elseif {[regexp {^(\S+) (\\\S+|\S+) +\((.*)\);$} $statement -> master inst body]} {
    set rest [regsub -all {\.(\w+)\(([^()]*)\)} $body ""]
    if {[string trim [string map {, ""} $rest]] ne ""} { fail "unparsed netlist line $line: $statement" }
    if {![dict exists $directions $master]} {
      if {[string trim $body] ne ""} { fail "no model for cell $master (instance $inst, line $line)" }
      dict set masters $inst $master
      dict set stubs $master 1
      continue
    }
    dict set masters $inst $master
    foreach {-> pin expression} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
      if {![dict exists $directions $master $pin]} { fail "cell $master has no pin $pin (line $line)" }
      set nets [connection_nets $expression $line]
      if {[llength $nets] == 1} { dict set pins $inst $pin [lindex $nets 0] }
      if {[dict get $directions $master $pin] ne "output"} continue
      foreach net $nets {
        if {$net eq "constant"} continue
        if {[dict exists $drivers $net]} { fail "net $net has two drivers ($inst and [dict get $drivers $net])" }
        dict set drivers $net [list $inst $pin]
      }
    }
  } else {
    fail "unparsed netlist line $line: $statement"
  }
}
if {$top eq ""} { fail "no module in $netlist" }
puts "SCAN: $top has [dict size $masters] instances, [dict size $drivers] driven nets"

# Return the pin of an instance, or fail
proc pin_net {inst pin} {
  global pins masters
  if {![dict exists $pins $inst $pin]} { fail "pin $pin of $inst ([dict get $masters $inst]) is unconnected" }
  return [dict get $pins $inst $pin]
}

proc is_flop {master} { regexp {^(SDF|DFF)} $master }
proc is_buffer {master} { regexp {^(BUF|HB)} $master }
proc is_inverter {master} { regexp {^(INV|CKINV)} $master }

# Follow a clock pin back to its port through buffers, inverters and clock gates
proc clock_port {net} {
  global drivers masters
  for {set depth 0} {$depth < 64} {incr depth} {
    if {![dict exists $drivers $net]} { return "" }
    lassign [dict get $drivers $net] inst pin
    if {$inst eq "port"} { return $pin }
    if {$inst eq "assign"} {
      set net $pin
      continue
    }
    set master [dict get $masters $inst]
    if {[string match ICG* $master] && $pin eq "GCLK"} {
      set net [pin_net $inst CLK]
    } elseif {[is_buffer $master] || [is_inverter $master]} {
      set net [pin_net $inst A]
    } else {
      return ""
    }
  }
  return ""
}

# Trace each chain back from scan_out[i] to scan_in[i]
foreach port {scan_in scan_out} {
  if {![dict exists $bus_width $port]} { fail "$top has no bus port $port" }
}
set chain_count [dict get $bus_width scan_in]
if {[dict get $bus_width scan_out] != $chain_count} { fail "scan_in and scan_out differ in width" }
set on_chain {}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net "scan_out\[$chain\]"
  set flops {}
  set inversions 0
  set buffers 0
  set clock ""
  for {set steps 0} {1} {incr steps} {
    if {$steps > 100000} { fail "chain $chain does not end" }
    if {![dict exists $drivers $net]} { fail "chain $chain: net $net has no driver" }
    lassign [dict get $drivers $net] inst pin
    if {$inst eq "port"} {
      if {$pin ne "scan_in\[$chain\]"} { fail "chain $chain starts at port $pin" }
      break
    }
    if {$inst eq "assign"} {
      set net $pin
      continue
    }
    set master [dict get $masters $inst]
    if {[string match SDF* $master] && $pin eq "QN"} {
      if {[dict exists $on_chain $inst]} { fail "chain $chain: $inst is met twice" }
      dict set on_chain $inst $chain
      set flop_clock [clock_port [pin_net $inst CLK]]
      if {$flop_clock eq ""} { fail "chain $chain: clock of $inst reaches no port" }
      if {$clock eq ""} { set clock $flop_clock }
      if {$flop_clock ne $clock} { fail "chain $chain: $inst is on $flop_clock, the chain on $clock" }
      lappend flops $inst
      incr inversions
      set net [pin_net $inst SI]
    } elseif {[is_buffer $master] && $pin eq "Y"} {
      incr buffers
      set net [pin_net $inst A]
    } elseif {[is_inverter $master] && $pin eq "Y"} {
      incr inversions
      set net [pin_net $inst A]
    } else {
      fail "chain $chain: net $net is driven by $inst ($master pin $pin), not a scan flop, buffer or inverter"
    }
  }
  if {![llength $flops]} { fail "chain $chain has no flops" }
  set length [llength $flops]
  set invert [expr {$inversions % 2}]
  puts [format "SCAN: chain %d on %s, %d flops, %d inversions, %d buffers" $chain $clock $length $inversions $buffers]
  lappend chains [list $chain $clock $length $invert]
}

# Require every flop on a chain
set missing {}
dict for {inst master} $masters {
  if {[is_flop $master] && ![dict exists $on_chain $inst]} { lappend missing $inst }
}
if {[llength $missing]} { fail "[llength $missing] flops on no chain, the first [lindex $missing 0]" }
puts "SCAN: [dict size $on_chain] flops, every one on a chain"

# Write the chains for the shift bench and stubs for cells without pins
set handle [open $chains_file w]
puts $handle "chain_count = $chain_count;"
foreach item $chains {
  lassign $item chain clock length invert
  set clock_index [expr {$clock eq "fab_clk" ? 1 : 0}]
  if {$clock ni {pix_clk fab_clk}} { fail "chain $chain shifts on $clock" }
  puts $handle "chain_clock\[$chain\] = $clock_index;"
  puts $handle "chain_length\[$chain\] = $length;"
  puts $handle "chain_invert\[$chain\] = $invert;"
}
close $handle
set handle [open $stubs_file w]
if {[info exists stubs]} {
  foreach master [dict keys $stubs] { puts $handle "module $master;\nendmodule\n" }
}
close $handle
