# Scan insertion in two steps: scan_swap turns the flip-flops of clk_core and
# clk_cfg into scan flops after the floorplan, and scan_stitch links them into
# balanced chains by location after a first global placement. Synchronizers
# stay plain flip-flops, so no chain can end on a synchronizer's first stage.

namespace eval scan {
  variable clocks {clk_core clk_cfg}
  variable enable_port scan_en
  variable input_port scan_in
  variable output_port scan_out
  variable band 20.0
}

proc scan::scan_master {master} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?)(df\w+)$} [$master getName] match kit enable rest]} {
    return NULL
  }
  set prefix [expr {$enable eq "e" ? "se" : "s"}]
  return [[ord::get_db] findMaster "$kit$prefix$rest"]
}

proc scan::is_scan_flop {inst} {
  return [string match {sky130_fd_sc_hd__s*df*} [[$inst getMaster] getName]]
}

# Every register inside a dsr_sync instance. The wrapper names its first
# flop first_stage, so each such register marks its instance.
proc scan::synchronizer_prefixes {} {
  set prefixes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(.*)\.first_stage(\$|\[|$)} [$inst getName] match prefix]} {
      lappend prefixes "$prefix."
    }
  }
  return [lsort -unique $prefixes]
}

proc scan::scan_swap {} {
  variable clocks
  variable enable_port
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set prefixes [synchronizer_prefixes]

  set swapped 0
  set skipped_sync 0
  set skipped_kind {}
  foreach register [all_registers -rise_clock [get_clocks $clocks] -edge_triggered] {
    set inst [$block findInst [get_full_name $register]]
    set name [$inst getName]
    set in_sync 0
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        set in_sync 1
        break
      }
    }
    if {$in_sync} {
      incr skipped_sync
      continue
    }
    set master [scan_master [$inst getMaster]]
    if {$master eq "NULL"} {
      lappend skipped_kind [[$inst getMaster] getName]
      continue
    }

    # The cell has more pins than the plain flop, so the master can't be
    # swapped: a new instance takes over the nets and the region of the old one.
    set scan_inst [odb::dbInst_create $block $master "${name}_scan_swap"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$scan_inst findITerm SCE] connect $enable_net
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    if {[$inst isDoNotTouch]} {
      $scan_inst setDoNotTouch 1
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }
  utl::info FLW 940 "scan: $swapped flip-flops swapped, $skipped_sync in synchronizers left plain"
  if {[llength $skipped_kind] > 0} {
    utl::warn FLW 941 "scan: no scan cell for [llength $skipped_kind] registers: [lsort -unique $skipped_kind]"
  }
}

# Serpentine order over bands of the given height: bands from south to north
# (or north to south), and x alternating from band to band
proc scan::serpentine {flops band upward} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {int($y / ($band * [[ord::get_db_block] getDbUnitsPerMicron]))}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $flop]
  }
  set order [expr {$upward ? "-increasing" : "-decreasing"}]
  set sorted [lsort -real -index 1 -increasing $keyed]
  set sorted [lsort -integer -index 0 $order $sorted]
  set result {}
  foreach entry $sorted {
    lappend result [lindex $entry 2]
  }
  return $result
}

proc scan::output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc scan::scan_stitch {chain_count} {
  variable input_port
  variable output_port
  variable band
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [[$inst findITerm SCD] getNet] eq "NULL"} {
      lappend flops [list [lindex [$inst getLocation] 0] $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  if {$total < $chain_count} {
    utl::error FLW 942 "scan: only $total flops for $chain_count chains"
  }

  # Chains are vertical strips of equal count, west to east. Each runs north
  # through the west half of its strip and back south through the east half,
  # so both of its ends lie near the scan pins on the south edge.
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set strip {}
    foreach entry [lrange $flops $first $last] {
      lappend strip [lindex $entry 1]
    }
    set half [expr {[llength $strip] / 2}]
    set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1] \
                      [serpentine [lrange $strip $half end] $band 0]]

    set in_term [$block findBTerm "$input_port\[$chain\]"]
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "$input_port\[$chain\]"]
      $in_term connect $in_net
    }
    set previous_net $in_net
    foreach flop $order {
      [$flop findITerm SCD] connect $previous_net
      set previous_net [output_net $flop]
    }

    # The RTL ties the output low; the last flop drives it now
    set out_term [$block findBTerm "$output_port\[$chain\]"]
    set old_net [$out_term getNet]
    $out_term disconnect
    if {$old_net ne "NULL"} {
      release_tie $old_net
    }
    $out_term connect $previous_net
    lappend lengths [llength $order]
  }
  utl::info FLW 943 "scan: $total flops in $chain_count chains of [lindex [lsort -integer $lengths] 0] to [lindex [lsort -integer $lengths] end]"
}

# Remove a tie net and its tie cell once nothing reads them
proc scan::release_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
    $iterm disconnect
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set used 0
    foreach iterm [$driver getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $driver
    }
  }
}
