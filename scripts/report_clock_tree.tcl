# Clock tree report

# FLOW_DIR names the folder of another release's settings and common stage setup
# (v2_0/flow for release 2.0); without it the script reads those of 1.0 and 1.1.
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
source $flow_dir/settings.tcl
set report_corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : $corner}]
set timing_corners [list $report_corner]
source $flow_dir/common.tcl
set_thread_count 4
read_stage $route_dir/8_route.odb $func_sdc 1
read_spef $route_dir/detail/8_route.spef
# Skew budgets of the plan, section Clock tree
# Release 2.0's settings give their own loop budget.
if {![info exists clock_loop_skew_limit]} {
  set clock_loop_skew_limit 30.0
}
set clock_port_skew_limit 30.0
foreach {name variable} {latency_limit CLOCK_LATENCY_LIMIT spread_limit CLOCK_SPREAD_LIMIT \
    loop_skew_limit LOOP_SKEW_LIMIT port_skew_limit PORT_SKEW_LIMIT} {
  set $name [expr {[info exists ::env($variable)] ? $::env($variable) : [set clock_$name]}]
}
set failed 0

# Judge insertion delay and spread of each clock
# The spread runs from the earliest early arrival to the latest late one over the
# registers and SRAMs, derates included, so it bounds the skew of any pair.
foreach clock {clk reg_clk} {
  with_output_to_variable latency_text [list report_clock_latency -clock $clock -digits 1]
  if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $latency_text -> early late]} {
    puts "FAIL  clock $clock $report_corner: no latency reported"
    incr failed
    continue
  }
  set spread [expr {$late - $early}]
  set ok [expr {$late <= $latency_limit && $spread <= $spread_limit}]
  puts [format "clock %-8s %s insertion %.1f to %.1f ps, global skew %.1f ps (limits %.1f and %.1f)" \
    $clock $report_corner $early $late $spread $latency_limit $spread_limit]
  puts [format "%s  clock %s %s" [expr {$ok ? "PASS" : "FAIL"}] $clock $report_corner]
  if {!$ok} {
    incr failed
  }
}

# Clock arrival at a register's clock pin
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Report the spread of a group of registers, which bounds every pair's local skew
proc spread_of {label pins limit {judged 1}} {
  if {[llength $pins] == 0} {
    puts "FAIL  $label: no registers found"
    return 1
  }
  set times {}
  foreach pin $pins {
    lappend times [arrival $pin]
  }
  set times [lsort -real $times]
  set spread [expr {[lindex $times end] - [lindex $times 0]}]
  set ok [expr {$spread <= $limit}]
  if {!$judged} {
    puts [format "%s: %d registers, arrivals %.1f to %.1f ps, local skew at most %.1f ps (limit %.1f at %s, reported only)" \
      $label [llength $pins] [lindex $times 0] [lindex $times end] $spread $limit $::clock_loop_skew_corners]
    return 0
  }
  puts [format "%s  %s: %d registers, arrivals %.1f to %.1f ps, local skew at most %.1f ps (limit %.1f)" \
    [expr {$ok ? "PASS" : "FAIL"}] $label [llength $pins] [lindex $times 0] [lindex $times end] $spread $limit]
  return [expr {!$ok}]
}

# Judge the state cost registers of each lane's add-compare-select loop
# Release 2.0 judges its loop budget only at the corners that its settings name.
if {![info exists clock_loop_skew_corners]} {
  set clock_loop_skew_corners [list $report_corner]
}
set loop_judged [expr {$report_corner in $clock_loop_skew_corners}]
foreach lane {0 1} {
  set pins [get_pins -quiet "gen_lane\\\[$lane\\\].u_lane.u_trellis.cost*/CLK"]
  incr failed [spread_of "lane $lane ACS cost registers $report_corner" $pins $loop_skew_limit $loop_judged]
}

# Judge the template and edge-cost registers of each lane's template-to-rate loop
if {[info exists clock_loop_template_to_rate] && $clock_loop_template_to_rate} {
  foreach lane {0 1} {
    set pins [get_pins -quiet [list "gen_lane\\\[$lane\\\].u_lane.u_trellis.template*/CLK" \
      "gen_lane\\\[$lane\\\].u_lane.u_trellis.even_edge*/CLK" "gen_lane\\\[$lane\\\].u_lane.u_trellis.odd_edge*/CLK"]]
    incr failed [spread_of "lane $lane template-to-rate registers $report_corner" $pins $loop_skew_limit $loop_judged]
  }
}

# Judge the port registers against the mean arrival of their clock
foreach {clock ports} {
  clk {coef_valid coef_head coef_data[*] coef_ready lvl_ready lvl_valid lvl_last lvl_data[*] sum_ready sum_valid sum_data[*]}
  reg_clk {reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}
} {
  set clock_pins {}
  set ins [get_fanout -from [get_ports -quiet $ports] -endpoints_only -flat]
  set outs [get_fanin -to [get_ports -quiet $ports] -startpoints_only -flat]
  foreach pin [concat $ins $outs] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set clock_pin [get_pins -quiet "$cell/CLK"]
    if {[llength $clock_pin] == 1 && [get_property $clock_pin is_register_clock]} {
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
  set pins [dict values $clock_pins]
  set mean [mean_clock_arrival $clock]
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, abs([arrival $pin] - $mean))}]
  }
  set ok [expr {[llength $pins] > 0 && $worst <= $port_skew_limit}]
  puts [format "%s  %s port registers %s: %d registers, mean arrival %.1f ps, farthest %.1f ps from it (limit %.1f)" \
    [expr {$ok ? "PASS" : "FAIL"}] $clock $report_corner [llength $pins] $mean $worst $port_skew_limit]
  if {!$ok} {
    incr failed
  }
}

# Judge the skew that each loop's worst pairs lose
# The worst setup path into each state is found as in the loop slack report. The
# loss is the launch clock arrival less the capture clock arrival, each with its
# own derate, less the CRPR credit that the timer gives back on the common path.
proc pair_loss {from to} {
  set ends [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  set start_pin [get_full_name [[lindex [$end points] 0] pin]]
  regsub {/[^/]*$} $start_pin {} start
  set launch [get_property [get_pins $start/CLK] arrival_max_rise]
  set capture [expr {1e12 * [[$end target_clk_path] arrival]}]
  set crpr [expr {1e12 * [$end crpr]}]
  return [dict create launch $launch capture $capture skew [expr {$capture - $launch}] crpr $crpr \
    loss [expr {$launch - $capture - $crpr}]]
}

# Take the loop pair limit, or report the losses unjudged where the settings ask
if {[info exists ::env(LOOP_PAIR_SKEW_LIMIT)]} {
  set loop_pair_skew_limit $::env(LOOP_PAIR_SKEW_LIMIT)
} elseif {[info exists clock_loop_pair_skew_limit]} {
  set loop_pair_skew_limit $clock_loop_pair_skew_limit
}
set report_pairs [expr {[info exists clock_loop_pair_losses] && $clock_loop_pair_losses}]
if {[info exists loop_pair_skew_limit] || $report_pairs} {
  set lanes {}
  foreach cell [get_cells -quiet {gen_lane[*].u_lane.u_trellis.cost[0][0]*}] {
    if {[regexp {^gen_lane\[(\d+)\]} [get_full_name $cell] -> lane]} {
      lappend lanes $lane
    }
  }
  set lanes [lsort -integer -unique $lanes]
  if {[llength $lanes] == 0} {
    puts "FAIL  loop pairs $report_corner: no cost register of any lane found"
    incr failed
  }
  foreach lane $lanes {
    set prefix [format {gen_lane[%d].u_lane.u_trellis} $lane]
    foreach {kind label} {acs ACS template_to_rate template-to-rate} {
      set worst {}
      set missing 0
      foreach state {0 1 2 3 4 5 6 7} {
        if {$kind eq "acs"} {
          set from [get_cells -quiet $prefix.cost\[*\]\[*\]*]
          set to [get_cells -quiet $prefix.cost\[$state\]\[*\]*]
        } else {
          set from [get_cells -quiet $prefix.template\[*\]\[*\]*]
          set to [get_cells -quiet [list $prefix.even_edge\[$state\]\[*\]* $prefix.odd_edge\[$state\]\[*\]*]]
        }
        set pair {}
        if {[llength $from] > 0 && [llength $to] > 0} {
          set pair [pair_loss $from $to]
        }
        if {$pair eq {}} {
          puts [format "FAIL  lane %d state %d %s loop pair %s: no constrained path from %d to %d registers" \
            $lane $state $label $report_corner [llength $from] [llength $to]]
          incr missing
          continue
        }
        puts [format "loop pair lane %d state %d %-16s %s: launch %.1f ps, capture %.1f ps, skew %.1f ps,\
          CRPR %.1f ps, loss %.1f ps" \
          $lane $state $label $report_corner [dict get $pair launch] [dict get $pair capture] \
          [dict get $pair skew] [dict get $pair crpr] [dict get $pair loss]]
        if {$worst eq {} || [dict get $pair loss] > [dict get $worst loss]} {
          set worst [dict replace $pair state $state]
        }
      }
      if {$missing > 0} {
        incr failed
        continue
      }
      if {![info exists loop_pair_skew_limit]} {
        puts [format "loop pairs lane %d %s %s: worst loss %.1f ps at state %d (skew %.1f ps, CRPR %.1f ps), reported only" \
          $lane $label $report_corner [dict get $worst loss] [dict get $worst state] [dict get $worst skew] [dict get $worst crpr]]
        continue
      }
      set ok [expr {[dict get $worst loss] <= $loop_pair_skew_limit}]
      puts [format "%s  lane %d %s loop pairs %s: worst loss %.1f ps at state %d (skew %.1f ps, CRPR %.1f ps), limit %.1f ps" \
        [expr {$ok ? "PASS" : "FAIL"}] $lane $label $report_corner [dict get $worst loss] [dict get $worst state] \
        [dict get $worst skew] [dict get $worst crpr] $loop_pair_skew_limit]
      if {!$ok} {
        incr failed
      }
    }
  }
}

if {$failed > 0} {
  puts "clock tree check failed: $failed items"
  exit 1
}
puts "clock tree check passed"
