source flow/common.tcl
source flow/scan.tcl
load_stage [expr {[llength $spare_cells_of_cluster] ? "spares" : "global_place"}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FLOPS BY DOMAIN
foreach {clock range} $scan_chains { set flops($clock) {} }
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set domain [clock_domain $inst]
  if {![info exists flops($domain)]} { error "[$inst getName] is clocked by '$domain', no chain takes it" }
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  lappend flops($domain) [list $inst $x $y]
}

# CHAINS
# Flops are ordered along a serpentine of 5 um bands over the die and cut into chains of equal
# length, so that each chain covers one compact stretch. vclk gets chains 0 to 13, fclk 14 and
# cfg_clk 15. Every chain starts at its end nearer the west edge, where the scan ports are.
set band [expr {round($scan_band * $dbu)}]
set chains {}
foreach {clock range} $scan_chains {
  lassign $range first last
  set count [expr {$last - $first + 1}]
  set ordered [lsort -command [list apply {{band a b} {
    set row_a [expr {[lindex $a 2] / $band}]
    set row_b [expr {[lindex $b 2] / $band}]
    if {$row_a != $row_b} { return [expr {$row_a - $row_b}] }
    set sign [expr {$row_a % 2 ? -1 : 1}]
    return [expr {$sign * ([lindex $a 1] - [lindex $b 1])}]
  }} $band] $flops($clock)]
  set total [llength $ordered]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set index [expr {$chain - $first}]
    set piece [lrange $ordered [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    if {[lindex $piece 0 1] > [lindex $piece end 1]} { set piece [lreverse $piece] }
    set members [lmap entry $piece { lindex $entry 0 }]

    # scan_out must not hang on a first synchronizer stage
    set tail [llength $members]
    while {$tail > 0 && [first_stage [lindex $members [expr {$tail - 1}]] $clock]} { incr tail -1 }
    if {$tail == 0} { error "chain $chain holds only synchronizer stages" }
    if {$tail < [llength $members]} {
      set members [concat [lrange $members 0 [expr {$tail - 2}]] [lrange $members $tail end] [list [lindex $members [expr {$tail - 1}]]]]
    }
    dict set chains $chain [list $clock $members]
  }
}

# STITCH
# ASAP7's scan flop has only QN, so each chain inverts at every stage.
set removed 0
dict for {chain entry} $chains {
  lassign $entry clock members
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "no scan ports for chain $chain" }

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_${chain}_[$inst getId]"]
      $output connect $net
    }
  }

  # The RTL ties scan_out low, through a buffer where synthesis put one. The port leaves that net
  # for the last flop's output, and the buffer and tie behind it go once they drive nothing.
  set tied [$scan_out getNet]
  $scan_out disconnect
  incr removed [drop_dangling $tied]
  $scan_out connect $net
  puts [format "chain %2d %-7s %5d flops" $chain $clock [llength $members]]
}

puts "buffers and ties of the old scan_out nets removed: $removed"

save_stage scan_stitch
