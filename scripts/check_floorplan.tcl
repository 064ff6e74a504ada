# Floorplan and scan check of a placed level

# Level, layout and settings
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set settings flow/$design.cfg.tcl
if {[info exists ::env(SETTINGS)]} {
  set settings $::env(SETTINGS)
}
set layout $build_dir/place.odb
foreach file [list $settings $layout] {
  if {![file exists $file]} {
    puts "FAIL input: $file is missing"
    exit 1
  }
}
set corner SS
source flow/asap7.cfg.tcl
source $settings
read_db $layout
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "checking $layout against $settings"

# Targets of each level
# A placed slice stays under the 54% utilization by the tenth of its cell area that the
# clock tree and hold repair still need, give or take 3 points. Pin rules give the edge
# of each port pattern; the clock pin sits at the middle of the south edge.
set targets [dict create \
  psb_slice [dict create \
    utilization 54.0 utilization_floor 46.0 top_layer M6 supply_layer M6 chains 8 chain_offset 0 \
    pins {{ld_* top} {psh_* bottom} {snp_* bottom} {rsp_* bottom} {dsc_* bottom} {evt_* bottom} {core_clk bottom}}] \
  psb_top [dict create \
    utilization {} utilization_floor {} top_layer M7 supply_layer M9 chains 4 chain_offset 32 \
    pins {{cons*_* top} {mesh_* bottom} {snoop_* bottom} {core_clk bottom} {core_rst_n bottom}
          {ring_in_* left} {ring_clk left} {ring_rst_n left} {ring_out_* right}}]]
if {![dict exists $targets $design]} {
  puts "FAIL input: no targets for $design"
  exit 1
}
set target [dict get $targets $design]
set sync_first_stage {*stage1*}

# Results
set failures 0
proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}
proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# Utilization of the core by cells, taps and macros
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {[dict get $target utilization] ne ""} {
  set goal [dict get $target utilization]
  set floor [dict get $target utilization_floor]
  result utilization:settings [expr {$utilization_target == $goal}] "target $utilization_target%, specified $goal%"
  result utilization:placed [expr {$utilization <= $goal + 0.5 && $utilization >= $floor}] \
    [format "%.1f%% of the core, allowed %.1f%% to %.1f%%" $utilization $floor $goal]
} else {
  puts [format "NOTE utilization: %.1f%% of the core, no target at this level" $utilization]
}

# Routing layers in the settings and on the pins
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set signal_top [lindex [split $signal_layers -] 1]
set clock_top [lindex [split $clock_layers -] 1]
result layers:settings [expr {[[$tech findLayer $signal_top] getRoutingLevel] <= $top_level && [[$tech findLayer $clock_top] getRoutingLevel] <= $top_level}] \
  "signals $signal_layers, clocks $clock_layers, specified up to [dict get $target top_layer]"
result layers:design [expr {[$block getMaxRoutingLayer] <= $top_level}] \
  "routing set up to level [$block getMaxRoutingLayer], specified [dict get $target top_layer]"
set high_pins {}
set supply_wrong {}
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply && [$layer getName] ne [dict get $target supply_layer]} {
        lappend supply_wrong "[$bterm getName] [$layer getName]"
      }
      if {!$supply && [$layer getRoutingLevel] > $top_level} {
        lappend high_pins "[$bterm getName] [$layer getName]"
      }
    }
  }
}
result layers:pins [expr {![llength $high_pins]}] "[llength $high_pins] signal pins above [dict get $target top_layer] [lrange $high_pins 0 3]"
result layers:supply [expr {![llength $supply_wrong] && [llength $grid_pin_layers] == 1 && $grid_pin_layers eq [dict get $target supply_layer]}] \
  "supply pins on $grid_pin_layers, specified [dict get $target supply_layer] [lrange $supply_wrong 0 3]"

# Pin sides in the settings and in the layout
set die [$block getDieArea]
proc pin_edge {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set gaps [list \
    left [expr {[$box xMin] - [$die xMin]}] right [expr {[$die xMax] - [$box xMax]}] \
    bottom [expr {[$box yMin] - [$die yMin]}] top [expr {[$die yMax] - [$box yMax]}]]
  set nearest ""
  set least ""
  foreach {edge gap} $gaps {
    if {$least eq "" || $gap < $least} {
      set least $gap
      set nearest $edge
    }
  }
  return $nearest
}
set settings_wrong {}
foreach group $pin_groups {
  lassign $group patterns direction edge
  foreach pattern $patterns {
    foreach rule [dict get $target pins] {
      lassign $rule rule_pattern rule_edge
      if {[string match $rule_pattern $pattern] && $edge ne $rule_edge} {
        lappend settings_wrong "$pattern $edge"
      }
    }
  }
}
result pins:settings [expr {![llength $settings_wrong]}] "[llength $settings_wrong] groups on the wrong edge [lrange $settings_wrong 0 3]"
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    lappend wrong "[$bterm getName] unplaced"
    continue
  }
  foreach rule [dict get $target pins] {
    lassign $rule pattern edge
    if {[string match $pattern [$bterm getName]]} {
      incr counted
      if {[pin_edge $bterm] ne $edge} {
        lappend wrong "[$bterm getName] [pin_edge $bterm]"
      }
      break
    }
  }
}
result pins:sides [expr {![llength $wrong] && $counted > 0}] "$counted pins held to their edges, [llength $wrong] wrong [lrange $wrong 0 3]"
set clock [$block findBTerm core_clk]
set clock_box [lindex [[lindex [$clock getBPins] 0] getBoxes] 0]
set clock_x [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
set centre [um [expr {([$die xMin] + [$die xMax]) / 2}]]
result pins:clock [expr {abs($clock_x - $centre) <= 1.0 && [pin_edge $clock] eq "bottom"}] \
  [format "core_clk at %.2f um on the %s edge, centre %.2f um" $clock_x [pin_edge $clock] $centre]

# Macros by master
proc macros_of {master} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found]
}
set all_macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set unfixed [lmap inst $all_macros { expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} ? [continue] : [$inst getName]} }]
result macros:fixed [expr {![llength $unfixed] && [llength $all_macros]}] "[llength $all_macros] macros, [llength $unfixed] not fixed [lrange $unfixed 0 3]"

if {$design eq "psb_slice"} {
  # Data SRAMs: two facing pairs along the north edge, pins toward each pair's channel
  set data [macros_of fakeram_256x128]
  set orients [lmap inst $data { $inst getOrient }]
  set north [lmap inst $data { expr {[um [expr {[$core yMax] - [[$inst getBBox] yMax]}]] <= 1.0} }]
  set facing 1
  foreach {west east} $data {
    if {[[$west getBBox] xMax] >= [[$east getBBox] xMin]} {
      set facing 0
    }
  }
  result macros:data [expr {[llength $data] == 4 && $orients eq {MY R0 MY R0} && $north eq {1 1 1 1} && $facing}] \
    "orientations $orients west to east, at the north edge $north"
  set slot_orients [lmap slot [dict get $macro_slots fakeram_256x128] { lindex $slot 4 }]
  result macros:settings [expr {[lsort $slot_orients] eq {MY MY R0 R0} && [lindex $slot_orients 0] eq "MY" && [lindex $slot_orients end] eq "R0"}] \
    "data SRAM slots $slot_orients"

  # Tag SRAMs: each under a data SRAM, pins on the same side, within a site of its edges
  set snap [expr {int(0.054 * $dbu)}]
  set tags [macros_of fakeram7_64x28]
  set placed_under 0
  foreach tag $tags {
    foreach over $data {
      set t [$tag getBBox]
      set o [$over getBBox]
      if {[$t xMin] >= [$o xMin] - $snap && [$t xMax] <= [$o xMax] + $snap && [$t yMax] <= [$o yMin] && [$tag getOrient] eq [$over getOrient]} {
        incr placed_under
      }
    }
  }
  result macros:tags [expr {[llength $tags] == 4 && $placed_under == 4}] "$placed_under of [llength $tags] tag SRAMs under a data SRAM with its orientation"
} else {
  # Slices: one row along the north edge, all R0, channels of at most 12 um
  set slices [macros_of psb_slice]
  set orients [lmap inst $slices { $inst getOrient }]
  set tops [lsort -unique [lmap inst $slices { [$inst getBBox] yMax }]]
  set channels {}
  foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
    lappend channels [format %.2f [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]]
  }
  set wide [lmap width $channels { expr {$width > 12.0 || $width < 0 ? $width : [continue]} }]
  result macros:slices [expr {[llength $slices] == 4 && [lsort -unique $orients] eq "R0" && [llength $tops] == 1 && ![llength $wide]}] \
    "orientations $orients, channels $channels um"
  # The plan's north strip is 13.5 um (Slice and die), redrawn from the first 8 um
  # after the top's first global route overflowed there.
  set strip [um [expr {[$die yMax] - [lindex $tops 0]}]]
  result macros:north [expr {abs($strip - 13.5) <= 1.0}] [format "north strip %.2f um, planned 13.5" $strip]
  set west [um [expr {[[[lindex $slices 0] getBBox] xMin] - [$die xMin]}]]
  set east [um [expr {[$die xMax] - [[[lindex $slices end] getBBox] xMax]}]]
  result macros:edges [expr {abs($west - 10.0) <= 1.0 && abs($east - 10.0) <= 1.0}] \
    [format "edge strips %.2f um west and %.2f um east, planned 10" $west $east]
  # The plan's south strip is 53 to 59 um, and the die about 2.5:1 within 153,000 um2
  set bottoms [lsort -unique [lmap inst $slices { [$inst getBBox] yMin }]]
  set south [um [expr {[lindex $bottoms 0] - [$die yMin]}]]
  result macros:south [expr {[llength $bottoms] == 1 && $south >= 53.0 && $south <= 60.0}] \
    [format "south strip %.2f um, planned 53 to 59" $south]
  set width [um [expr {[$die xMax] - [$die xMin]}]]
  set height [um [expr {[$die yMax] - [$die yMin]}]]
  set ratio [expr {$width / $height}]
  result die:outline [expr {$width * $height <= 153000.0 && $ratio >= 2.35 && $ratio <= 2.65}] \
    [format "die %.1f x %.1f um, %.0f um2 and %.2f:1, planned at most 153,000 um2 at about 2.5:1" $width $height [expr {$width * $height}] $ratio]

  # Descriptor SRAMs: one under each slice
  set rings [macros_of fakeregfile_128x64]
  set placed_under 0
  foreach ring $rings slice $slices {
    set r [$ring getBBox]
    set s [$slice getBBox]
    if {[$r xMin] >= [$s xMin] && [$r xMax] <= [$s xMax] && [$r yMax] <= [$s yMin]} {
      incr placed_under
    }
  }
  result macros:rings [expr {[llength $rings] == 4 && $placed_under == 4}] "$placed_under of [llength $rings] descriptor SRAMs under their slice"
}

# Threshold flavours: SLVT on at most 28% of the cells, taps aside
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / max(1, $cells)}]
result cells:slvt [expr {$cells > 0 && $slvt_share <= 28.0}] [format "%d of %d cells SLVT (%.1f%%), allowed 28%%" $slvt $cells $slvt_share]

# Keep-outs: no cell within the halo of a macro
set halo [expr {int($macro_halo * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $all_macros {
    set m [$macro getBBox]
    if {[$box xMax] > [$m xMin] - $halo && [$box xMin] < [$m xMax] + $halo &&
        [$box yMax] > [$m yMin] - $halo && [$box yMin] < [$m yMax] + $halo} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result keepouts [expr {![llength $intruders] && $macro_halo >= 1.0}] \
  "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 3]"

# Clock port that reaches a clock pin
proc clock_root {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} continue
    set inst [$other getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [clock_root [$inst findITerm CLK]]
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [clock_root [$inst findITerm A]]
    }
  }
  return ""
}

# Next scan element on a net: a scan input, a lockup latch or a scan_out bit,
# looked for through buffers and inverters
proc next_elements {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out\\\[*" [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [concat $found [next_elements [$out getNet]]]
        }
      }
    }
  }
  return $found
}

# Scan chains traced from each scan_in bit
result chains:settings [expr {$scan_chains == [dict get $target chains] && $scan_port_offset == [dict get $target chain_offset]}] \
  "$scan_chains chains from bit $scan_port_offset, specified [dict get $target chains] from bit [dict get $target chain_offset]"
set on_chain [dict create]
set chain_faults {}
set lengths {}
for {set c 0} {$c < [dict get $target chains]} {incr c} {
  set bit [expr {$c + [dict get $target chain_offset]}]
  set port [$block findBTerm "scan_in\[$bit\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "chain $c has no scan_in bit $bit"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set last_clock ""
  set latched 0
  while 1 {
    set next [next_elements $net]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $c splits or stops after $length flops ([llength $next] next elements)"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$bit\]"} {
        lappend chain_faults "chain $c ends on $item"
      }
      if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
        lappend chain_faults "chain $c ends on the synchronizer stage [$last getName]"
      }
      break
    }
    if {$kind eq "latch"} {
      set latched 1
      set net [[$item findITerm Q] getNet]
      continue
    }
    if {[dict exists $on_chain [$item getName]]} {
      lappend chain_faults "chain $c meets [$item getName] a second time"
      break
    }
    dict set on_chain [$item getName] $c
    set clock [clock_root [$item findITerm CLK]]
    if {$last_clock ne "" && $clock ne $last_clock && !$latched} {
      lappend chain_faults "chain $c goes from $last_clock to $clock without a lockup latch at [$item getName]"
    }
    set last_clock $clock
    set latched 0
    set last $item
    incr length
    set net [[$item findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $c stops at the open output of [$item getName]"
      break
    }
  }
  lappend lengths $length
}
# Every scan flop is on a chain but the spare flops, which stay off them with their scan
# pins tied low (flow/spares.tcl)
set off_chain {}
set spare_flops 0
set spares_on_chain {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    if {[dict exists $on_chain [$inst getName]]} {
      lappend spares_on_chain [$inst getName]
    }
    foreach pin {SI SE D} {
      set net [[$inst findITerm $pin] getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        lappend spares_on_chain "[$inst getName]/$pin untied"
      }
    }
    continue
  }
  if {![dict exists $on_chain [$inst getName]]} {
    lappend off_chain [$inst getName]
  }
}
result chains:spares_off [expr {![llength $spares_on_chain]}] \
  "$spare_flops spare flops, [llength $spares_on_chain] on a chain or with a scan pin untied [lrange $spares_on_chain 0 3]"
result chains:traced [expr {![llength $chain_faults]}] "lengths $lengths [lrange $chain_faults 0 3]"
result chains:complete [expr {![llength $off_chain] && [dict size $on_chain] > 0}] \
  "[dict size $on_chain] scan flops on chains, [llength $off_chain] off them [lrange $off_chain 0 3]"

# Whether a net reaches an instance pin, through buffers and inverters
proc reaches {net pin} {
  foreach iterm [$net getITerms] {
    if {$iterm eq $pin} {
      return 1
    }
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches [$out getNet] $pin]} {
        return 1
      }
    }
  }
  return 0
}

# Chains through the hardened blocks: block N in name order carries bits N * 8 and up
if {$design eq "psb_top"} {
  set block_faults {}
  set block_index 0
  foreach slice [lsort -dictionary [lmap inst [macros_of psb_slice] { $inst getName }]] {
    set inst [$block findInst $slice]
    for {set k 0} {$k < 8} {incr k} {
      set bit [expr {$block_index * 8 + $k}]
      set in_net [[$block findBTerm "scan_in\[$bit\]"] getNet]
      set pin_in [$inst findITerm "scan_in\[$k\]"]
      set reached [expr {$in_net ne "NULL" && [reaches $in_net $pin_in]}]
      if {!$reached} {
        lappend block_faults "scan_in\[$bit\] does not reach $slice scan_in\[$k\]"
      }
      set out_net [[$inst findITerm "scan_out\[$k\]"] getNet]
      set ends [expr {$out_net eq "NULL" ? {} : [next_elements $out_net]}]
      if {$ends ne [list [list port "scan_out\[$bit\]"]]} {
        lappend block_faults "$slice scan_out\[$k\] reaches $ends"
      }
    }
    incr block_index
  }
  result chains:blocks [expr {$block_index == 4 && ![llength $block_faults]}] \
    "$block_index slices carry bits 0 to [expr {$block_index * 8 - 1}], [llength $block_faults] faults [lrange $block_faults 0 3]"
}

# Verdict
if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
