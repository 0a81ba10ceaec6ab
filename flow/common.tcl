# Shared by the OpenROAD stages and the floorplan check
source flow/settings.tcl
set_thread_count $threads

proc kit_macros {} {
  set list [open $::kit_dir/macros.txt]
  set names [split [string trim [read $list]] \n]
  close $list
  return $names
}

# Technology, cells and macros of the run-time kit, with Liberty for each corner
proc read_kit {{corner_names {slow fast}}} {
  read_lef $::kit_dir/lef/sg13g2_tech.lef
  read_lef $::kit_dir/lef/sg13g2_stdcell.lef
  foreach name [kit_macros] { read_lef $::kit_dir/lef/$name.lef }
  read_kit_liberty $corner_names
}

proc read_kit_liberty {corner_names} {
  define_corners {*}$corner_names
  foreach corner $corner_names {
    set views [dict get $::corners $corner]
    read_liberty -corner $corner $::kit_dir/lib/sg13g2_stdcell_[dict get $views cells].lib
    foreach name [kit_macros] {
      read_liberty -corner $corner $::kit_dir/lib/${name}_[dict get $views macros].lib
    }
  }
}

# A database of an earlier stage, with Liberty for timing
proc read_stage {stage {corner_names {slow fast}}} {
  read_db build/$stage/$::design.odb
  read_kit_liberty $corner_names
}

# Layer RC of the estimates on global routes, for each loaded corner
proc set_global_route_rc {scales corner_names} {
  foreach {corner factors} $scales {
    if {$corner ni $corner_names} continue
    lassign $factors resistance_factor capacitance_factor
    dict for {layer rc} $::layer_rc {
      lassign $rc resistance capacitance
      set_layer_rc -layer $layer -corner $corner -resistance [expr {$resistance * $resistance_factor}] \
        -capacitance [expr {$capacitance * $capacitance_factor}]
    }
  }
}

# SPEF of each corner from one nominal extraction in the database
# Every adjust_rc scales the nominal extraction, not what the call before it
# left, so each corner passes its own factors.
proc write_corner_spefs {corner_names prefix} {
  foreach {corner factors} $::rc_scales {
    if {$corner ni $corner_names} continue
    lassign $factors resistance capacitance
    adjust_rc -res_factor $resistance -cc_factor $capacitance -gndc_factor $capacitance
    write_spef $prefix.$corner.spef
  }
}

# SPEF files by corner, then the SDC again
# The port budgets count from the register that the SDC finds at the mean
# clock arrival as it is read, which needs the parasitics. Sign-off reads the
# SPEF once more after the SDC, since a load set after an arrival was asked
# for is timed wrongly until then.
proc read_parasitics {files} {
  dict for {corner file} $files { read_spef -corner $corner $file }
  read_sdc_strict constraints/func.sdc
  dict for {corner file} $files { read_spef -corner $corner $file }
}

# Every warning while the SDC is read stops the run, so that a pattern that
# matches nothing cannot pass unnoticed.
proc read_sdc_strict {file} {
  rename ::sta::sta_warn ::sta::sta_warn_lenient
  proc ::sta::sta_warn {id message} { utl::error STA $id "$message (while reading the SDC)" }
  set failed [catch {read_sdc $file} result options]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_lenient ::sta::sta_warn
  if {$failed} { return -options $options $result }
}

proc find_srams {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} { lappend found $inst }
  }
  return $found
}

# Macros of the floorplan: the SRAM master inside the wrapper instance named
proc find_sram {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} continue
    if {![string match "${wrapper}\[./\]*" [$inst getName]]} continue
    lappend found $inst
  }
  if {[llength $found] != 1} {
    utl::error FLW 1 "expected one $::sram_master under $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && [[$inst getMaster] findMTerm Q] ne "NULL"}]
}

proc is_buffer {inst} {
  return [string match $::buffer_pattern [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The register whose Q reaches the net, through buffers only
proc register_driving {net} {
  while {[set driver [net_driver $net]] ne ""} {
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[is_register $inst] && [[$driver getMTerm] getName] eq "Q"} {
      return $inst
    } else {
      return ""
    }
  }
  return ""
}

# The input port that reaches the net, through buffers only
proc port_driving {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# The pass-through trunk: for each pt_out port, the net from the register
# beside its pt_in pin to the register beside its pt_out pin.
# Result: a list of {out_port in_port trunk_net first_register last_register}.
proc trunk_bits {} {
  set block [ord::get_db_block]
  set bits {}
  set names [lmap bterm [$block getBTerms] {$bterm getName}]
  foreach name [lsort -dictionary [lsearch -all -inline $names $::trunk_out_pattern]] {
    set bterm [$block findBTerm $name]
    set last [register_driving [$bterm getNet]]
    if {$last eq ""} { utl::error FLW 2 "[$bterm getName] is not driven by a register" }
    set first [register_driving [[$last findITerm D] getNet]]
    if {$first eq ""} { utl::error FLW 3 "[$last getName] is not fed by a register" }
    set source [port_driving [[$first findITerm D] getNet]]
    if {$source eq "" || ![string match $::trunk_in_pattern [$source getName]]} {
      utl::error FLW 4 "[$first getName] is not fed by a pass-through input"
    }
    # The clock-tree stage puts a buffer after the first register, and the
    # trunk is the net that this buffer drives
    lappend bits [list $bterm $source [[$last findITerm D] getNet] $first $last]
  }
  return $bits
}

# Every macro inside the core, on the manufacturing grid, clear of the others
proc check_macro_placement {} {
  set block [ord::get_db_block]
  set grid [[$block getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set problems {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} { lappend problems "$name is not placed"; continue }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend problems "$name is off the manufacturing grid" }
    foreach other $macros {
      if {$other eq $inst || [$other getId] < [$inst getId]} continue
      set o [$other getBBox]
      if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
  }
  foreach problem $problems { puts "macro placement: $problem" }
  if {[llength $problems]} { utl::error FLW 30 "[llength $problems] macro placement errors" }
}
