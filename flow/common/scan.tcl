proc scan_flavour {master_name} {
  if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_(L|SL|R)$} $master_name -> flavour]} { return $flavour }
  return ""
}

# flops with an asynchronous pin are other masters and stay, as do the excluded names (synchronizers)
proc replace_scan_flops {scan_enable {exclude {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    [$block findBTerm $scan_enable] connect $enable_net
  }

  set replaced 0
  set kept 0
  foreach inst [$block getInsts] {
    set flavour [scan_flavour [[$inst getMaster] getName]]
    if {$flavour eq ""} continue
    set name [$inst getName]
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} {
      incr kept
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr replaced
  }
  puts "scan: $replaced flops replaced, $kept excluded"
  return $replaced
}

# clock root through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

# dead drivers back to the tie cell
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || $driver eq ""} return
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set next [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# chains follow a serpentine through the placed flops, so that each takes a compact region
proc stitch_scan_chains {source ports {max_length 400}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[clock_source [$inst findITerm CLK]] ne $source} continue
    lappend flops $inst
  }
  set count [llength $flops]
  set chains [llength $ports]
  if {$count == 0} { error "scan: no scan flop is clocked from $source" }
  set length [expr {int(ceil(double($count) / $chains))}]
  if {$length > $max_length} {
    error "scan: $count flops of $source need chains of $length, over $max_length"
  }

  # serpentine order
  set rows [expr {max(1, int(ceil(sqrt($count / 4.0))))}]
  set core [$block getCoreArea]
  set band [expr {double([$core dy]) / $rows}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {min($rows - 1, int(($y - [$core yMin]) / $band))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] { lappend ordered $item }
  set ordered [lsort -integer -index 0 $ordered]

  set index 0
  foreach pair $ports {
    lassign $pair scan_in scan_out
    set chain [lrange $ordered $index [expr {$index + $length - 1}]]
    incr index $length
    set in_term [$block findBTerm $scan_in]
    set out_term [$block findBTerm $scan_out]
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block $scan_in]
      $in_term connect $previous
    }
    foreach item $chain {
      set inst [lindex $item 2]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} { $qn connect [odb::dbNet_create $block "[$inst getName]_scan"] }
      set previous [$qn getNet]
    }
    set old [$out_term getNet]
    if {$old ne "NULL"} {
      $out_term disconnect
      remove_dead_drivers $old
    }
    $out_term connect $previous
    puts "scan: chain $scan_in -> $scan_out, [llength $chain] flops"
  }
}
