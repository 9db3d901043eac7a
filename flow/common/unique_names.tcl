# Nets that share their name with an instance get a name of their own.
#
# insert_buffer numbers the names it is given from one counter for cells
# and nets, so a buffer named eco_clock_port17965 and the net of the next
# insertion, eco_clock_port17965 too, can meet. The database takes both,
# but a Verilog netlist cannot (Yosys: "Cannot add cell ... because a
# signal with the same name was already created"), and the fourth top's
# sign-off stopped on it. Each such net is renamed with a suffix.
proc unique_net_names { } {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    set index 0
    set new "${name}_net"
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
      incr index
      set new "${name}_net$index"
    }
    $net rename $new
    utl::info FLW 960 "Net $name renamed $new: an instance has its name."
    incr renamed
  }
  return $renamed
}
