source flow/common/openroad.tcl
set build $::env(BUILD_DIR)

# threshold swaps of flow/top/swap.tcl, made on the repair stage's database without the global router's state
# A cell's flavours share one layout, so every wire stands. A net of a swapped cell left without wires stops the
# stage, as does a name or a cell that the database does not hold.
read_db $build/5_3_pads.odb
set block [ord::get_db_block]
set db [ord::get_db]
set list [open $build/5_4_swap.txt]
set count 0
while {[gets $list line] >= 0} {
  if {![regexp {^(\S+) (\S+)$} $line -> name master]} { error "swap: unread line '$line'" }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "swap: no cell $name" }
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} { error "swap: no master $master for $name" }
  if {[regsub {_(L|R|SL)$} [[$inst getMaster] getName] ""] ne [regsub {_(L|R|SL)$} $master ""]} {
    error "swap: $name is [[$inst getMaster] getName], not a flavour of $master"
  }
  if {![$inst swapMaster $cell]} { error "swap: $name not swapped to $master" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL"} { error "swap: $name left [$net getName] without wires" }
  }
  incr count
}
close $list
puts "swap: $count threshold swaps made, every net of the swapped cells keeps its wires"
write_db $build/5_4_swap.odb
