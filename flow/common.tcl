set flow_dir $::env(FLOW_DIR)
source $::env(SETUP_DIR)/libs.tcl
source $::env(SETUP_DIR)/cells.tcl
source $::env(SETUP_DIR)/margins.tcl
source flow/settings.tcl

foreach lib $lib_slow { read_liberty $lib }

proc load_stage {stage} {
  read_db $::flow_dir/$stage.odb
  source $::env(SETUP_DIR)/rc.tcl
  source $::env(ESTIMATES_HOOK)
  set_dont_use $::dont_use
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  read_sdc $::env(SDC_FILE)
}

proc save_stage {stage} {
  write_db $::flow_dir/$stage.odb
  write_def $::flow_dir/$stage.def
}

# Setup repair to a margin, by flavour swaps alone first where the settings ask for it
proc repair_setup {margin} {
  if {$::vt_first} { repair_timing -setup -sequence vt_swap -setup_margin $margin }
  repair_timing -setup -setup_margin $margin
}

proc macros_of_store {store} {
  foreach {name pattern count} $::macro_stores { if {$name eq $store} break }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::macro_master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found]
}

proc clock_domain {inst} {
  # Follows the clock pin back through clock gates and buffers to the clock port.
  set pin [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} { return "" }
    foreach term [$net getBTerms] { return [$term getName] }
    set driver ""
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set pin ""
    foreach input {CLK A} {
      set candidate [$cell findITerm $input]
      if {$candidate ne "NULL"} { set pin $candidate; break }
    }
    if {$pin eq ""} { return "" }
  }
  return ""
}
