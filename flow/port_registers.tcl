# ============================================================================
# port_registers.tcl
# Registers on the port paths of each interface
# ============================================================================

# Interfaces by port name, as the pin plan groups them
set ::port_interfaces {
  samples   {smp_*}
  history   {hist_*}
  decisions {dec_*}
  register  {s_axi_*}
}

proc sequential_master {master} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
}

# Registers reached from an input port through logic, and registers that
# drive an output port through logic. Clock and test pins are not followed,
# and neither are macros.
proc port_path_registers {bterm} {
  set found {}
  set visited {}
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }

  if {[$bterm getIoType] eq "INPUT"} {
    set pending [list $net]
    while {[llength $pending] > 0} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {[dict exists $visited [$net getName]]} {
        continue
      }
      dict set visited [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[sequential_master $master]} {
          if {[[$iterm getMTerm] getName] in {D SI}} {
            dict set found [$inst getName] 1
          }
          continue
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match ICG* [$master getName]]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  } else {
    set pending [list $net]
    while {[llength $pending] > 0} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {[dict exists $visited [$net getName]]} {
        continue
      }
      dict set visited [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst   [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[sequential_master $master]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" && ![$input isClocked]
            && [[$input getMTerm] getSigType] ni {POWER GROUND}} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

# Dictionary of interface name to register instance names
proc port_register_groups {} {
  set block  [ord::get_db_block]
  set groups {}
  foreach {interface pattern} $::port_interfaces {
    set registers {}
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      foreach name [port_path_registers $bterm] {
        dict set registers $name 1
      }
    }
    dict set groups $interface [lsort [dict keys $registers]]
  }
  return $groups
}
