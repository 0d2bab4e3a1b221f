source flow/common.tcl
source flow/scan.tcl
source $::env(ECO_PATCH)
set ::clock_tree_built 1
load_stage start
remove_fillers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)
set start_cells [llength [$block getInsts]]
set touched {}
set removed {}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
  if {$net eq "NULL"} { error "no net $name in the layout" }
  return $net
}

proc patch_net {reference} {
  lassign [split $reference :] kind name
  switch $kind {
    routed { return [find_net $name] }
    new {
      set net [$::block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
      return $net
    }
    default { error "unexpected net reference $reference" }
  }
}

proc attach {term net} {
  set old [$term getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $term disconnect
  }
  $term connect $net
  dict set ::touched [$net getName] 1
  return $old
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)[0-9x]} [[$inst getMaster] getName]]
}

# NEW CELLS
# Gates come from the changed netlist as they are. Registers become scan flops of the same size
# and flavour, as the scan stage made the others.
foreach entry $eco_cells {
  lassign $entry name master pins
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} { error "cannot create $name ($master)" }
  foreach {pin reference} $pins { attach [$cell findITerm $pin] [patch_net $reference] }
}

set new_flops {}
foreach entry $eco_registers {
  lassign $entry name master pins clock_source
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_\w+)$} $master -> size tail]} { error "$name: no scan twin for $master" }
  set escaped [string map {[ \\[ ] \\]} $name]
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_$tail] $escaped]
  foreach {pin reference} $pins { attach [$flop findITerm $pin] [patch_net $reference] }
  lappend new_flops [list $flop $clock_source]
}

# CHANGED INPUTS
# Each changed register input or output takes its new net where its own buffers begin, so that
# the hold buffers in front of it stay. A buffer that also feeds other pins is not followed.
set old_nets {}
foreach entry $eco_points {
  lassign $entry name pin reference
  if {$name eq "port"} {
    set port [$block findBTerm $pin]
    if {$port eq "NULL"} { error "no port $pin" }
    set net [$port getNet]
    set term ""
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    set term [$inst findITerm $pin]
    set net [$term getNet]
  }
  while {$net ne "NULL"} {
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    set driver [driver_of $net]
    if {$loads != 1 || $driver eq "" || ![is_buffer [$driver getInst]]} break
    set term [[$driver getInst] findITerm A]
    set net [$term getNet]
  }
  if {$term eq ""} { error "port $pin has no buffer to take its new net" }
  lappend old_nets [attach $term [patch_net $reference]]
}

# SWEEP
# Gates whose outputs drive nothing any more go, back through their inputs.
set queue $old_nets
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set terms [$net getITerms]
  set driver [driver_of $net]
  if {[llength $terms] > ($driver ne "" ? 1 : 0)} continue
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DLL|TIE)} [$master getName]]} continue
    set live 0
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [$term getNet] ne $net} { set live 1 }
    }
    if {$live} continue
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend queue [$term getNet]
        dict set touched [[$term getNet] getName] 1
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}

# FIRST PLACES
# Each new cell starts at the mean of the pins on its nets that have a place, found again over
# a few passes so that places spread from the layout into the new logic. A new register also
# counts the register of the nearest index in its own array.
proc pin_point {term} {
  set inst [$term getInst]
  if {![$inst isPlaced]} { return "" }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sibling {name} {
  if {![regexp {^(.*)\[([0-9]+)\](.*)$} $name -> base index tail]} { return "" }
  for {set step 1} {$step < 64} {incr step} {
    foreach candidate [list [expr {$index - $step}] [expr {$index + $step}]] {
      set inst [$::block findInst "$base\\\[$candidate\\\]$tail"]
      if {$inst ne "NULL" && [$inst isPlaced]} { return $inst }
    }
  }
  return ""
}

set new_cells [lmap entry $eco_cells { $block findInst [lindex $entry 0] }]
foreach entry $new_flops { lappend new_cells [lindex $entry 0] }
for {set pass 0} {$pass < 8} {incr pass} {
  foreach cell $new_cells {
    set xs {}
    set ys {}
    foreach term [$cell getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [[$term getMTerm] getName] in {CLK clk}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $cell} continue
        set point [pin_point $other]
        if {$point ne ""} { lappend xs [lindex $point 0]; lappend ys [lindex $point 1] }
      }
    }
    set twin [sibling [$cell getName]]
    if {$twin ne ""} {
      set point [pin_point [lindex [$twin getITerms] 0]]
      foreach copy {1 2 3 4} { lappend xs [lindex $point 0]; lappend ys [lindex $point 1] }
    }
    if {![llength $xs]} continue
    $cell setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $cell setPlacementStatus PLACED
  }
}
foreach cell $new_cells {
  if {![$cell isPlaced]} { error "[$cell getName] found no place" }
}

# LEGAL PLACES
# Every start cell is locked, so that only the new cells move.
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [lsearch -exact $new_cells $inst] < 0} { $inst setPlacementStatus PLACED }
}

# CLOCK
# A new flop hangs on the leaf of the nearest flop under the same clock gate or port.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] { return "port:[$term getName]" }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    if {![is_buffer $cell]} { return [string map {\\ {}} [$cell getName]] }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

proc distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])}]
}

set flops_by_root {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [lsearch -exact $new_cells $inst] >= 0} continue
  dict lappend flops_by_root [clock_root $inst] $inst
}

set placed {}
foreach entry $new_flops {
  lassign $entry flop root
  if {![dict exists $flops_by_root $root]} { error "[$flop getName]: no flop of the layout hangs under $root" }
  set nearest ""
  foreach other [dict get $flops_by_root $root] {
    set gap [distance $flop $other]
    if {$nearest eq "" || $gap < $best} { set nearest $other; set best $gap }
  }
  attach [$flop findITerm CLK] [[$nearest findITerm CLK] getNet]
  attach [$flop findITerm SE] [[$nearest findITerm SE] getNet]
  lappend placed [list $flop $nearest]
  puts [format "%s: leaf %s of %s, beside %s (%.1f um)" [$flop getName] [[[$flop findITerm CLK] getNet] getName] $root [$nearest getName] [expr {double($best) / $dbu}]]
}

# SCAN
# A new flop joins the chain right after its neighbour on the same leaf: it takes the
# neighbour's output as scan input and drives what the neighbour's output fed on the chain.
proc output_of {inst} {
  foreach term [$inst getITerms] { if {[$term isOutputSignal]} { return $term } }
  return ""
}

proc is_scan_input {term} {
  return [expr {[[$term getMTerm] getName] eq "SI"}]
}

proc is_scan_out {net} {
  foreach port [$net getBTerms] { if {[string match scan_out* [$port getName]]} { return 1 } }
  return 0
}

# The load of a flop's output that leads on to the next scan input or to scan_out, through
# buffers and lockup latches
proc scan_load {net} {
  if {[is_scan_out $net]} { return [list port [lindex [$net getBTerms] 0]] }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    if {[is_scan_input $term]} { return [list term $term] }
    if {![regexp {^(BUF|HB|DLL)} [[[$term getInst] getMaster] getName]]} continue
    set queue [list [$term getInst]]
    for {set depth 0} {$depth < 16 && [llength $queue]} {incr depth} {
      set queue [lassign $queue cell]
      set next [[output_of $cell] getNet]
      if {$next eq "NULL"} continue
      if {[is_scan_out $next]} { return [list term $term] }
      foreach load [$next getITerms] {
        if {[$load isOutputSignal]} continue
        if {[is_scan_input $load]} { return [list term $term] }
        if {[regexp {^(BUF|HB|DLL)} [[[$load getInst] getMaster] getName]]} { lappend queue [$load getInst] }
      }
    }
  }
  return ""
}

foreach entry $placed {
  lassign $entry flop neighbour
  set net [[$neighbour findITerm QN] getNet]
  set found [scan_load $net]
  if {$found eq ""} { error "[$neighbour getName]: no scan path found from its output" }
  lassign $found kind load
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${prefix}_scan[$flop getId]"]
    [$flop findITerm QN] connect $output
  }
  if {$kind eq "port"} {
    $load disconnect
    $load connect $output
  } else {
    attach $load $output
  }
  attach [$flop findITerm SI] $net
  dict set touched [$output getName] 1
}

# RECORD
set added [expr {[llength [$block getInsts]] - $start_cells + [llength $removed]}]
set file [open $flow_dir/eco1_insert.txt w]
puts $file "cells added: $added ([llength $eco_cells] gates, [llength $new_flops] registers)"
puts $file "cells removed: [llength $removed]"
foreach name [lsort $removed] { puts $file "  removed $name" }
puts $file "nets with changed pins: [dict size $touched]"
foreach name [lsort [dict keys $touched]] { puts $file "  net $name" }
close $file
puts "eco insert: $added cells added, [llength $removed] removed, [dict size $touched] nets with changed pins"

set file [open $flow_dir/eco1_touched.tcl w]
puts $file [list set eco_touched [dict keys $touched]]
puts $file [list set eco_new_cells [lmap cell $new_cells { $cell getName }]]
close $file

save_stage eco1_insert
