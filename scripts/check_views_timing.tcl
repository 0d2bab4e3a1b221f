source $::env(SETUP_DIR)/libs.tcl
foreach lib $lib_slow { read_liberty $lib }
read_db $::env(CHECK_DB)

# CONSTRAINTS
# The Liberty views are written without the ports' driving cell, so the layout is timed the same
# way here: every port then switches with no slew, as the model's first table point assumes.
rename set_driving_cell ""
proc set_driving_cell {args} {}
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# PORT FIGURES
# Setup of an input is its data delay to the worst register, less that register's clock latency,
# plus its setup time. The clock-to-output of an output is the data arrival at the port, counted
# from the rising clock edge, which launches every register of the block. Path ends give seconds.
proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

set out $::env(TIMING_REPORT)
set file [open $out.new w]
puts $file "port\tdirection\tclock\tfigure\tps"
set count 0
set clock_ports [concat {*}[lmap clock [all_clocks] { lmap pin [$clock sources] { get_full_name $pin } }]]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set end [lindex [find_timing_paths -from $port -path_delay max] 0]
  if {$end eq "" || [$end is_unconstrained]} {
    puts $file "$name\tinput\t-\tunconstrained\t-"
    continue
  }
  set clock [get_name [$end target_clk]]
  if {[$end is_path_delay]} {
    puts $file "$name\tinput\t$clock\tmax_delay\t-"
    continue
  }
  set points [$end points]
  set data [expr {[$end data_arrival_time] - [[lindex $points 0] arrival]}]
  set setup [expr {$data - [$end target_clk_delay] + [$end margin]}]
  puts $file "$name\tinput\t$clock\tsetup\t[ps $setup]"
  incr count
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set end [lindex [find_timing_paths -to $port -path_delay max] 0]
  if {$end eq "" || [$end is_unconstrained]} {
    puts $file "$name\toutput\t-\tunconstrained\t-"
    continue
  }
  set edge [lindex [[$end source_clk] waveform] 0]
  set figure [expr {[$end data_arrival_time] - $edge}]
  puts $file "$name\toutput\t[get_name [$end target_clk]]\tclock_to_output\t[ps $figure]"
  incr count
}
close $file
if {!$count} { error "no constrained port" }
file rename -force $out.new $out
puts "$count port figures written to $out"
