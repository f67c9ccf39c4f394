proc write_facts {path} {
  global block tap_master tap_distance
  set out [open $path w]
  set cell_area 0.0
  set scan_delta 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {[$master isBlock]} {
      set kind [expr {[string match fake* [$master getName]] ? "macro" : "block"}]
      puts $out "$kind [$inst getName] [$master getName] $width $height"
      continue
    }
    set cell_area [expr {$cell_area + $width * $height}]
    set scan_master [scan_master_for [$master getName]]
    if {$scan_master ne ""} {
      set scan [[ord::get_db] findMaster $scan_master]
      set scan_delta [expr {$scan_delta + double([$scan getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set tap [[ord::get_db] findMaster $tap_master]
  puts $out "cell_area $cell_area"
  puts $out "scan_area_delta $scan_delta"
  puts $out "tap [expr {double([$tap getWidth]) / $dbu}] [expr {double([$tap getHeight]) / $dbu}] $tap_distance"
  foreach bterm [$block getBTerms] {
    puts $out "port [$bterm getName] [string tolower [$bterm getIoType]]"
  }
  close $out
}
