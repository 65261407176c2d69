set flow_dir [file dirname [file normalize [info script]]]
set build_dir [expr {[info exists ::env(PCL_BUILD_DIR)] ? $::env(PCL_BUILD_DIR) : "build/pcl_slice"}]
source $flow_dir/floorplan_settings.tcl
if {[info exists ::env(PCL_SETTINGS)]} {
  source $::env(PCL_SETTINGS)
}
read_db $build_dir/2_floorplan.odb

# SUPPLIES
source $flow_dir/connect_supplies.tcl

set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name PD_W -region PD_W -power VDD_W -ground VSS

# STRAP CENTRES
# Every strap sits on one pattern over the whole die, in both grids, so that the VSS straps of PD_W line up with those
# outside it and can be bridged.
proc um {value} {
  return [expr {$value / 1000.0}]
}

proc on_track {layer position} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set origins [expr {[[$grid getTechLayer] getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  set first [um [lindex $origins 0]]
  set pitch [expr {[um [lindex $origins 1]] - $first}]
  return [expr {$first + round(($position - $first) / $pitch) * $pitch}]
}

set core [$block getCoreArea]
set domain_box [lindex [[$block findRegion PD_W] getBoundaries] 0]
set core_origin [list [um [$core xMin]] [um [$core yMin]]]
set domain_origin [list [um [$domain_box xMin]] [um [$domain_box yMin]]]

set m7_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
set m7_first [um [lindex [$m7_grid getGridX] 0]]
set m7_pitch [expr {[um [lindex [$m7_grid getGridX] 1]] - $m7_first}]
set gap_centre [expr {$m7_first + $band_offset - ($band_period - $band_width) / 2.0 - $m7_pitch / 2.0}]
set centres(M7) {}
foreach pair $m7_pairs {
  lassign $pair power ground
  lappend centres(M7) [on_track M7 [expr {$gap_centre + $power}]] [on_track M7 [expr {$gap_centre + $ground}]]
}

# pdngen wants a pitch of at least twice the distance from a VDD strap to its VSS strap, so the VSS strap of M8 and
# M9 sits one track short of half a pitch from the VDD strap.
set bump_column [um [[odb::dbIntProperty_find $block bump_origin_x] getValue]]
set centre(M9) [on_track M9 [expr {$bump_column - $m9_pitch / 4.0}]]
set centres(M9) [list $centre(M9) [on_track M9 [expr {$centre(M9) + $m9_pitch / 2.0 - 0.04}]]]
set centre(M8) [on_track M8 [expr {[lindex $core_origin 1] + 1.0}]]
set centres(M8) [list $centre(M8) [on_track M8 [expr {$centre(M8) + $m8_pitch / 2.0 - 0.04}]]]

# Pitch, width and the centres of VDD and VSS straps on each layer; M5 as in the platform's grid. M6 has twice the
# platform's width, because a macro's current runs along M6 to the nearest M7 strap.
set strap(M5) [list 5.4 0.12 [expr {[lindex $core_origin 0] + 0.3}] [expr {[lindex $core_origin 0] + 0.492}]]
set strap(M6) [list 5.4 0.576 [expr {[lindex $core_origin 1] + 0.513}] [expr {[lindex $core_origin 1] + 1.513}]]
set strap(M7) [list $band_period $m7_width {*}$centres(M7)]
set strap(M8) [list $m8_pitch $m8_width {*}$centres(M8)]
set strap(M9) [list $m9_pitch $m9_width {*}$centres(M9)]

proc add_straps {grid origin} {
  foreach layer {M5 M6 M7 M8 M9} {
    set centres [lassign $::strap($layer) pitch width]
    set start [expr {$layer in {M6 M8} ? [lindex $origin 1] : [lindex $origin 0]}]
    foreach {power ground} $centres {
      set offset [expr {fmod(fmod($power - $start, $pitch) + $pitch, $pitch)}]
      set spacing [expr {fmod($ground - $power + $pitch, $pitch) - $width}]
      add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset -starts_with POWER
    }
  }
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# CORE GRID
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_straps core_grid $core_origin

# PD_W GRID
define_pdn_grid -name domain_grid -voltage_domains PD_W -pins M9
add_pdn_stripe -grid domain_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid domain_grid -layer M2 -width 0.018 -followpins
add_straps domain_grid $domain_origin

# MACRO GRIDS
# define_pdn_grid matches -instances as glob patterns, so the escaped brackets of generate-block names are escaped again.
set core_macros {}
set domain_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pattern [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} [$inst getName]]
    if {[$inst getGroup] eq $domain_group} {
      lappend domain_macros $pattern
    } else {
      lappend core_macros $pattern
    }
  }
}
set halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
define_pdn_grid -name core_macros -voltage_domains CORE -macro -instances $core_macros -halo $halo
add_pdn_connect -grid core_macros -layers {M4 M5}
define_pdn_grid -name domain_macros -voltage_domains PD_W -macro -instances $domain_macros -halo $halo
add_pdn_connect -grid domain_macros -layers {M4 M5}

pdngen
write_db $build_dir/3_1_grid.odb

# VSS BRIDGES AND CHECK
exec [info nameofexecutable] -python -no_splash -exit $flow_dir/join_ground.py $build_dir/3_1_grid.odb $build_dir/3_pdn.odb >@ stdout 2>@ stderr
