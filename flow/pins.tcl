source flow/common.tcl
load_stage scan_swap

# PINS BY INTERFACE
# The video path runs west to east: DMA in on the west edge, scaler out on the east edge. The
# pass-through crosses south to north within the span of the macro rows, whose wires run over the
# macros on M5 and M7. Register port, scan and the clocks and resets of vclk and cfg_clk enter from
# the west, next to the logic that they serve; fclk enters from the south with its pass-through.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns { foreach port [get_ports $pattern] { lappend names [get_name $port] } }
  if {![llength $names]} { error "no port matches $patterns" }
  return $names
}

if {![info exists ::env(PINS_FROM)] || $::env(PINS_FROM) eq ""} {
  set core [$block getCoreArea]
  set row_west [expr {[$core xMin] / double($dbu)}]
  set south_east 0
  set north_east 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} { set south_east [expr {max($south_east, [$box xMax] / double($dbu))}] }
    if {[$box yMax] == [$core yMax]} { set north_east [expr {max($north_east, [$box xMax] / double($dbu))}] }
  }
  if {!$south_east || !$north_east} { error "the macro rows are not at the core edges" }

  set_io_pin_constraint -region left:* -pin_names [port_names {dma_* reg_* scan_* vclk vclk_rst_n cfg_clk cfg_rst_n}]
  set_io_pin_constraint -region right:* -pin_names [port_names {scl_*}]
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $row_west $south_east] -pin_names [port_names {pt_in_* fclk}]
  set_io_pin_constraint -region [format "top:%.3f-%.3f" $row_west $north_east] -pin_names [port_names {pt_out_*}]
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
} else {
  # PINS OF A RELEASED SLOT
  # A grade takes the pins of the release whose slot it fills: every signal pin's shape and place
  # is copied from that release's final DEF, so that the ports, shapes and order stay its own.
  set file [open $::env(PINS_FROM)]
  set text [read $file]
  close $file
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> def_dbu]} { error "no units in $::env(PINS_FROM)" }
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins]} { error "no PINS section in $::env(PINS_FROM)" }
  set scale [expr {$dbu / double($def_dbu)}]
  set copied 0
  foreach entry [regexp -all -inline {\n *- [^;]*;} $pins] {
    if {[regexp {\+ USE (POWER|GROUND)} $entry]} continue
    if {![regexp {^\s*- (\S+) \+ NET \S+ .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$} \
          $entry -> name layer x1 y1 x2 y2 x y]} {
      error "pin entry not understood in $::env(PINS_FROM): [string trim $entry]"
    }
    set term [$block findBTerm $name]
    if {$term eq "NULL"} { error "pin $name of $::env(PINS_FROM) is no port of the design" }
    foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] \
      [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}] \
      [expr {round(($x + $x2) * $scale)}] [expr {round(($y + $y2) * $scale)}]
    $pin setPlacementStatus PLACED
    incr copied
  }
  set ports [llength [lsearch -all -not -regexp [lmap term [$block getBTerms] { [$term getNet] getSigType }] {POWER|GROUND}]]
  if {$copied != $ports} { error "$copied pins copied from $::env(PINS_FROM) for $ports signal ports" }
  puts "pins: $copied copied from $::env(PINS_FROM)"
}

save_stage pins
