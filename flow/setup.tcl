set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(SETUP_DIR)
set flavours $::env(FLAVOURS)
set clock_flavour [lindex $flavours 0]
file mkdir $out

array set suffix {RVT R LVT L SLVT SL}
if {"SLVT" eq $clock_flavour} {
  error "SLVT must not be the first flavour: it would give every flop and clock buffer"
}

proc write_list {path name values} {
  set file [open $path a]
  puts $file "set $name [list [lsort -unique $values]]"
  close $file
}

# LIBRARIES
set families {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
              SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}
set cell_lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach corner {SS FF TT} { set libs($corner) {} }
foreach flavour $flavours {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_$suffix($flavour)_1x_220121a.lef
  foreach corner {SS FF TT} {
    foreach family $families {
      set path $platform/lib/NLDM/asap7sc7p5t_[format $family $flavour $corner]
      if {![file exists $path]} { error "missing Liberty $path" }
      lappend libs($corner) $path
    }
  }
}

# The macros have a typical view only, and go last because the first file sets the units.
set macro_lib {}
set macro_lef {}
foreach macro $::env(MACROS) {
  lappend macro_lib $platform/lib/NLDM/$macro.lib
  lappend macro_lef $platform/lef/$macro.lef
}
set libs_file $out/libs.tcl
file delete $libs_file
set file [open $libs_file w]
puts $file "set tech_lef [list [lindex $cell_lefs 0]]"
puts $file "set cell_lefs [list [lrange $cell_lefs 1 end]]"
puts $file "set macro_lef [list $macro_lef]"
puts $file "set macro_lib [list $macro_lib]"
puts $file "set lib_slow [list [concat $libs(SS) $macro_lib]]"
puts $file "set lib_fast [list [concat $libs(FF) $macro_lib]]"
puts $file "set lib_typical [list [concat $libs(TT) $macro_lib]]"
puts $file "set rcx_rules [list $platform/rcx_patterns.rules]"
puts $file "set tracks_file [list $platform/openRoad/make_tracks.tcl]"
puts $file "set site asap7sc7p5t"
puts $file "set tap_cell TAPCELL_ASAP7_75t_$suffix($clock_flavour)"
close $file

# CELL LISTS
foreach lib $libs(SS) { read_liberty $lib }

set dont_use {}
set barred {}
set synth_only {}

proc bar {rule name} {
  lappend ::dont_use $name
  dict lappend ::barred $rule $name
}

set hold_cells {}
set clock_buffers {}
set clock_inverters {}
set clock_gates {}
set flops {}
foreach cell [get_lib_cells *] {
  set name [get_name $cell]
  set size 99
  regexp {^([A-Za-z0-9]+?)x(p?[0-9]+(?:p[0-9]+)?)[a-zA-Z]*_ASAP7} $name -> base size
  set drive [string map {p .} $size]
  if {[string index $size 0] eq "p"} { set drive "0$drive" }
  set inputs [llength [get_lib_pins -quiet -of_objects $cell -filter "direction == input"]]

  # Delay cells are for hold repair alone.
  if {[string match HB* $name]} {
    bar "delay cells, kept for hold repair" $name
    lappend hold_cells $name
    continue
  }

  # Weak and wide logic
  if {$drive < 1.0} { bar "drive below 1" $name }
  if {$inputs > 6} { bar "more than six inputs" $name }

  # Latches; the clock gates are whole cells and need none.
  if {[regexp {^D[HL]Lx} $name]} { bar "latches" $name }

  # Flops without a scan twin: DFFHQx4 has Q where every SDFH has QN.
  if {[regexp {^DFF([HL])(QN?)x([0-9]+)_ASAP7_75t_(\w+)$} $name -> edge output size tag]} {
    set twin [get_lib_cells -quiet SDF${edge}x${size}_ASAP7_75t_$tag]
    if {$twin eq "" || $output ne "QN"} { bar "flops without a scan twin" $name } else { lappend flops $name }
  } elseif {[string match DFF* $name]} {
    bar "flops without a scan twin" $name
  }

  # Synthesis maps to plain rising flops of drive 1 to 3; scan comes in after the floorplan.
  if {[regexp {^(SDF|DFFL)} $name]} { lappend synth_only $name }

  # Clock tree: strong buffers and inverters, and the clock gates of every drive
  if {[string match ICG* $name]} { lappend clock_gates $name }
  if {[string match *_$suffix($clock_flavour) $name] && $drive >= 4} {
    if {[get_property $cell is_buffer]} { lappend clock_buffers $name }
    if {[get_property $cell is_inverter]} { lappend clock_inverters $name }
  }
}

set cells_file $out/cells.tcl
file delete $cells_file
write_list $cells_file dont_use $dont_use
write_list $cells_file synth_dont_use [concat $dont_use $synth_only]
write_list $cells_file hold_cells $hold_cells
write_list $cells_file clock_buffers $clock_buffers
write_list $cells_file clock_inverters $clock_inverters
write_list $cells_file clock_gates $clock_gates
write_list $cells_file scan_flops [lmap flop $flops { regsub {^DFF([HL])QN} $flop {SDF\1} }]
puts "cell lists: [llength [lsort -unique $dont_use]] cells barred, [llength $clock_buffers] clock buffers, [llength $clock_inverters] clock inverters"
set report [open $out/cells_report.txt w]
puts $report [format "%-36s %6s" rule cells]
dict for {rule names} $barred { puts $report [format "%-36s %6d" $rule [llength [lsort -unique $names]]] }
puts $report [format "%-36s %6d" "barred in all" [llength [lsort -unique $dont_use]]]
puts $report [format "%-36s %6d" "kept for scan only (synthesis)" [llength [lsort -unique $synth_only]]]
puts $report [format "%-36s %6d" "cells in the libraries" [llength [get_lib_cells *]]]
close $report

# WIRE RC
# Each routing layer is fitted by OpenRCX extractions of test sets of parallel wires of 20 um,
# between crossing combs on the layers below and above at every second track. Five wires at every
# second track are the half-full neighbourhood of a routed block, and the middle wire's total
# capacitance (ground and coupling) and resistance per um are the layer's estimate. A lone wire
# and five wires on adjacent tracks bound the coupling, and their capacitance over the half-full
# one gives the layer's crowding factors, which estimates that know each net's neighbours take.
read_lef [lindex $cell_lefs 0]
set tech [[ord::get_db] getTech]
set chip [odb::dbChip_create [ord::get_db] $tech]
set block [odb::dbBlock_create $chip rc_fit]
set dbu [$tech getDbUnitsPerMicron]
$block setDieArea [odb::Rect x 0 0 [expr {2000 * $dbu}] [expr {200 * $dbu}]]

proc track_pitch {layer} {
  if {[$layer getDirection] eq "HORIZONTAL"} { return [$layer getPitchY] }
  return [$layer getPitchX]
}

proc draw {block name layer segments {pins 0}} {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach segment $segments {
    $encoder newPath $layer ROUTED
    foreach {x y} $segment { $encoder addPoint $x $y }
  }
  $encoder end
  if {$pins} {
    set half [expr {[$layer getWidth] / 2}]
    foreach {tag x y} [concat a [lrange [lindex $segments 0] 0 1] b [lrange [lindex $segments 0] 2 3]] {
      set term [odb::dbBTerm_create $net ${name}_$tag]
      $term setIoType INPUT
      set pin [odb::dbBPin_create $term]
      odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
      $pin setPlacementStatus PLACED
    }
  }
}

# Neighbourhoods, one above the other: name, wires, tracks between wires, and the measured wire
set neighbourhoods {half 5 2 2 lone 1 1 0 crowded 5 1 2}
set routing_layers {M1 M2 M3 M4 M5 M6 M7}
set length [expr {20 * $dbu}]
set origin 0
set measured {}
foreach name $routing_layers {
  set layer [$tech findLayer $name]
  set pitch [track_pitch $layer]
  set level [$layer getRoutingLevel]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set x0 [expr {$origin + 20 * $dbu}]
  set y0 [expr {20 * $dbu}]

  foreach {kind wires spacing middle} $neighbourhoods {
    set group_width [expr {8 * $pitch}]
    for {set i 0} {$i < $wires} {incr i} {
      set offset [expr {$i * $spacing * $pitch}]
      if {$horizontal} {
        set segment [list $x0 [expr {$y0 + $offset}] [expr {$x0 + $length}] [expr {$y0 + $offset}]]
      } else {
        set segment [list [expr {$x0 + $offset}] $y0 [expr {$x0 + $offset}] [expr {$y0 + $length}]]
      }
      draw $block ${name}_${kind}_wire$i $layer [list $segment] [expr {$i == $middle}]
    }
    lappend measured ${name}_${kind}_wire$middle

    # Crossing combs, each tooth across the group, joined by a spine well away from it
    foreach neighbour [list [expr {$level - 1}] [expr {$level + 1}]] {
      set cross [$tech findRoutingLayer $neighbour]
      if {$cross eq "NULL" || $neighbour < 1} continue
      set step [expr {2 * [track_pitch $cross]}]
      set segments {}
      set reach [expr {$group_width + 2 * $dbu}]
      for {set along 0} {$along <= $length} {incr along $step} {
        if {$horizontal} {
          set x [expr {$x0 + $along}]
          lappend segments [list $x [expr {$y0 - $dbu}] $x [expr {$y0 + $reach + 4 * $dbu}]]
        } else {
          set y [expr {$y0 + $along}]
          lappend segments [list [expr {$x0 - $dbu}] $y [expr {$x0 + $reach + 4 * $dbu}] $y]
        }
      }
      if {$horizontal} {
        lappend segments [list $x0 [expr {$y0 + $reach + 4 * $dbu}] [expr {$x0 + $length}] [expr {$y0 + $reach + 4 * $dbu}]]
      } else {
        lappend segments [list [expr {$x0 + $reach + 4 * $dbu}] $y0 [expr {$x0 + $reach + 4 * $dbu}] [expr {$y0 + $length}]]
      }
      draw $block ${name}_${kind}_comb[$cross getName] $cross $segments
    }
    set y0 [expr {$y0 + 60 * $dbu}]
  }
  set origin [expr {$origin + 250 * $dbu}]
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef -nets $measured $out/rc_fit.spef

# SPEF is in pF and ohm; the session counts in kilohm and fF, as the Liberty does.
set spef [open $out/rc_fit.spef]
set names {}
set net ""
while {[gets $spef line] >= 0} {
  if {[regexp {^\*(\d+) (\S+)_wire\d$} $line -> index name]} { dict set names *$index $name }
  if {[regexp {^\*D_NET (\S+) (\S+)} $line -> index total]} {
    set net [dict get $names $index]
    set c($net) [expr {$total * 1000.0 / 20.0}]
    set ohms($net) 0.0
    set section ""
  }
  if {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} continue
  if {$net ne "" && $section eq "RES" && [regexp {^\d+ \S+ \S+ (\S+)} $line -> value]} {
    set ohms($net) [expr {$ohms($net) + $value}]
  }
}
close $spef

set fit_file [open $out/rc_fit.txt w]
puts $fit_file [format "%-6s %12s %12s %12s %12s" layer ohm_per_um fF_per_um lone crowded]
set rc_file [open $out/rc.tcl w]
set crowding_file [open $out/crowding.tcl w]
foreach name $routing_layers {
  foreach kind {half lone crowded} {
    if {![info exists c(${name}_$kind)]} { error "no extraction of the $kind $name wire" }
  }
  set r($name) [expr {$ohms(${name}_half) / 20.0 / 1000.0}]
  set c($name) $c(${name}_half)
  set lone [expr {$c(${name}_lone) / $c($name)}]
  set crowded [expr {$c(${name}_crowded) / $c($name)}]
  puts $fit_file [format "%-6s %12.4f %12.4f %12.3f %12.3f" $name [expr {$r($name) * 1000}] $c($name) $lone $crowded]
  puts $rc_file [format "set_layer_rc -layer %s -resistance %.5e -capacitance %.5e" $name $r($name) $c($name)]
  puts $crowding_file [format "set layer_crowding(%s) {%.4f %.4f}" $name $lone $crowded]
}
close $crowding_file

# Vias: neither the rules nor the LEF give cut resistance, so the platform's values stand.
set platform_rc [open $platform/setRC.tcl]
foreach line [split [read $platform_rc] "\n"] {
  if {[regexp {set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)} $line -> via value]} {
    puts $rc_file "set_layer_rc -via $via -resistance $value"
    puts $fit_file [format "%-6s %12.4f ohm per cut, the platform's" $via [expr {$value * 1000}]]
  }
}
close $platform_rc

# Short nets stay on M2 to M5, so estimates before layer assignment take their means by direction.
# Clock nets are routed on M5 and above.
set h_r [expr {($r(M2) + $r(M4)) / 2}]
set h_c [expr {($c(M2) + $c(M4)) / 2}]
set v_r [expr {($r(M3) + $r(M5)) / 2}]
set v_c [expr {($c(M3) + $c(M5)) / 2}]
puts $rc_file [format "set_wire_rc -signal -h_resistance %.5e -h_capacitance %.5e -v_resistance %.5e -v_capacitance %.5e" $h_r $h_c $v_r $v_c]
puts $rc_file [format "set_wire_rc -clock -resistance %.5e -capacitance %.5e" $r(M5) $c(M5)]
close $rc_file
close $fit_file

# STAGE MARGINS
# A setup margin is the wire's share of a path times the error of that stage's wire estimate
# against extraction. Wires take about 30% of a vclk path here. At global routing 90% of the nets
# over 20 um lie within 21% of OpenRCX (make correlation on the signoff-8 layout). Placement and the
# tree stage estimate from Steiner lengths with mean layers and cannot do better, so they take 25%,
# and detailed routing is extracted with the sign-off rules, leaving the max-RC corner and coupling
# (5%). The period is the configuration's vclk period: 909 ps gives 68, 68, 57 and 14 ps, and 769 ps
# 58, 58, 48 and 12 ps.
if {![info exists ::env(VCLK_PERIOD_PS)] || ![string is double -strict $::env(VCLK_PERIOD_PS)]} {
  error "no vclk period for the stage margins (VCLK_PERIOD_PS)"
}
set period [expr {double($::env(VCLK_PERIOD_PS))}]
set wire_share 0.30
set margin_file [open $out/margins.tcl w]
foreach {stage error} {place 0.25 cts 0.25 grt 0.21 drt 0.05} {
  puts $margin_file [format "set setup_margin(%s) %.0f" $stage [expr {$period * $wire_share * $error}]]
}
close $margin_file
puts "set-up written to $out"
