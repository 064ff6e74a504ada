# Common parts of the project's own layout checks

# Inputs named in the environment, else at their place in the build
proc input_path {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Stop when an input is missing, because a check that can't run fails
proc require_files {args} {
  foreach file $args {
    if {![file exists $file]} {
      stop_check "input $file is missing"
    }
  }
}

proc stop_check {reason} {
  report_line "FAIL $::check_name: cannot run, $reason"
  write_report "$::check_name: FAIL"
  puts "$::check_name: FAIL"
  exit 1
}

# Targets, from scripts/targets.tcl or the file named in TARGETS
proc read_targets {} {
  set file [input_path TARGETS scripts/targets.tcl]
  require_files $file
  uplevel #0 [list source $file]
  puts "$::check_name: targets from $file"
}

# Liberty of the kit and of the macros at one corner
proc read_corner_libs {corner macros} {
  foreach lib [concat [kit_libs $corner] [macro_libs $macros]] {
    read_liberty $lib
  }
}

# A few names of a list, for a result line
proc examples {items} {
  if {![llength $items]} {
    return ""
  }
  return ", such as [join [lrange $items 0 2] {, }]"
}

# Results and report lines
# A report goes to the file that the check names, written afresh or added to.
set failures 0
set report_lines {}
set report_target {}
proc report_to {file mode} {
  set ::report_target [list $file $mode]
}
proc write_report {verdict} {
  global report_lines report_target
  if {![llength $report_target]} {
    return
  }
  lassign $report_target file mode
  file mkdir [file dirname $file]
  set out [open $file $mode]
  foreach line $report_lines {
    puts $out $line
  }
  puts $out $verdict
  close $out
  puts "$::check_name: report in $file"
}
proc report_line {line} {
  global report_lines
  puts $line
  lappend report_lines $line
}
proc result {name ok detail} {
  global failures
  if {$ok} {
    report_line "PASS $name: $detail"
  } else {
    report_line "FAIL $name: $detail"
    incr failures
  }
}

# Run a check's body, and stop with a failure on any error in it
proc run_check {name body} {
  set ::check_name $name
  if {[catch {uplevel #0 $body} message]} {
    report_line "FAIL $name: stopped, $message"
    write_report "$name: FAIL"
    puts "$name: FAIL"
    exit 1
  }
}

proc missed {count} {
  return [expr {$count == 1 ? "1 check missed" : "$count checks missed"}]
}

# Write the report and give the verdict
proc finish_check {} {
  global failures check_name
  if {$failures} {
    set verdict "$check_name: FAIL, [missed $failures]"
  } else {
    set verdict "$check_name: PASS"
  }
  write_report $verdict
  puts $verdict
  exit [expr {$failures ? 1 : 0}]
}

# Drivers whose net reaches a load but has no parasitics
# The timer lists every driver without parasitics, unloaded outputs of adder cells among
# them. Only a driver with a load would be timed without its wire.
proc unannotated_loads {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> total] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "the annotation report has no driver counts"
  }
  set missing {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      lappend missing $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
                           [llength [get_ports -quiet -of_objects $net]])} {
      lappend missing $name
    }
  }
  puts "$::check_name: $total drivers without parasitics, [llength $missing] of them with loads, $partial in part"
  if {$partial} {
    lappend missing "$partial drivers annotated in part"
  }
  return $missing
}

# A variable of a level's flow settings, read in an interpreter of its own
proc settings_value {file name} {
  require_files $file
  set reader [interp create]
  $reader eval [list set build_dir [file join build [file rootname [file tail [file rootname $file]]]]]
  $reader eval [list source $file]
  if {![$reader eval [list info exists $name]]} {
    interp delete $reader
    stop_check "$file sets no $name"
  }
  set value [$reader eval [list set $name]]
  interp delete $reader
  return $value
}

# A level's layout from its DEF, with the kit's, the macros' and the slice's views
proc read_layout {def macros {block_lefs {}}} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lef [concat [macro_lefs $macros] $block_lefs] {
    read_lef $lef
  }
  read_def $def
  return [ord::get_db_block]
}

# Area of an instance's cell, in um2
proc cell_area {inst dbu} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}
