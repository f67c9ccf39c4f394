# the first flop of every synchronizer stays out of scan, so it is never
# loaded from a chain and never ends one
set sync_first_stage {(^|\.)meta(\$|_reg|$)}

proc scan_master_for {master} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

# swapMaster refuses masters with more pins, so the flop is made anew
# under its own name with the same connections and fence
proc replace_master {inst master} {
  global block
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    [$new findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $new
  }
  return $new
}

# ASAP7's scan flop has only QN, like DFFHQN, so the swap keeps every
# functional connection; SE goes to scan_en and SI waits for stitching
proc swap_scan_flops {} {
  global block sync_first_stage
  set db [ord::get_db]
  set scan_en [[$block findBTerm scan_en] getNet]
  set swapped 0
  set refused {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master] || [string match SDF* [$master getName]]} {
      continue
    }
    if {[regexp $sync_first_stage [$inst getName]]} {
      continue
    }
    set scan_name [scan_master_for [$master getName]]
    if {$scan_name eq ""} {
      lappend refused "[$inst getName] ([$master getName])"
      continue
    }
    set scan_inst [replace_master $inst [$db findMaster $scan_name]]
    [$scan_inst findITerm SE] connect $scan_en
    incr swapped
  }
  if {[llength $refused] > 0} {
    error "scan: [llength $refused] flops have no scan equivalent, such as [lrange $refused 0 4]"
  }
  global_connect
  puts "scan: $swapped flops swapped to scan flops"
}

proc clock_domain {inst} {
  set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
  set names [lsort -unique [lmap clock $clocks {get_property $clock name}]]
  if {[llength $names] != 1} {
    error "scan: [$inst getName] is clocked by {$names}"
  }
  return [lindex $names 0]
}

proc driven_by_constant {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    if {[string match BUF* $master] || [string match HB* $master]} {
      return [driven_by_constant [[$inst findITerm A] getNet]]
    }
    return 0
  }
  return 0
}

proc scan_port_free {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  if {[$bterm getIoType] eq "INPUT"} {
    return [expr {[llength [$net getITerms]] == 0}]
  }
  return [driven_by_constant $net]
}

proc write_scan_flops {path} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set out [open $path w]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts $out "flop [$inst getName] [clock_domain $inst] $x $y"
  }
  # only scan ports that the netlist leaves free get chains here
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[} [$bterm getName]] && [scan_port_free $bterm]} {
      set box [$bterm getBBox]
      puts $out "port [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]"
    }
  }
  close $out
}

proc output_net {inst} {
  global block
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[string map {. _ [ _ ] _ $ _} [$inst getName]]"]
    $qn connect $net
  }
  return $net
}

# removes a cell whose outputs drive nothing, then the cells that fed only it
proc remove_unloaded {inst} {
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
      lappend outputs $net
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        remove_unloaded [$iterm getInst]
      }
    }
  }
}

# the tie cells and buffers that held a scan output low in the netlist go
proc free_scan_output {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  if {$net eq "NULL"} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    odb::dbNet_destroy $net
  } elseif {[llength $iterms] == 1 && [[lindex $iterms 0] getIoType] eq "OUTPUT"} {
    remove_unloaded [[lindex $iterms 0] getInst]
  }
}

proc apply_chains {path} {
  global block
  set chains 0
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[lindex $line 0] ne "chain"} {
      continue
    }
    lassign $line - scan_in scan_out domain length flops
    set previous [[$block findBTerm $scan_in] getNet]
    foreach name $flops {
      set inst [$block findInst $name]
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }
    set bterm [$block findBTerm $scan_out]
    free_scan_output $bterm
    $bterm connect $previous
    incr chains
  }
  close $handle
  puts "scan: $chains chains stitched"
}
