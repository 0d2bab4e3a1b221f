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

# The fifth flop of vclk chain 3 gives way to the first flop of the fclk chain.
set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set step 0} {$step < 4} {incr step} { set net [[[scan_load $net] findITerm QN] getNet] }
set removed [scan_load $net]
set after [[[$removed findITerm QN] getNet] getName]
set foreign [scan_load [[$block findBTerm "scan_in\[14\]"] getNet]]

[$removed findITerm SI] disconnect
[$foreign findITerm SI] disconnect
[$foreign findITerm SI] connect $net
set next [scan_load [$block findNet $after]]
[$next findITerm SI] disconnect
[$next findITerm SI] connect [[$foreign findITerm QN] getNet]
write_def $::env(BAD_DEF)
