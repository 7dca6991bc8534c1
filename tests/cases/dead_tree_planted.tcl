# Dead clock buffers planted in the final database

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Take off the dead cells that the check found, with their dummy loads and nets
set doomed {}
set nets {}
foreach name [split [string trim $::env(DEAD_CELLS)] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "DAMAGE: no cell $name"
    exit 1
  }
  lappend doomed $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
}
foreach net $nets {
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load in $doomed} continue
    set output [$load findITerm Y]
    if {$output eq "NULL" || [$output getNet] ne "NULL"} {
      puts "DAMAGE: [$load getName] on [$net getName] is no dummy load"
      exit 1
    }
    lappend doomed $load
  }
}
foreach inst $doomed { odb::dbInst_destroy $inst }
foreach net $nets { odb::dbNet_destroy $net }
puts "DAMAGE: [llength $doomed] cells and [llength $nets] nets taken off"
write_db $::env(CLEAN_DB)

# Hang a buffer with an open output net on pix_clk
set buffer [$db findMaster BUFx4_ASAP7_75t_L]
set inverter [$db findMaster INVx2_ASAP7_75t_L]
set open_buffer [odb::dbInst_create $block $buffer dead_open_buffer]
[$open_buffer findITerm A] connect [[$block findBTerm pix_clk] getNet]
[$open_buffer findITerm Y] connect [odb::dbNet_create $block dead_open_net]

# Hang a buffer that drives only a dummy-load inverter on fab_clk
set dummy_buffer [odb::dbInst_create $block $buffer dead_dummy_buffer]
set dummy_net [odb::dbNet_create $block dead_dummy_net]
[$dummy_buffer findITerm A] connect [[$block findBTerm fab_clk] getNet]
[$dummy_buffer findITerm Y] connect $dummy_net
set dummy_load [odb::dbInst_create $block $inverter dead_dummy_load]
[$dummy_load findITerm A] connect $dummy_net
puts "DAMAGE: dead_open_buffer on pix_clk, dead_dummy_buffer on fab_clk"

write_db $::env(DAMAGED_DB)
