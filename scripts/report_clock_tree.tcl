# Clock tree report

source flow/settings.tcl
set timing_corners $repair_corners
source flow/common.tcl
read_stage $route_dir/8_route.odb $func_sdc 1
read_spef $route_dir/detail/8_route.spef
foreach {name variable} {latency_limit CLOCK_LATENCY_LIMIT spread_limit CLOCK_SPREAD_LIMIT} {
  set $name [expr {[info exists ::env($variable)] ? $::env($variable) : [set clock_$name]}]
}

# Judge insertion delay and spread of each clock at each corner
# The spread runs from the earliest early arrival to the latest late one over the
# registers and SRAMs, derates included, so it bounds the skew of any pair.
set failed 0
foreach clock {clk reg_clk} {
  foreach corner $timing_corners {
    with_output_to_variable latency_text [list report_clock_latency -clock $clock -scenes $corner -digits 1]
    with_output_to_variable skew_text [list report_clock_skew -clock $clock -scenes $corner -digits 1]
    if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $latency_text -> early late]} {
      puts "FAIL  clock $clock $corner: no latency reported"
      incr failed
      continue
    }
    set spread [expr {$late - $early}]
    set skew [expr {[regexp {(-?[\d.]+) setup skew} $skew_text -> value] ? $value : "none"}]
    set ok [expr {$late <= $latency_limit && $spread <= $spread_limit}]
    puts [format "clock %-8s %s insertion %.1f to %.1f ps, spread %.1f ps (limits %.1f and %.1f), timer's setup skew %s ps" \
      $clock $corner $early $late $spread $latency_limit $spread_limit $skew]
    puts [format "%s  clock %s %s" [expr {$ok ? "PASS" : "FAIL"}] $clock $corner]
    if {!$ok} {
      incr failed
    }
  }
}

if {$failed > 0} {
  puts "clock tree check failed: $failed clocks and corners"
  exit 1
}
puts "clock tree check passed"
