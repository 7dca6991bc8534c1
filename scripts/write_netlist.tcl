# Netlist of a database

proc fail {message} {
  puts "NETLIST FAIL: $message"
  exit 1
}

foreach name {CHECK_DB NETLIST} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set input $::env(CHECK_DB)
if {![file isfile $input]} { fail "$input is missing" }
if {[catch {read_db $input} message]} { fail "cannot read $input: $message" }
if {[ord::get_db_block] eq "NULL"} { fail "no design in $input" }

# Write the netlist without supply pins
if {[catch {write_verilog $::env(NETLIST)} message]} { fail "cannot write $::env(NETLIST): $message" }
puts "NETLIST: [llength [[ord::get_db_block] getInsts]] instances of $input written to $::env(NETLIST)"
