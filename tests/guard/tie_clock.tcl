# ------------------------------------------------------------------------------
# tie_clock.tcl    Placed database with one register's clock tied
# ------------------------------------------------------------------------------

# The copy moves the clock pin of the first register bank flop onto the tie
# net of spare group 0, which the flow guard must report

read_db $::env(ODB)
set block [ord::get_db_block]

set low [$block findNet spare_g000_low]
if {$low eq "NULL"} {
  utl::error FLW 601 "no net spare_g000_low"
}
set victim NULL
foreach inst [$block getInsts] {
  if {[string match u_regs.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set victim $inst
    break
  }
}
if {$victim eq "NULL"} {
  utl::error FLW 602 "no register bank flop"
}

# The tie net is dont_touch, which refuses a new pin
set clock [$victim findITerm CLK]
$clock disconnect
$low setDoNotTouch 0
$clock connect $low
$low setDoNotTouch 1
puts "Tied the clock of [$victim getName] to spare_g000_low"

write_db $::env(BAD_ODB)
