# insertion and skew at the tile's registers, clock gates left out, at each loaded corner
proc report_register_clock {stage} {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners { dict lappend arrivals $corner [expr {1e12 * $seconds}] }
    }
  }
  dict for {corner values} $arrivals {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%s: clock at %s, %d registers, insertion %.1f to %.1f ps, skew %.1f ps" \
      $stage $corner [llength $values] $low $high [expr {$high - $low}]]
  }
}
