# Library files

proc flavor_tag {flavor} {
  return [string map {LVT L SLVT SL RVT R} $flavor]
}

set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef

# Collect cell views by threshold flavor
proc corner_cell_libs {corner} {
  global threshold_flavors driver_flavor lib_dir
  set libs {}
  foreach flavor [concat $threshold_flavors $driver_flavor] {
    set groups [expr {$flavor eq $driver_flavor ? {INVBUF} : {AO INVBUF OA SIMPLE SEQ}}]
    foreach group $groups {
      lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]] 0]
    }
  }
  return $libs
}
set cell_libs [corner_cell_libs $corner]
set cell_lefs [lmap flavor [concat $threshold_flavors $driver_flavor] {
  string cat $lef_dir/asap7sc7p5t_28_[flavor_tag $flavor]_1x_220121a.lef
}]

# Collect macro views
set macro_libs [lmap name $macro_masters { string cat $lib_dir/$name.lib }]
set macro_lefs [lmap name $macro_masters { string cat $lef_dir/$name.lef }]
