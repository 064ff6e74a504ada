# Scan chain order by clock leaf

set block [ord::get_db_block]

# Chain element that drives a scan input, through buffers and inverter pairs
# Returns the driving flop or latch instance, or the port, with the inversions on the way.
proc scan_source {net} {
  set inversions 0
  while 1 {
    if {[llength [$net getBTerms]]} {
      return [list port [lindex [$net getBTerms] 0] $inversions]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan reorder: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return [list flop $inst $inversions]
    } elseif {[string match DLL* $master]} {
      return [list latch $inst $inversions]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      if {[regexp {^(INV|CKINV)} $master]} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan reorder: scan input behind [$inst getName] ($master)"
    }
  }
}

# Successor of each chain element
set next [dict create]
set first [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  # Spare flops are on no chain (flow/spares.tcl)
  if {[string match spare_* [$inst getName]]} continue
  if {[string match SDF* $master]} {
    set input [[$inst findITerm SI] getNet]
  } elseif {[string match DLL* $master]} {
    set input [[$inst findITerm D] getNet]
  } else {
    continue
  }
  lassign [scan_source $input] kind source inversions
  if {$inversions % 2} {
    error "scan reorder: [$inst getName] takes its scan input inverted"
  }
  if {$kind eq "port"} {
    dict set first [$source getName] $inst
  } else {
    if {[dict exists $next [$source getName]]} {
      error "scan reorder: [$source getName] feeds two chain elements"
    }
    dict set next [$source getName] $inst
  }
}

# Leaf clock net of a flop
proc leaf_net {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

# Reorder each run of flops between ports and lockup latches
# A run keeps its first and last flop, so its ends and the chain's length stay as
# stitched, and the flops between them go leaf by leaf in the order in which the stitched
# path first meets each leaf. Neighbours on one leaf share their whole clock path, so
# their scan hop needs no hold buffer.
set report [open $build_dir/reports/scan_reorder.rpt w]
set total_before 0
set total_after 0
foreach port_name [lsort -dictionary [dict keys $first]] {
  set element [dict get $first $port_name]
  set runs {}
  set run {}
  while {$element ne ""} {
    if {[string match DLL* [[$element getMaster] getName]]} {
      lappend runs $run
      set run {}
    } else {
      lappend run $element
    }
    set name [$element getName]
    set element [expr {[dict exists $next $name] ? [dict get $next $name] : ""}]
  }
  lappend runs $run
  set chain_length 0
  set before 0
  set after 0
  foreach run $runs {
    incr chain_length [llength $run]
    if {[llength $run] < 3} continue
    set groups [dict create]
    foreach flop [lrange $run 1 end-1] {
      dict lappend groups [leaf_net $flop] $flop
    }
    set order [concat [list [lindex $run 0]] {*}[dict values $groups] [list [lindex $run end]]]
    for {set i 1} {$i < [llength $run]} {incr i} {
      if {[leaf_net [lindex $run $i]] ne [leaf_net [lindex $run [expr {$i - 1}]]]} {
        incr before
      }
    }
    for {set i 1} {$i < [llength $order]} {incr i} {
      set flop [lindex $order $i]
      set previous [lindex $order [expr {$i - 1}]]
      if {[leaf_net $flop] ne [leaf_net $previous]} {
        incr after
      }
      set scan_input [$flop findITerm SI]
      set wanted [[$previous findITerm QN] getNet]
      if {[$scan_input getNet] ne $wanted} {
        $scan_input disconnect
        $scan_input connect $wanted
      }
    }
  }
  incr total_before $before
  incr total_after $after
  puts $report [format "%-14s %5d flops, hops between clock leaves %5d stitched, %5d reordered" $port_name $chain_length $before $after]
}
close $report
puts "scan reorder: hops between clock leaves $total_before as stitched, $total_after reordered"

# Remove buffers and inverters left driving nothing, the spare cells aside
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set out_net [[$inst findITerm Y] getNet]
    if {$out_net ne "NULL" && ([llength [$out_net getITerms]] > 1 || [llength [$out_net getBTerms]])} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    if {$out_net ne "NULL"} {
      odb::dbNet_destroy $out_net
    }
    incr removed
    set changed 1
  }
}
puts "scan reorder: $removed idle buffers removed"
