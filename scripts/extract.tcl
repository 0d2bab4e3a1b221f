# EXTRACTION AS SIGN-OFF EXTRACTS
# OpenRCX with the kit's rules on a routed DEF. Neither the rules nor the LEF give a cut
# resistance, so each via layer takes the platform's value per cut (in the set-up's rc.tcl, in
# kohm), which sign-off gives its extraction too. Without them every via would extract as 0 ohm,
# and clock and macro-input wires read faster than at sign-off: the flow's final FF hold figure
# was up to 2.1 ps above sign-off's on that account (runs/hold-margin.rst).
source $::env(SETUP_DIR)/libs.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lef { read_lef $lef }
read_def $::env(EXTRACT_DEF)

set cuts 0
set rc [open $::env(SETUP_DIR)/rc.tcl]
foreach line [split [read $rc] "\n"] {
  if {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)$} $line -> via kohm]} {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} { error "no via layer $via in the technology" }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $rc
if {$cuts < 6} { error "only $cuts via resistances in rc.tcl" }

# OPENRCX
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)

# ROUTED LENGTH OF EACH NET, for the correlation
if {[info exists ::env(EXTRACT_LENGTHS)] && $::env(EXTRACT_LENGTHS) ne ""} {
  report_wire_length -net [get_nets *] -detailed_route -file $::env(EXTRACT_LENGTHS)
}
