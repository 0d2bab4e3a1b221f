read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# The flop whose SI hangs on the net, or behind the port's buffer
proc scan_load {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set next ""
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getName] eq "SI"} { return [$term getInst] }
      set inst [$term getInst]
      if {![$term isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} { set next [[$inst findITerm Y] getNet] }
    }
    if {$next eq ""} break
    set net $next
  }
  error "no scan load on [$net getName]"
}
proc leaf {inst} { [[$inst findITerm CLK] getNet] getName }

# The tenth flop of vclk chain 3 leaves its run and follows the first flop of the second leaf
# after its own, in the same chain.
set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set step 0} {$step < 9} {incr step} { set net [[[scan_load $net] findITerm QN] getNet] }
set moved [scan_load $net]
set before $net
set after [[$moved findITerm QN] getNet]

set host [scan_load $after]
set leaves [list [leaf $moved]]
while {[llength $leaves] < 3} {
  set host [scan_load [[$host findITerm QN] getNet]]
  if {[leaf $host] ne [lindex $leaves end]} { lappend leaves [leaf $host] }
}
set host_net [[$host findITerm QN] getNet]
set follower [scan_load $host_net]

set next [scan_load $after]
[$moved findITerm SI] disconnect
[$next findITerm SI] disconnect
[$next findITerm SI] connect $before
[$follower findITerm SI] disconnect
[$moved findITerm SI] connect $host_net
[$follower findITerm SI] connect $after
puts "[$moved getName] of [lindex $leaves 0] now follows [$host getName] of [leaf $host]"
write_def $::env(BAD_DEF)
