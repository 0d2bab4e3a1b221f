source flow/common.tcl
source flow/scan.tcl
load_stage cts

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FLOPS BY LEAF
# The clock tree is built, so each flop's clock net is the net of its leaf buffer.
foreach {clock range} $scan_chains { set leaves($clock) {} }
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set domain [clock_domain $inst]
  if {![info exists leaves($domain)]} { error "[$inst getName] is clocked by '$domain', no chain takes it" }
  set leaf [[$inst findITerm CLK] getNet]
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  dict lappend leaves($domain) [$leaf getName] [list $inst $x $y]
}

# Nearest-neighbour walk through one leaf's flops, from the flop nearest to the point given
proc walk {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} { set best $index; set best_distance $distance }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $flop
    lassign $flop -> x y
  }
  return $order
}

# ORDER
# The leaves of a clock are taken along a serpentine of bands over their centroids, and each
# leaf's flops are walked in one run before the chain moves on. A scan-in is then fed by a flop
# on its own leaf wherever one is left, so the shift path sees only the skew inside a leaf. The
# clock's sequence is cut into chains of equal length, each starting at its end nearer the
# west edge, where the scan ports are.
set band [expr {round($scan_leaf_band * $dbu)}]
set chains {}
foreach {clock range} $scan_chains {
  set centroids {}
  dict for {leaf flops} $leaves($clock) {
    set xs [lmap flop $flops { lindex $flop 1 }]
    set ys [lmap flop $flops { lindex $flop 2 }]
    lappend centroids [list $leaf [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set centroids [lsort -command [list apply {{band a b} {
    set row_a [expr {[lindex $a 2] / $band}]
    set row_b [expr {[lindex $b 2] / $band}]
    if {$row_a != $row_b} { return [expr {$row_a - $row_b}] }
    set sign [expr {$row_a % 2 ? -1 : 1}]
    return [expr {$sign * ([lindex $a 1] - [lindex $b 1])}]
  }} $band] $centroids]

  set ordered {}
  lassign [lindex $centroids 0] -> x y
  foreach centroid $centroids {
    set run [walk [dict get $leaves($clock) [lindex $centroid 0]] $x $y]
    lappend ordered {*}$run
    lassign [lindex $run end] -> x y
  }

  lassign $range first last
  set count [expr {$last - $first + 1}]
  set total [llength $ordered]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set index [expr {$chain - $first}]
    set piece [lrange $ordered [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    if {[lindex $piece 0 1] > [lindex $piece end 1]} { set piece [lreverse $piece] }
    set members [lmap entry $piece { lindex $entry 0 }]

    # scan_out must not hang on a first synchronizer stage. The chain's last leaf run puts its
    # synchronizer stages first, and a run of them alone changes places with the run before it.
    set runs {}
    foreach inst $members {
      set leaf [[$inst findITerm CLK] getNet]
      if {![llength $runs] || [lindex $runs end 0] ne $leaf} { lappend runs [list $leaf {}] }
      lset runs end 1 [concat [lindex $runs end 1] [list $inst]]
    }
    for {set tries 0} {$tries < 4} {incr tries} {
      set stages {}
      set others {}
      foreach inst [lindex $runs end 1] {
        if {[first_stage $inst $clock]} { lappend stages $inst } else { lappend others $inst }
      }
      lset runs end 1 [concat $stages $others]
      if {[llength $others] || [llength $runs] < 2} break
      set runs [concat [lrange $runs 0 end-2] [list [lindex $runs end] [lindex $runs end-1]]]
    }
    set members [concat {*}[lmap run $runs { lindex $run 1 }]]

    # Where the last runs hold nothing but synchronizer stages, the last other flop moves to the end.
    if {[first_stage [lindex $members end] $clock]} {
      for {set position [expr {[llength $members] - 1}]} {$position >= 0} {incr position -1} {
        if {![first_stage [lindex $members $position] $clock]} break
      }
      if {$position < 0} { error "chain $chain holds only synchronizer stages" }
      set tail [lindex $members $position]
      set members [concat [lreplace $members $position $position] [list $tail]]
      puts "chain $chain: [$tail getName] moved to the end, behind synchronizer stages"
    }
    dict set chains $chain [list $clock $members]
  }
}

# CHAIN ENDS
# The port buffers of placement stay. A chain starts on the net that scan_in reaches through its
# buffers, and ends on the pin that feeds scan_out through its own.
proc chain_head {port} {
  set net [$port getNet]
  while {[llength [$net getITerms]] == 1} {
    set load [lindex [$net getITerms] 0]
    set inst [$load getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

proc chain_tail {port} {
  set term $port
  set net [$port getNet]
  while {[llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set term [[$driver getInst] findITerm A]
    set net [$term getNet]
  }
  return $term
}

# RESTITCH
set old_nets {}
set ends {}
dict for {chain entry} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "no scan ports for chain $chain" }
  dict set ends $chain [list [chain_head $scan_in] [chain_tail $scan_out]]
}
dict for {chain entry} $chains {
  foreach inst [lindex $entry 1] {
    set pin [$inst findITerm SI]
    dict set old_nets [[$pin getNet] getName] 1
    $pin disconnect
  }
  set tail [lindex [dict get $ends $chain] 1]
  dict set old_nets [[$tail getNet] getName] 1
  $tail disconnect
}

set hops 0
set leaf_changes 0
dict for {chain entry} $chains {
  lassign $entry clock members
  lassign [dict get $ends $chain] net tail
  set previous ""
  foreach inst $members {
    [$inst findITerm SI] connect $net
    if {$previous ne ""} {
      incr hops
      if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} { incr leaf_changes }
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { error "[$inst getName] drives no net from QN" }
    set previous $inst
  }
  $tail connect $net
  puts [format "chain %2d %-7s %5d flops" $chain $clock [llength $members]]
}

# Buffers that fed only scan-in pins of the old order now drive nothing.
set removed 0
foreach name [dict keys $old_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set loads [llength [$net getBTerms]]
  foreach term [$net getITerms] { if {![$term isOutputSignal]} { incr loads } }
  if {!$loads} { incr removed [drop_dangling $net] }
}
puts "scan hops: $hops, $leaf_changes to another leaf; buffers removed: $removed"

save_stage scan_order
