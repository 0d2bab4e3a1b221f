# WIRE ESTIMATES
# Sourced after the set-up's rc.tcl wherever wires are estimated. The model "fitted" keeps the
# per-layer values of rc.tcl. The model "crowding" has laypnr forecast extraction from the kit's
# rules and scale each layer's fitted values between its lone and crowded factors. laypnr ends a
# rules forecast at a plain set_layer_rc, so the fitted values are given again with -fitted.
set estimate_model fitted
if {[info exists ::env(ESTIMATE_MODEL)]} { set estimate_model $::env(ESTIMATE_MODEL) }
switch -- $estimate_model {
  fitted {
    set_estimate_model forecast
  }
  crowding {
    source $::env(SETUP_DIR)/crowding.tcl
    set_extraction_rules_file $::rcx_rules
    set rc_file [open $::env(SETUP_DIR)/rc.tcl]
    foreach line [split [read $rc_file] "\n"] {
      if {[regexp {^set_layer_rc -layer (\S+) (.*)$} $line -> layer values]} {
        set_layer_rc -layer $layer {*}$values -fitted -crowding $layer_crowding($layer)
      } elseif {[string match set_wire_rc* $line]} {
        eval $line
      }
    }
    close $rc_file
    set_estimate_model forecast
  }
  default {
    error "unknown estimate model '$estimate_model'"
  }
}
