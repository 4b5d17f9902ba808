# integer constants of rast_pkg, sums and products of other constants included
proc package_constant {name} {
  global repository
  set file [open $repository/rtl/rast_pkg.sv]
  set text [read $file]
  close $file
  if {![regexp "localparam\\s+int\\s+$name\\s*=\\s*(\[^;\]+);" $text -> value]} {
    error "rast_pkg.sv has no integer constant $name"
  }
  set value [regsub -all {[A-Z][A-Z0-9_]*} $value {[package_constant &]}]
  return [expr [subst $value]]
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    return $net
  }
  set inst [$iterm getInst]
  set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
  $iterm connect $net
  return $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# single-input cells (buffers, inverters) are looked through when tracing
proc single_input_source {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return "NULL"
}

proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      set input [single_input_source $cell]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return unknown
}

# A chain must not end on a synchronizer's first stage. Any flop fed from
# another domain or a port, or whose output only feeds one flop, is avoided.
# The restitch after the tree, which sets the chains' last flops, follows the
# output through buffers and inverters and looks past the chain's own links;
# the first stitch, whose order the restitch replaces, looks at the output's
# net alone, as it did when the lane was signed off.
proc chain_end_suspect {inst domain_of {traced 1}} {
  set out [[$inst findITerm QN] getNet]
  if {!$traced && $out ne "NULL"} {
    set sinks [net_sinks $out]
    if {[llength $sinks] == 1 && [llength [$out getBTerms]] == 0} {
      set sink [[lindex $sinks 0] getInst]
      if {[dict exists $domain_of [$sink getName]] && [[[lindex $sinks 0] getMTerm] getName] eq "D"} {
        return 1
      }
    }
  }
  for {set step 0} {$traced && $step < 8 && $out ne "NULL" && [llength [$out getBTerms]] == 0} {incr step} {
    set sinks {}
    foreach sink [net_sinks $out] {
      if {[[$sink getMTerm] getName] ne "SI" && ![string match scan_out_buffer_* [[$sink getInst] getName]]} {
        lappend sinks $sink
      }
    }
    if {[llength $sinks] != 1} {
      break
    }
    set sink [lindex $sinks 0]
    set cell [$sink getInst]
    if {[dict exists $domain_of [$cell getName]]} {
      if {[[$sink getMTerm] getName] eq "D"} {
        return 1
      }
      break
    }
    if {[single_input_source $cell] eq "NULL"} {
      break
    }
    set out "NULL"
    foreach output [$cell getITerms] {
      if {[$output isOutputSignal]} {
        set out [$output getNet]
      }
    }
  }
  set net [[$inst findITerm D] getNet]
  for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [$driver getInst]
    if {[dict exists $domain_of [$cell getName]]} {
      return [expr {[dict get $domain_of [$cell getName]] ne [dict get $domain_of [$inst getName]]}]
    }
    set input [single_input_source $cell]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc drop_unloaded_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [net_sinks $net]] > 0 || [llength [$net getBTerms]] > 0)} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [net_sinks $net]] == 0 && [llength [$net getBTerms]] == 0} {
      set driver [net_driver $net]
      if {$driver ne "NULL"} {
        drop_unloaded_driver [$driver getInst]
      }
    }
  }
}

# flops become scan flops of the same drive; SDFH has only QN, as DFFHQN
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net $block scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "no scan flop for $master"
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$scan_inst findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }
  set left 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![is_flop $inst] && ![string match ICG* [$master getName]]} {
      puts "not scanned: [$inst getName] [[$inst getMaster] getName]"
      incr left
    }
  }
  if {$left > 0} {
    error "$left sequential cells have no scan equivalent"
  }
  return $swapped
}

proc chain_order {flops} {
  set left {}
  set right {}
  set xs [lsort -real [lmap flop $flops {lindex $flop 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  foreach flop $flops {
    if {[lindex $flop 1] < $middle} {
      lappend left $flop
    } else {
      lappend right $flop
    }
  }
  set up [lsort -real -index 2 $left]
  set down [lsort -real -decreasing -index 2 $right]
  return [concat $up $down]
}

# Each domain's flops are cut by x into as many columns as it has chains,
# and each chain runs up its column and back down to the south pins.
proc stitch_scan_chains {report} {
  global level
  set block [ord::get_db_block]
  if {$level eq "rast_lane"} {
    set counts [list clk [package_constant LANE_CLK_CHAINS] ring_clk [package_constant LANE_RING_CHAINS]]
  } else {
    set counts [list clk [package_constant TOP_CLK_CHAINS] ring_clk [package_constant TOP_RING_CHAINS]]
  }
  set limit 1000

  set domain_of [dict create]
  set members [dict create clk {} ring_clk {}]
  foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
      continue
    }
    set domain [clock_domain $inst]
    if {![dict exists $members $domain]} {
      error "flop [$inst getName] is clocked from $domain"
    }
    dict set domain_of [$inst getName] $domain
    set location [$inst getLocation]
    dict lappend members $domain [list $inst [lindex $location 0] [lindex $location 1]]
  }

  set out [open $report w]
  puts $out [format "%-6s %-9s %6s  %s" chain domain flops "first / last"]
  set first 0
  foreach {domain chains} $counts {
    set flops [lsort -real -index 1 [dict get $members $domain]]
    set total [llength $flops]
    if {$total > $chains * $limit} {
      error "$domain has $total flops, more than $chains chains of $limit hold"
    }
    set size [expr {($total + $chains - 1) / $chains}]

    # columns go to the chains in the order of their scan_out pins, west to east
    set by_pin {}
    for {set chain $first} {$chain < $first + $chains} {incr chain} {
      set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
      lappend by_pin [list $chain [$box xMin]]
    }
    set by_pin [lmap entry [lsort -integer -index 1 $by_pin] {lindex $entry 0}]
    incr first $chains

    for {set column 0} {$column < $chains} {incr column} {
      set chain [lindex $by_pin $column]
      set order [chain_order [lrange $flops [expr {$column * $size}] [expr {($column + 1) * $size - 1}]]]
      set order [lmap flop $order {lindex $flop 0}]
      if {[llength $order] == 0} {
        error "scan chain $chain of $domain is empty"
      }

      # end on a flop that is no synchronizer stage
      for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
        if {![chain_end_suspect [lindex $order $i] $domain_of 0]} {
          break
        }
      }
      if {$i < 0} {
        error "scan chain $chain has no flop to end on"
      }
      set last [lindex $order $i]
      set order [concat [lreplace $order $i $i] [list $last]]

      set in_net [port_net $block "scan_in\[$chain\]"]
      [[lindex $order 0] findITerm SI] connect $in_net
      for {set i 1} {$i < [llength $order]} {incr i} {
        set previous [net_of [[lindex $order [expr {$i - 1}]] findITerm QN]]
        [[lindex $order $i] findITerm SI] connect $previous
      }

      # scan_out is tied low in the netlist: its driver goes, the last flop drives it
      set port [$block findBTerm "scan_out\[$chain\]"]
      set old [$port getNet]
      if {$old ne "NULL"} {
        $port disconnect
        set driver [net_driver $old]
        if {$driver ne "NULL"} {
          drop_unloaded_driver [$driver getInst]
        } elseif {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
          odb::dbNet_destroy $old
        }
      }
      # Synthesis may share the tie net of scan_out with other constant inputs,
      # and the net keeps the port's name. Renamed, it no longer merges with
      # the port in a written netlist.
      set shared [$block findNet "scan_out\[$chain\]"]
      if {$shared ne "NULL"} {
        $shared rename "scan_tie_$chain"
      }
      # The last flop's output also feeds its own logic, so the port gets a
      # buffer of its own between them.
      set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
      set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect [net_of [$last findITerm QN]]
      set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
      [$buffer findITerm Y] connect $out_net
      $port connect $out_net
      set box [$last getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED

      puts $out [format "%-6d %-9s %6d  %s / %s" $chain $domain [llength $order] [[lindex $order 0] getName] [$last getName]]
    }
  }
  close $out
  return $first
}

# clock tree cells from a flop up to its clock port, nearest first
proc clock_ancestors {inst} {
  set nodes {}
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    lappend nodes $cell
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      set input [single_input_source $cell]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return $nodes
}

proc sort_position {inst} {
  lassign [$inst getLocation] x y
  return [format "%09d.%09d" $y $x]
}

# where a flop's SI comes from: the flop or port at the end of the buffers
# and inverter pairs that repair may have put on the way
proc scan_source {inst} {
  set net [[$inst findITerm SI] getNet]
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[is_flop $cell]} {
      return [$cell getName]
    }
    set input [single_input_source $cell]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan input of [$inst getName] traces to no flop or port"
}

# After the tree is built, each chain keeps its flops but takes them in the
# order of the tree: the flops of one leaf buffer in a row, and leaves under
# one branch next to each other. A shift from one flop to the next then
# shares most of its clock path, and the derate on the part not shared no
# longer eats the hold slack of the short QN to SI path.
proc restitch_by_clock_tree {report} {
  set block [ord::get_db_block]
  set domain_of [dict create]
  foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
      dict set domain_of [$inst getName] [clock_domain $inst]
    }
  }
  set successor [dict create]
  foreach name [dict keys $domain_of] {
    set source [scan_source [$block findInst $name]]
    if {[dict exists $successor $source]} {
      error "$source feeds two scan inputs"
    }
    dict set successor $source $name
  }

  set out [open $report w]
  puts $out [format "%-6s %-9s %6s  %s" chain domain flops "first / last"]
  set totals [dict create same_leaf 0 same_branch 0 apart 0]
  global level
  if {$level eq "rast_lane"} {
    set chains [package_constant LANE_SCAN_CHAINS]
  } else {
    set chains [package_constant TOP_SCAN_CHAINS]
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members {}
    set next "scan_in\[$chain\]"
    while {[dict exists $successor $next]} {
      set next [dict get $successor $next]
      lappend members [$block findInst $next]
      if {[llength $members] > [dict size $domain_of]} {
        error "scan chain $chain does not end"
      }
    }
    if {[llength $members] == 0} {
      error "scan chain $chain has no flops"
    }
    set head [[[lindex $members 0] findITerm SI] getNet]
    if {[llength $members] == 0} {
      error "scan chain $chain has no flops"
    }
    set keyed {}
    foreach flop $members {
      set path [lreverse [clock_ancestors $flop]]
      set key [join [lmap node $path {string cat [sort_position $node] ":" [$node getName]}] "/"]
      lappend keyed [list $flop "$key/[sort_position $flop]" [lindex $path end]]
    }
    set keyed [lsort -ascii -index 1 $keyed]
    set order [lmap entry $keyed {lindex $entry 0}]

    for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
      if {![chain_end_suspect [lindex $order $i] $domain_of]} {
        break
      }
    }
    if {$i < 0} {
      error "scan chain $chain has no flop to end on"
    }
    set last [lindex $order $i]
    set order [concat [lreplace $order $i $i] [list $last]]

    set old_nets {}
    foreach flop $order {
      lappend old_nets [[$flop findITerm SI] getNet]
      [$flop findITerm SI] disconnect
    }
    [[lindex $order 0] findITerm SI] connect $head
    for {set i 1} {$i < [llength $order]} {incr i} {
      [[lindex $order $i] findITerm SI] connect [net_of [[lindex $order [expr {$i - 1}]] findITerm QN]]
    }
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$buffer eq "NULL"} {
      error "no scan_out_buffer_$chain"
    }
    lappend old_nets [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [net_of [$last findITerm QN]]
    set box [$last getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED

    # buffers and inverters that only fed the old order
    foreach net [lsort -unique $old_nets] {
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [net_sinks $net]] > 0 || [llength [$net getBTerms]] > 0} {
        continue
      }
      set driver [net_driver $net]
      if {$driver ne "NULL" && ![is_flop [$driver getInst]]} {
        drop_unloaded_driver [$driver getInst]
      }
    }

    # hops by the clock path that the two flops share
    set previous ""
    foreach flop $order {
      set path [clock_ancestors $flop]
      if {$previous ne ""} {
        if {[lindex $path 0] eq [lindex $previous 0]} {
          dict incr totals same_leaf
        } elseif {[lindex $path 1] eq [lindex $previous 1]} {
          dict incr totals same_branch
        } else {
          dict incr totals apart
        }
      }
      set previous $path
    }
    puts $out [format "%-6d %-9s %6d  %s / %s" $chain [dict get $domain_of [$last getName]] [llength $order] \
      [[lindex $order 0] getName] [$last getName]]
  }
  close $out
  set stitched [expr {[dict get $totals same_leaf] + [dict get $totals same_branch] + [dict get $totals apart] + $chains}]
  if {$stitched != [dict size $domain_of]} {
    error "scan chains hold $stitched flops, the design has [dict size $domain_of]"
  }

  # scan nets left with a driver alone
  foreach net [$block getNets] {
    if {[string match *_scan [$net getName]] && [llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $totals
}
