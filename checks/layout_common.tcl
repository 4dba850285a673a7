# =============================================================================
# layout_common.tcl  Verdicts and layout reading for the checks
# =============================================================================

if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
source [file join [file dirname [info script]] .. flow settings.tcl]

set failures 0
proc verdict {item ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

# A check that cannot read its input fails, and says why.
proc give_up {item message} {
  verdict $item 0 $message
  puts "$::check_name: FAIL (cannot run)"
  exit 1
}

proc finish {} {
  puts [expr {$::failures == 0 ? "$::check_name: PASS" : "$::check_name: FAIL ($::failures items)"}]
  exit [expr {$::failures == 0 ? 0 : 1}]
}

proc read_layout {def_file} {
  if {![file isfile $def_file]} {
    give_up inputs "$def_file is missing"
  }
  if {[catch {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
      read_lef $lef
    }
    read_lef $::sram_lef
    read_def $def_file
  } message]} {
    give_up inputs "$def_file could not be read: $message"
  }
  puts "read $def_file"
  return [ord::get_db_block]
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Taps, fill and decap carry no logic.
proc is_physical {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} ||
                [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none ""]
}

# Buffers and inverters pass a signal on, the clock tree's included.
proc is_repeater {master_name} {
  return [regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master_name]
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# The port behind a clock or scan enable pin, through repeaters and clock
# gates.
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind eq "none"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $master_name]} {
      set net [[lindex [signal_inputs $inst] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A netlist is linked against the cells' LEF views, which give the pin
# directions that the checks follow.
proc read_netlist {netlist} {
  if {![file isfile $netlist]} {
    give_up inputs "$netlist is missing"
  }
  if {[catch {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
      read_lef $lef
    }
    read_lef $::sram_lef
    read_verilog $netlist
    link_design $::design_top
  } message]} {
    give_up inputs "$netlist could not be read: $message"
  }
  puts "read $netlist"
  return [ord::get_db_block]
}

# CHECK_DEF names a layout, CHECK_NETLIST a netlist.
proc read_design {} {
  if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
    return [read_layout $::env(CHECK_DEF)]
  }
  if {[info exists ::env(CHECK_NETLIST)] && $::env(CHECK_NETLIST) ne ""} {
    return [read_netlist $::env(CHECK_NETLIST)]
  }
  give_up inputs "neither CHECK_DEF nor CHECK_NETLIST is set"
}
