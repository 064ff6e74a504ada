# Scan chains by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Driver of a net: an instance terminal, a port, or nothing
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# Clock port that reaches a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
  global clock_roots
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "scan stitch: [[$iterm getInst] getName] has an open clock pin"
  }
  set name [$net getName]
  if {[info exists clock_roots($name)]} {
    return $clock_roots($name)
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "scan stitch: clock net $name has no driver"
  }
  if {[string match "*dbBTerm*" $driver]} {
    set root [$driver getName]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root [clock_root [$inst findITerm CLK]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set root [clock_root [$inst findITerm A]]
    } else {
      error "scan stitch: clock net $name is driven by [$inst getName] ($master)"
    }
  }
  set clock_roots($name) $root
  return $root
}

# Scan flops with their place and clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  # Spare flops stay off the chains, their scan pins tied (flow/spares.tcl)
  if {[string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [clock_root [$inst findITerm CLK]]]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "scan stitch: $flop_count scan flops for $scan_chains chains"
}
puts "scan stitch: $flop_count flops into $scan_chains chains"

# Path through a group: north along its west half, back south along its east half,
# each half in bands that alternate direction
proc band_order {members band north} {
  set keyed [lmap flop $members {
    lassign $flop inst x y
    set row [expr {int(floor($y / $band))}]
    list $row $x $flop
  }]
  set rows [lsort -integer -unique [lmap item $keyed { lindex $item 0 }]]
  if {!$north} {
    set rows [lreverse $rows]
  }
  set ordered {}
  set east 1
  foreach row $rows {
    set in_row [lsearch -all -inline -index 0 -integer $keyed $row]
    set in_row [lsort -real -index 1 $in_row]
    if {!$east} {
      set in_row [lreverse $in_row]
    }
    foreach item $in_row {
      lappend ordered [lindex $item 2]
    }
    set east [expr {!$east}]
  }
  return $ordered
}

# Chains as equal stripes of the die, west to east
set by_x [lsort -real -index 1 $flops]
set chains {}
for {set c 0} {$c < $scan_chains} {incr c} {
  set first [expr {$c * $flop_count / $scan_chains}]
  set last [expr {($c + 1) * $flop_count / $scan_chains - 1}]
  set group [lrange $by_x $first $last]
  set half [expr {[llength $group] / 2}]
  set path [concat [band_order [lrange $group 0 [expr {$half - 1}]] $scan_band 1] \
    [band_order [lrange $group $half end] $scan_band 0]]

  # Keep each clock's flops together, those of the scan ports' clock at both ends and the
  # others between them, so a chain changes clock only at a lockup latch and its ports
  # meet flops of their own clock
  set port_flops [lmap flop $path { expr {[lindex $flop 3] eq $scan_port_clock ? $flop : [continue]} }]
  set middle {}
  foreach domain [lsort -unique [lmap flop $path { lindex $flop 3 }]] {
    if {$domain eq $scan_port_clock} continue
    foreach flop $path {
      if {[lindex $flop 3] eq $domain} {
        lappend middle $flop
      }
    }
  }
  set split [expr {[llength $port_flops] / 2}]
  set sorted [concat [lrange $port_flops 0 [expr {$split - 1}]] $middle [lrange $port_flops $split end]]

  # End on no synchronizer's first stage, which would carry metastability to the scan pin
  set end [expr {[llength $sorted] - 1}]
  if {[string match $sync_first_stage [[lindex $sorted $end 0] getName]]} {
    for {set i [expr {$end - 1}]} {$i >= 0} {incr i -1} {
      set flop [lindex $sorted $i]
      if {[lindex $flop 3] eq [lindex $sorted $end 3] && ![string match $sync_first_stage [[lindex $flop 0] getName]]} {
        set sorted [lreplace $sorted $i $i [lindex $sorted $end]]
        set sorted [lreplace $sorted $end $end $flop]
        break
      }
    }
    if {$i < 0} {
      error "scan stitch: chain $c has no flop to end on but synchronizer stages"
    }
  }
  lappend chains $sorted
}

# Net on an output pin, made where the pin is open
proc output_net {iterm label} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $label]
    $iterm connect $net
  }
  return $net
}

# Port bit by bus name and index
proc port_bit {base index} {
  set bterm [[ord::get_db_block] findBTerm "${base}\[$index\]"]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port ${base}\[$index\]"
  }
  return $bterm
}

# Stitch each chain from its scan_in bit to its scan_out bit
# A lockup latch, open while its clock is low, joins the last flop of one clock to the
# first of the next, so the later clock's edge cannot race the data across.
set lockup_master [[ord::get_db] findMaster ${lockup_latch}_ASAP7_75t_L]
set scan_out_master [[ord::get_db] findMaster $port_buffer]
set lockups 0
set dead {}
set report [open $build_dir/reports/scan_chains.rpt w]
for {set c 0} {$c < $scan_chains} {incr c} {
  set chain [lindex $chains $c]
  set in_port [port_bit $scan_in_port [expr {$c + $scan_port_offset}]]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_chain${c}_in"]
    $in_port connect $in_net
  }
  set previous_net $in_net
  set previous_domain [lindex $chain 0 3]
  set previous_flop ""
  foreach flop $chain {
    lassign $flop inst x y domain
    if {$domain ne $previous_domain} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${c}_$lockups"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set latch_net [odb::dbNet_create $block "scan_lockup_${c}_${lockups}_q"]
      [$latch findITerm Q] connect $latch_net
      $latch setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
      $latch setPlacementStatus PLACED
      puts $report "chain $c lockup [$latch getName] from $previous_domain to $domain"
      set previous_net $latch_net
      incr lockups
    }
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous_net
    set previous_net [output_net [$inst findITerm QN] "scan_chain${c}_[$inst getName]_qn"]
    set previous_domain $domain
    set previous_flop $inst
  }

  # Take the scan_out bit off its constant and onto a buffer of its own behind the
  # chain's last flop, so that the pin's load and timing stay apart from the flop's
  # functional loads
  set out_port [port_bit $scan_out_port [expr {$c + $scan_port_offset}]]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    lappend dead $old_net
  }
  set driver [odb::dbInst_create $block $scan_out_master "scan_chain${c}_out_buffer"]
  [$driver findITerm A] connect $previous_net
  set out_net [odb::dbNet_create $block "scan_chain${c}_out"]
  [$driver findITerm Y] connect $out_net
  $out_port connect $out_net
  lassign [[lindex $chain end 0] getLocation] last_x last_y
  $driver setLocation $last_x $last_y
  $driver setPlacementStatus PLACED
  puts $report [format "chain %d %5d flops from %s to %s" $c [llength $chain] [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
  puts [format "scan stitch: chain %d %5d flops, ends on %s" $c [llength $chain] [[lindex $chain end 0] getName]]
}
close $report
puts "scan stitch: $lockups lockup latches"

# Chains through the hardened blocks
# Block N in name order carries top bits N * block_chains and up on its own scan pins.
set blocks [lsort -dictionary [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst findITerm "$scan_in_port\[0\]"] eq "NULL"} continue
  $inst getName
}]]
set block_index 0
foreach name $blocks {
  set inst [$block findInst $name]
  for {set k 0} {$k < $block_chains} {incr k} {
    set bit [expr {$block_index * $block_chains + $k}]
    set in_port [port_bit $scan_in_port $bit]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_block${bit}_in"]
      $in_port connect $in_net
    }
    set pin_in [$inst findITerm "$scan_in_port\[$k\]"]
    if {[$pin_in getNet] ne $in_net} {
      if {[$pin_in getNet] ne "NULL"} {
        lappend dead [$pin_in getNet]
        $pin_in disconnect
      }
      $pin_in connect $in_net
    }
    set pin_out [$inst findITerm "$scan_out_port\[$k\]"]
    set out_net [output_net $pin_out "scan_block${bit}_out"]
    set out_port [port_bit $scan_out_port $bit]
    if {[$out_port getNet] ne $out_net} {
      if {[$out_port getNet] ne "NULL"} {
        lappend dead [$out_port getNet]
        $out_port disconnect
      }
      $out_port connect $out_net
    }
  }
  puts "scan stitch: $name carries scan bits [expr {$block_index * $block_chains}] to [expr {($block_index + 1) * $block_chains - 1}]"
  incr block_index
}

# Remove the buffers and tie cells that only fed the scan_out bits
set dead [lsort -unique [lmap net $dead { $net getName }]]
while {[llength $dead]} {
  set net [$block findNet [lindex $dead 0]]
  set dead [lrange $dead 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
  set driver [lindex [$net getITerms] 0]
  if {![$driver isOutputSignal]} continue
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set upstream [$iterm getNet]
    if {[$iterm isInputSignal] && $upstream ne "NULL"} {
      $iterm disconnect
      lappend dead [$upstream getName]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
