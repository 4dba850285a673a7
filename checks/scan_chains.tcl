# =============================================================================
# scan_chains.tcl  Scan chains of a placed or final design
# =============================================================================

set check_name "scan chain check"
source [file join [file dirname [info script]] layout_common.tcl]
set block [read_design]

# About 700 flops a chain at the planned flop count; the band allows for the
# count that NUM_CONTEXTS sets.
set chain_target 700
set chain_band   0.2
set chain_count  [expr {$scan_chains_clk + 1}]

# -----------------------------------------------------------------------------
# Flops
# -----------------------------------------------------------------------------

set scan_flops {}
set plain_flops {}
set exempt_count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    lappend scan_flops $inst
  } elseif {[lsearch -exact $scan_exempt_masters $master_name] >= 0} {
    incr exempt_count
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} {
    lappend plain_flops "[$inst getName] ($master_name)"
  }
}
verdict scan-flops [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, $exempt_count reset synchronizer flops, [llength $plain_flops] other flops [lrange $plain_flops 0 2]"

# -----------------------------------------------------------------------------
# Chains, traced from scan_out back to scan_in
# -----------------------------------------------------------------------------

set chain_of [dict create]
set doubled {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set domain_expected [expr {$chain == $scan_chain_ring ? "ring_clk" : "clk"}]
  set faults {}
  set flops {}
  set repeaters 0
  set inverters 0
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [expr {$scan_out eq "NULL" ? "NULL" : [$scan_out getNet]}]
  if {$net eq "NULL"} {
    lappend faults "scan_out\[$chain\] is missing or open"
  }
  set visited [dict create]
  while {$net ne "NULL"} {
    if {[dict exists $visited [$net getName]]} {
      lappend faults "loop at net [$net getName]"
      break
    }
    dict set visited [$net getName] 1
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      if {$driver ne "scan_in\[$chain\]"} {
        lappend faults "starts at port $driver"
      }
      break
    }
    if {$kind eq "none"} {
      lappend faults "net [$net getName] has no driver"
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[string match SDFH* $master_name] && $pin eq "QN"} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
      if {$net eq "NULL"} {
        lappend faults "SI of [$inst getName] is open"
      }
    } elseif {[is_repeater $master_name] && [llength [signal_inputs $inst]] == 1} {
      incr repeaters
      if {[regexp {^(INV|CKINV)} $master_name]} {
        incr inverters
      }
      set net [[lindex [signal_inputs $inst] 0] getNet]
    } else {
      lappend faults "driven by [$inst getName]/$pin ($master_name)"
      break
    }
  }
  set flops [lreverse $flops]

  # domain, membership and last flop
  set domains {}
  foreach inst $flops {
    set domain [source_port [[$inst findITerm CLK] getNet]]
    if {[lsearch -exact $domains $domain] < 0} {
      lappend domains $domain
    }
    if {[dict exists $chain_of [$inst getName]]} {
      lappend doubled "[$inst getName] (chains [dict get $chain_of [$inst getName]] and $chain)"
    }
    dict lappend chain_of [$inst getName] $chain
  }
  if {$domains ne [list $domain_expected]} {
    lappend faults "clocked from {$domains}, not $domain_expected alone"
  }
  set last ""
  if {[llength $flops] > 0} {
    set last [[lindex $flops end] getName]
    if {[string match $synchronizer_first $last]} {
      lappend faults "ends on synchronizer stage $last"
    }
  }
  set count [llength $flops]
  if {$chain != $scan_chain_ring &&
      ($count < (1 - $chain_band) * $chain_target || $count > (1 + $chain_band) * $chain_target)} {
    lappend faults [format "%d flops, outside %.0f to %.0f" $count \
      [expr {(1 - $chain_band) * $chain_target}] [expr {(1 + $chain_band) * $chain_target}]]
  }
  if {$count == 0} {
    lappend faults "no flop"
  }
  verdict "chain $chain" [expr {[llength $faults] == 0}] \
    [format "%-8s %4d flops, %d repeaters (%d inverting), scan_in\[%d\] to scan_out\[%d\], last %s%s" \
      $domain_expected $count $repeaters $inverters $chain $chain $last \
      [expr {[llength $faults] > 0 ? "; [join [lrange $faults 0 2] {; }]" : ""}]]
}

# -----------------------------------------------------------------------------
# Every scan flop on exactly one chain, with scan enable
# -----------------------------------------------------------------------------

set missing {}
set spare_flops 0
set spare_on_chain 0
foreach inst $scan_flops {
  set name [$inst getName]
  if {[string match spare_g* $name]} {
    incr spare_flops
    if {[dict exists $chain_of $name]} {
      incr spare_on_chain
    }
  }
  if {![dict exists $chain_of $name]} {
    lappend missing $name
  }
}
verdict chain-membership [expr {[llength $missing] == 0 && [llength $doubled] == 0}] \
  "[dict size $chain_of] of [llength $scan_flops] scan flops on a chain ($spare_on_chain of $spare_flops spare flops), [llength $missing] on none [lrange $missing 0 2], [llength $doubled] on two [lrange $doubled 0 1]"

set no_enable {}
foreach inst $scan_flops {
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [source_port $net] ne "scan_en"} {
    lappend no_enable [$inst getName]
  }
}
verdict scan-enable [expr {[llength $no_enable] == 0}] \
  "[expr {[llength $scan_flops] - [llength $no_enable]}] of [llength $scan_flops] SE pins reach scan_en [lrange $no_enable 0 2]"

finish
