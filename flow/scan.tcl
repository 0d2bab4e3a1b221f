proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach term [$net getITerms] { if {[$term isOutputSignal]} { return $term } }
  return ""
}

# A first synchronizer stage takes its D straight from another domain or an asynchronous input,
# through inverters and buffers at most.
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] { return [expr {[$term getName] in $::async_inputs}] }
    set driver [driver_of $net]
    if {$driver eq ""} { return 0 }
    set cell [$driver getInst]
    if {[string match SDF* [[$cell getMaster] getName]]} { return [expr {[clock_domain $cell] ne $domain}] }
    set input [$cell findITerm A]
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}

# DANGLING DRIVERS
# Removes a net that has no load, with its buffer or tie, and then the net behind that buffer.
proc drop_dangling {net} {
  set count 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set terms [$net getITerms]
    if {[llength $terms] > 1} break
    set next "NULL"
    if {[llength $terms]} {
      set term [lindex $terms 0]
      set inst [$term getInst]
      if {![$term isOutputSignal] || ![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} break
      set input [$inst findITerm A]
      if {$input ne "NULL"} { set next [$input getNet] }
      odb::dbInst_destroy $inst
      incr count
    }
    odb::dbNet_destroy $net
    set net $next
  }
  return $count
}
