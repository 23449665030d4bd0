# Cells by unit

# Take the level, output folder, constraints, platform folder and sources
set level [lindex $argv 0]
set out_dir [lindex $argv 1]
set sdc_file [lindex $argv 2]
set platform_dir [lindex $argv 3]
set sources [lrange $argv 4 end]
if {$level ni {ulc_port ulc_top}} {
  error "unknown level '$level', expected ulc_port or ulc_top"
}
file mkdir $out_dir
set_thread_count 2

# Read the slow corner as the level's own synthesis does
set lib_dir $platform_dir/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz
  }
}
if {$level eq "ulc_port"} {
  set macro_names {fakeregfile_64x64 fakeram_256x64}
} else {
  set macro_names {fakeram_256x128}
}
foreach macro $macro_names {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_names {
  read_lef $platform_dir/lef/$macro.lef
}

# Bar the cells and price the flavours as the flat run does
set_dont_use {*DFFHQx4* *DFFLQx4* *DFFASRHQN* *DHLx* *DLLx* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *x1p*_ASAP7* *xp*_ASAP7*}
set_layout_estimate -figures {leak_price 0.12}

# Read the design, with the partition as a box at the top
if {$level eq "ulc_port"} {
  read_rtl -top ulc_port {*}$sources
  set unit_pattern port_*
} else {
  read_rtl -top ulc_top -blackbox ulc_port {*}$sources
  set unit_pattern top_*
}

# Keep the units' borders
# Each place is built where it stands, with the times of the whole level,
# so that the count differs from the flat synthesis only by the logic that
# the flat run merges across these borders.
set_keep_hierarchy -in_place $unit_pattern

# Keep registers by name, as the flat run does
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design $level

# Read the constraints with the units' borders in their names
# Names in the constraints join flattened levels with a dot, and a kept
# level takes a slash, so rewrite each kept u_ level. unit_cells.sh
# compares the constraint warnings with the flat run's to catch a level
# that should have stayed dotted.
set sdc_in [open $sdc_file]
set sdc_text [read $sdc_in]
close $sdc_in
if {$level eq "ulc_top"} {
  # Only the top's first level is kept: its wrappers below stay dotted
  regsub -all {(^|[^./A-Za-z0-9_])(u_[A-Za-z0-9_]+)\.} $sdc_text {\1\2/} sdc_text
} else {
  regsub -all {\m(u_[A-Za-z0-9_]+)\.} $sdc_text {\1/} sdc_text
}
set sdc_copy $out_dir/[file tail $sdc_file]
set sdc_out [open $sdc_copy w]
puts -nonewline $sdc_out $sdc_text
close $sdc_out
read_sdc -read_dir /opt/signoff $sdc_copy

synthesize

# Sum cells, flops and area over each instance path
# Macros and the partition boxes are counted apart, as sign-off does.
array set cells {}
array set flops {}
array set area {}
array set macros {}
set all_cells 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr all_cells
  set master [get_property $cell ref_name]
  set is_standard [expr {[llength [get_property $cell liberty_cell]] && ![get_property $cell is_macro]}]
  set is_flop [expr {$is_standard && ([string match DFF* $master] || [string match SDF* $master])}]
  if {$is_standard} {
    set cell_area [get_property $cell area]
  } else {
    set cell_area 0.0
  }

  set levels [lrange [split [get_full_name $cell] /] 0 end-1]
  for {set depth -1} {$depth < [llength $levels]} {incr depth} {
    set path [join [lrange $levels 0 $depth] /]
    if {![info exists cells($path)]} {
      set cells($path) 0
      set flops($path) 0
      set area($path) 0.0
      set macros($path) 0
    }
    if {$is_standard} {
      incr cells($path)
    } else {
      incr macros($path)
    }
    incr flops($path) $is_flop
    set area($path) [expr {$area($path) + $cell_area}]
  }
}

# Take the cells outside every kept instance
set own_cells $cells()
set own_flops $flops()
set own_area $area()
set own_macros $macros()
foreach path [array names cells] {
  if {$path ne "" && [string first / $path] < 0} {
    incr own_cells -$cells($path)
    incr own_flops -$flops($path)
    set own_area [expr {$own_area - $area($path)}]
    incr own_macros -$macros($path)
  }
}

# Write one line an instance, each with all below it
set report [open $out_dir/units.txt w]
puts $report "# Written by tools/unit_cells.tcl from a synthesis that keeps the units' borders"
puts $report "# Each instance counts every cell below it. Cells, flops and area are standard cells only."
puts $report [format "%-36s %8s %8s %10s %7s" instance cells flops area_um2 macros]
puts $report [format "%-36s %8d %8d %10.1f %7d" "$level (all)" $cells() $flops() $area() $macros()]
puts $report [format "%-36s %8d %8d %10.1f %7d" "$level (own)" $own_cells $own_flops $own_area $own_macros]
foreach path [lsort [array names cells]] {
  if {$path ne ""} {
    puts $report [format "%-36s %8d %8d %10.1f %7d" $path $cells($path) $flops($path) $area($path) $macros($path)]
  }
}
puts $report "all_cells $all_cells"
close $report

puts [format "units of %s: %d standard cells, %.1f um2, %d cells with macros and boxes" $level $cells() $area() $all_cells]
