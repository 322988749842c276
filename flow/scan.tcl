# SCAN FLOP REPLACEMENT
# The kit's scan flops keep the pins of their plain twins and add SCD and SCE.
# odb cannot swap masters whose pins differ, so each flop is rebuilt under its
# own name with its connections moved over.
set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_1
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_1
}

proc scan_enable_net {block} {
  return [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
}

proc replace_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_enable_net $block]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $::scan_twin $master_name]} {
      continue
    }
    set name [$inst getName]
    set links {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend links [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $::scan_twin $master_name]] $name]
    foreach {pin net} $links {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    incr count
  }
  utl::report "Scan flops: $count replaced"
  return $count
}

# CHAIN TRACING HELPERS
proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL"}]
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
  return {}
}

# Walks a flop's clock back through clock gates and buffers to its port.
proc root_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind ne "pin"} {
      return ""
    }
    set cell [$driver getInst]
    set input ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [[$iterm getMTerm] getName]
        if {$pin in {CLK A}} {
          set input $iterm
        }
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc hier_prefix {name} {
  set dot [string last . $name]
  return [expr {$dot < 0 ? "" : [string range $name 0 [expr {$dot - 1}]]}]
}

# A synchronizer is a module level holding exactly two flops, the first of which
# feeds only the D pin of the second.
proc synchronizer_pairs {flops} {
  set by_prefix [dict create]
  foreach inst $flops {
    dict lappend by_prefix [hier_prefix [$inst getName]] $inst
  }
  set pairs {}
  dict for {prefix members} $by_prefix {
    if {$prefix eq "" || [llength $members] != 2} {
      continue
    }
    foreach {first second} [list {*}$members {*}[lreverse $members]] {
      set q_net [[$first findITerm Q] getNet]
      if {$q_net eq "NULL"} {
        continue
      }
      set sinks {}
      foreach iterm [$q_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
          lappend sinks $iterm
        }
      }
      if {[llength $sinks] == 1 && [[lindex $sinks 0] getInst] eq $second
          && [[[lindex $sinks 0] getMTerm] getName] eq "D"} {
        lappend pairs $first $second
        break
      }
    }
  }
  return $pairs
}

# Serpentine order over horizontal bands, so that each slice of the order is a
# compact patch of the core.
proc serpentine_order {units band_height} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# SCAN CHAIN STITCHING
proc stitch_scan_chains {report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lappend flops $inst
    }
  }

  # Sort flops by root clock
  set domain [dict create]
  foreach inst $flops {
    set clock [root_clock $inst]
    if {$clock eq ""} {
      utl::error FLW 1 "No clock port found for scan flop [$inst getName]"
    }
    dict set domain $inst $clock
  }

  # Synchronizer pairs stay together, first stage ahead of second
  set paired [dict create]
  foreach {first second} [synchronizer_pairs $flops] {
    dict set paired $first $second
    dict set paired $second ""
  }

  # Units placed by location
  set units_by_clock [dict create]
  foreach inst $flops {
    if {[dict exists $paired $inst] && [dict get $paired $inst] eq ""} {
      continue
    }
    set members [list $inst]
    if {[dict exists $paired $inst]} {
      lappend members [dict get $paired $inst]
    }
    lassign [$inst getLocation] x y
    dict lappend units_by_clock [dict get $domain $inst] [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $members]
  }

  set core [$block getCoreArea]
  set band_height [expr {double([$core dy]) / $dbu / $::env(SCAN_BANDS)}]
  set chains {}
  set chain_index 0
  foreach {clock chain_count} $::env(SCAN_CHAINS_PER_CLOCK) {
    if {![dict exists $units_by_clock $clock]} {
      utl::error FLW 2 "No scan flops on clock $clock"
    }
    set ordered [serpentine_order [dict get $units_by_clock $clock] $band_height]
    set total 0
    foreach unit $ordered {
      incr total [llength [lindex $unit 2]]
    }
    set taken 0
    set current {}
    set chain_number 1
    foreach unit $ordered {
      lappend current {*}[lindex $unit 2]
      incr taken [llength [lindex $unit 2]]
      if {$chain_number < $chain_count && $taken >= round(double($total) * $chain_number / $chain_count)} {
        lappend chains [list $chain_index $clock $current]
        incr chain_index
        incr chain_number
        set current {}
      }
    }
    lappend chains [list $chain_index $clock $current]
    incr chain_index
  }

  # Wire scan_in to SCD, Q to SCD, last Q to scan_out
  set report [open $report_file w]
  puts $report [format "%-6s %-8s %7s  %-40s %s" chain clock length first last]
  foreach chain $chains {
    lassign $chain index clock members
    set in_net [[$block findBTerm "$::env(SCAN_IN_PORT)\[$index\]"] getNet]
    set previous $in_net
    foreach inst $members {
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]"]
        $q connect $net
      }
      set previous [$q getNet]
    }
    set out_port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$index\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if {$old_net ne "NULL"} {
      remove_dead_tie $old_net
    }
    puts $report [format "%-6d %-8s %7d  %-40s %s" $index $clock [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
  puts $report "\nmembers"
  foreach chain $chains {
    lassign $chain index clock members
    foreach inst $members {
      puts $report "$index [$inst getName]"
    }
  }
  close $report
  utl::report "Scan chains: [llength $chains] stitched, listed in $report_file"
}

# The RTL ties scan_out low; the tie cell goes once its net has no load left.
proc remove_dead_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    if {$tie ne "" && [llength [$tie getITerms]] > 0} {
      set outputs 0
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          incr outputs
        }
      }
      if {$outputs == 0} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $net
  }
}
