# Scan flop swap

# Scan enable net
set block [ord::get_db_block]
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
  error "scan swap: no port $scan_enable_port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# Twin masters of each flavour
set db [ord::get_db]
set twins [dict create]
foreach {plain scan} $scan_twins {
  foreach tag $vt_flavours {
    set from [$db findMaster ${plain}_ASAP7_75t_$tag]
    set to [$db findMaster ${scan}_ASAP7_75t_$tag]
    if {$from eq "NULL" || $to eq "NULL"} {
      error "scan swap: no master ${plain} or ${scan} in flavour $tag"
    }
    dict set twins [$from getName] $to
  }
}

# Replace each plain flop by its twin under the same name
# The new instance takes every connection of the old one, and SE joins scan_en; SI is
# left open until the chains are stitched by location.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [dict get $twins $master] "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  $twin rename $name
  dict incr swapped $master
}

# Report the swap
set total 0
dict for {master count} $swapped {
  puts [format "scan swap: %6d %s" $count $master]
  incr total $count
}
puts "scan swap: $total flops now scan flops"

# Flops and latches that no twin covers
set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    puts "scan swap: no twin for [$inst getName] ($master)"
    incr left
  }
}
if {$left} {
  error "scan swap: $left registers have no scan twin"
}
