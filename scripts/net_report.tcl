# Load and worst transition of one net at the slow corner, on a sign-off run's layout and
# extracted parasitics, against the driver's limits in the kit's Liberty
source $::env(SETUP_DIR)/libs.tcl
foreach lib $lib_slow { read_liberty $lib }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lef { read_lef $lef }
read_def $::env(NET_DEF)
read_sdc $::env(NET_SDC)
read_spef $::env(NET_SPEF)

set net [get_nets $::env(NET)]
if {[llength $net] != 1} { error "no net $::env(NET)" }
with_output_to_variable report { report_net -digits 3 $net }
puts $report
if {![regexp {Total capacitance: \S+-(\S+)} $report -> load]} { error "no total capacitance for $::env(NET)" }

# LIMITS
# A pin's limit from the Liberty of its cell, else the library's default
proc liberty_limit {cell pin attribute} {
  foreach lib $::lib_slow {
    if {![info exists ::liberty($lib)]} {
      if {[string match *.gz $lib]} {
        set ::liberty($lib) [exec zcat $lib]
      } else {
        set file [open $lib]
        set ::liberty($lib) [read $file]
        close $file
      }
    }
    set text $::liberty($lib)
    set start [string first "cell ($cell)" $text]
    if {$start < 0} continue
    set start [string first "pin ($pin)" $text $start]
    set end [string first "cell (" $text $start]
    set next_pin [string first "pin (" $text [expr {$start + 1}]]
    if {$next_pin >= 0 && ($end < 0 || $next_pin < $end)} { set end $next_pin }
    if {[regexp "\\s$attribute : (\[0-9.\]+)" [string range $text $start $end] -> value]} { return $value }
    if {[regexp "default_$attribute : (\[0-9.\]+)" $text -> value]} { return $value }
    error "no $attribute for $cell/$pin"
  }
  error "no Liberty holds $cell"
}
proc cell_of {pin} { get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]] }
proc pin_name {pin} { lindex [split [get_full_name $pin] /] end }

# SLEWS AND LOAD
set driver ""
set worst_margin 1e30
foreach pin [get_pins -of_objects $net] {
  if {[get_property $pin direction] eq "output"} { set driver $pin; continue }
  set slew [get_property $pin slew_max]
  set limit [liberty_limit [cell_of $pin] [pin_name $pin] max_transition]
  if {$limit - $slew < $worst_margin} {
    set worst_margin [expr {$limit - $slew}]
    set worst [list [get_full_name $pin] $slew $limit]
  }
}
if {$driver eq ""} { error "net $::env(NET) has no driver" }
set capacitance [liberty_limit [cell_of $driver] [pin_name $driver] max_capacitance]
puts [format "net %s driven by %s (%s): load %s fF against %s fF; worst transition %.1f ps at %s against %s ps" \
  $::env(NET) [get_full_name $driver] [cell_of $driver] $load $capacitance [lindex $worst 1] [lindex $worst 0] [lindex $worst 2]]
