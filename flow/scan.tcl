proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 9101 "scan: the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Plain flops become their scan twins (same drive and threshold voltage), with SE on scan_en. SDFH has QN and the
# inverted function of DFFHQN, so the functional connections carry over unchanged.
proc scan_replace {} {
  set block [ord::get_db_block]
  set enable [scan_port_net $block scan_en]
  set replaced 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge size vt]} continue
    set twin [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      utl::error FLW 9102 "scan: no scan flop for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin "${name}.scan"]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr replaced
  }
  utl::info FLW 9103 "scan: $replaced flops replaced by scan flops"
}

# The port that clocks a net, through clock gates, buffers and inverters; empty if none.
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    set inputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        lappend inputs [$mterm getName]
      }
    }
    if {[string match ICG* [$master getName]]} {
      set inputs CLK
    } elseif {[llength $inputs] != 1} {
      return ""
    }
    set net [[[$driver getInst] findITerm [lindex $inputs 0]] getNet]
  }
  return ""
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops into chains by location. Each chain takes an upright strip of the core, equal in flop count, and
# runs up its left half and down its right half in bands of eight rows, so that both ends lie at the south edge
# where the scan ports are.
proc scan_order {flops chains band} {
  set sorted [lsort -integer -index 1 $flops]
  set size [expr {int(ceil([llength $sorted] / double($chains)))}]
  set orders {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $sorted [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order {}
    foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {1 -1} {
      set keyed {}
      foreach flop $part {
        lassign $flop inst x y
        set row [expr {$direction * ($y / $band)}]
        set across [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $across $inst]
      }
      foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $item 2]
      }
    }
    lappend orders $order
  }
  return $orders
}

proc scan_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_buffer {block name location} {
  set master [[ord::get_db] findMaster $::env(SCAN_BUFFER)]
  if {$master eq "NULL"} {
    utl::error FLW 9104 "scan: no buffer $::env(SCAN_BUFFER)"
  }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A point inside the core next to a port, for a buffer that the detailed placer then legalises.
proc scan_near_port {block bterm} {
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2000)}]
  return [list $x $y]
}

# The tie or port buffer that held an output low until insertion goes, with its net.
proc scan_release_output {block bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads > 0} return
    set next NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set next [$iterm getNet] }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Stitches the scan flops of each clock into chains by location. spec is a list of {clock first count}: chains
# first to first+count-1 on scan_in[n] and scan_out[n]. No chain may end on a synchroniser's first stage
# (instance names matching one of the patterns in avoid_last), because its output is the one that can go
# metastable.
proc scan_stitch {spec {avoid_last {}}} {
  set block [ord::get_db_block]
  set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set root [scan_clock_root [[$inst findITerm CLK] getNet]]
    dict lappend domains $root [list $inst {*}[scan_centre $inst]]
  }

  set stitched 0
  foreach {clock first count} [concat {*}$spec] {
    if {![dict exists $domains $clock]} {
      utl::error FLW 9105 "scan: no scan flops on clock $clock"
    }
    set chain $first
    foreach order [scan_order [dict get $domains $clock] $count $band] {
      for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
        if {![scan_matches [[lindex $order $index] getName] $avoid_last]} break
      }
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

      set port [$block findBTerm "scan_in\[$chain\]"]
      set buffer [scan_buffer $block "scan_in_buffer_$chain" [scan_near_port $block $port]]
      [$buffer findITerm A] connect [scan_port_net $block "scan_in\[$chain\]"]
      set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
      [$buffer findITerm Y] connect $previous

      foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName].scan_out"]
          [$inst findITerm QN] connect $previous
        }
      }

      set port [$block findBTerm "scan_out\[$chain\]"]
      scan_release_output $block $port
      set output [odb::dbNet_create $block "scan_chain_${chain}_out"]
      $port connect $output
      set buffer [scan_buffer $block "scan_out_buffer_$chain" [scan_near_port $block $port]]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $output

      utl::info FLW 9106 "scan: chain $chain on $clock, [llength $order] flops"
      incr stitched [llength $order]
      incr chain
    }
    dict unset domains $clock
  }

  dict for {clock flops} $domains {
    utl::error FLW 9107 "scan: [llength $flops] scan flops on clock '$clock' have no chain"
  }
  utl::info FLW 9108 "scan: $stitched flops stitched"
}
