set flow_dir [file dirname [file normalize [info script]]]
set build_dir [expr {[info exists ::env(PCL_BUILD_DIR)] ? $::env(PCL_BUILD_DIR) : "build/pcl_slice"}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
source $flow_dir/floorplan_settings.tcl
if {[info exists ::env(PCL_SETTINGS)]} {
  source $::env(PCL_SETTINGS)
}

# READ
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
if {[info exists ::env(LIB_FILES)]} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}
read_verilog $build_dir/1_synth.v
link_design pcl_slice

# OUTLINE
# Plain flops count at the area of their scan twin, because the scan swap comes after the floorplan.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFH(Q|QN)x(\d)_ASAP7_75t_(\w+)$} [$master getName] -> - drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [$db getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / 1e3}]
set row_height [expr {[$site getHeight] / 1e3}]
if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6 ||
    abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
  error "floorplan: the core of $core_width x $core_height um is not whole sites and rows"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
write_db $build_dir/2_1_outline.odb

# MACROS, DOMAIN, TAPS, PINS
set openroad [info nameofexecutable]
exec $openroad -python -no_splash -exit $flow_dir/place_macros.py $build_dir/2_1_outline.odb $build_dir/2_2_macros.odb >@ stdout 2>@ stderr
exec $openroad -python -no_splash -exit $flow_dir/power_domain.py $build_dir/2_2_macros.odb $build_dir/2_3_domain.odb >@ stdout 2>@ stderr
exec $openroad -python -no_splash -exit $flow_dir/place_pins.py $build_dir/2_3_domain.odb $build_dir/2_floorplan.odb >@ stdout 2>@ stderr
