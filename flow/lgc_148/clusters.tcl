# MULTIPLIER ARRAYS
# Each carry-save multiplier of the cross-correction and each multiply-add of the
# interpolation is kept together as one cluster for global placement. A multiplier's cells are
# the logic cone behind its product registers, back to the registers that feed it; cells that
# two cones share stay free.
proc cone_cells {registers} {
  set cells [dict create]
  set front {}
  foreach register $registers {
    foreach iterm [$register getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend front [$iterm getNet]
      }
    }
  }
  set seen [dict create]
  while {[llength $front] > 0} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    if {[dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [dict exists $cells [$inst getName]]} {
        continue
      }
      dict set cells [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend front [$input getNet]
        }
      }
    }
  }
  return $cells
}

set cluster_block [ord::get_db_block]
set arrays [dict create]
foreach inst [$cluster_block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(lane_\d\.cross_correction\.product)_(?:sum|carry)_r3\[(\d)\]} $name -> prefix index]} {
    dict lappend arrays "${prefix}_r3\[$index\]" $inst
  } elseif {[regexp {^(lane_\d\.duty\[\d\]\.interpolation\.product)_(?:sum|carry)_r9} $name -> prefix]} {
    dict lappend arrays "${prefix}_r9" $inst
  }
}
set owner [dict create]
dict for {array registers} $arrays {
  dict for {cell inst} [cone_cells $registers] {
    dict lappend owner $cell $array
  }
}
set members [dict create]
dict for {cell owners} $owner {
  if {[llength $owners] == 1} {
    dict lappend members [lindex $owners 0] [$cluster_block findInst $cell]
  }
}
set cluster_report [open $::env(REPORTS_DIR)/clusters.rpt w]
dict for {array cells} $members {
  placement_cluster $cells
  puts $cluster_report [format "%-52s %5d cells" $array [llength $cells]]
}
close $cluster_report
