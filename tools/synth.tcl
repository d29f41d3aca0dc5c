# Bistort-DQE synthesis

# A third argument names other flow settings (release 2.0's); without it the
# script reads those of releases 1.0 and 1.1.
lassign $argv file_list out_dir settings_file
if {$settings_file eq ""} {
  set settings_file flow/settings.tcl
}
source $settings_file
source flow/libraries.tcl
file mkdir $out_dir
set_thread_count $thread_count

# Read libraries, macros last
read_liberty -dont_use [concat $dont_use_cells $synthesis_dont_use] {*}$cell_libs {*}$macro_libs
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs
flow_source $platform_dir/setRC.tcl
flow_source flow/rc.tcl

# Read the file list
set sources {}
set options {}
set list_dir [file dirname $file_list]
set in [open $file_list]
foreach line [split [read $in] \n] {
  regsub {(//|#).*$} $line {} line
  foreach word $line {
    if {[regexp {^\+incdir\+(.+)$} $word -> dirs]} {
      foreach dir [split [string trimright $dirs +] +] { lappend options -include $dir }
    } elseif {[regexp {^-I(.+)$} $word -> dir]} {
      lappend options -include $dir
    } elseif {[file exists $word]} {
      lappend sources $word
    } elseif {[file exists $list_dir/$word]} {
      lappend sources $list_dir/$word
    } else {
      error "$file_list names $word, which does not exist"
    }
  }
}
close $in
read_rtl -top $top_module {*}$options {*}$sources

# Keep every register of the source with its polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Price SLVT against LVT
# An SLVT cell counts as this share larger than its LVT twin. SLVT is capped at 32%
# of the cells, and raising the price moves cells back to LVT.
set_layout_estimate -figures {leak_price 0.04} -port_buffer BUFx2_ASAP7_75t_L

# Tie cells
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

read_sdc -read_dir /opt/signoff $func_sdc
synthesize -stages $out_dir/stages

# Write netlist and reports
write_netlist $out_dir/$top_module.v
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 20 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_wns > $out_dir/wns.txt
report_tns > $out_dir/tns.txt

# Count cells by threshold flavor
set netlist [open $out_dir/$top_module.v]
set counts {}
foreach {all suffix} [regexp -all -inline -line {^\s*\w+_ASAP7_75t_(\w+)\s} [read $netlist]] {
  dict incr counts $suffix
}
close $netlist
set total 0
foreach count [dict values $counts] { incr total $count }
set mix [open $out_dir/flavors.txt w]
dict for {suffix count} $counts {
  puts $mix [format "%-4s %7d %5.1f%%" $suffix $count [expr {100.0 * $count / $total}]]
}
close $mix
