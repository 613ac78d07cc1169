source [file join [file dirname [info script]] .. flow settings.tcl]
set mode $::env(REPORT_MODE)
set netlist $::env(REPORT_NETLIST)
set folder $::env(REPORT_FOLDER)
set path_limit 1000000
set register_groups 30

foreach lib $slow_libs { read_liberty $lib }
read_verilog $netlist
link_design $design

# every exception as the constraints issue it, with its objects and its line
set exception_commands {set_case_analysis set_max_delay set_min_delay set_false_path set_multicycle_path}
set other_commands {set_disable_timing set_clock_groups}
set exceptions {}
set found_lines {}

# A command of the file that read_sdc runs itself has no line in its frame, so it is found
# by its text in that file, after the one found before.
proc note_exception {command operation} {
  global exceptions found_lines
  set text ""
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict exists $frame file] && [string match *.sdc [dict get $frame file]]} {
      lappend exceptions [list [dict get $frame file] [dict get $frame line] $command]
      return
    }
    if {$text eq "" && [string match "[lindex $command 0] *" [dict get $frame cmd]]} {
      set text [lindex [split [dict get $frame cmd] \n] 0]
    }
  }
  set file [info script]
  set from [expr {[dict exists $found_lines $file] ? [dict get $found_lines $file] : 0}]
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  for {set index $from} {$index < [llength $lines]} {incr index} {
    if {[string trim [lindex $lines $index]] eq [string trim $text]} {
      dict set found_lines $file [expr {$index + 1}]
      lappend exceptions [list $file [expr {$index + 1}] $command]
      return
    }
  }
  error "[lindex $command 0] outside a constraint file"
}

foreach command [concat $exception_commands $other_commands] {
  trace add execution ::sta::$command enter note_exception
}
read_sdc [set ${mode}_sdc]
foreach command [concat $exception_commands $other_commands] {
  trace remove execution ::sta::$command enter note_exception
}

proc source_line {file line} {
  set handle [open $file]
  set text [lindex [split [read $handle] \n] $line-1]
  close $handle
  string trim $text
}

# the -from, -through and -to words of an exception, in their order
proc selection {command} {
  set valued {-from -rise_from -fall_from -through -rise_through -fall_through -to -rise_to -fall_to -comment}
  set picked {}
  set words [lrange $command 1 end]
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word ni $valued} continue
    incr index
    if {$word ne "-comment"} { lappend picked $word [lindex $words $index] }
  }
  return $picked
}

proc endpoints {args} {
  global path_limit
  set paths [find_timing_paths {*}$args -path_delay min_max -group_path_count $path_limit \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] >= $path_limit} { error "more than $path_limit paths for $args" }
  set found {}
  foreach path $paths { dict set found [get_full_name [$path pin]] 1 }
  return $found
}

proc find_pins {names} {
  lmap name $names { get_pins [string map {[ \\[ ] \\]} $name] }
}

# Edges that a constant turns off: the inputs of cell arcs whose own input still switches (a
# mux's unselected input), and the loads of wires that carry the constant. A conditional arc
# has a twin for the other condition, and a clock pin's arcs carry the launch, so neither
# cuts a path.
proc constant_edges {} {
  with_output_to_variable text { report_disabled_edges }
  set found {}
  foreach line [split $text \n] {
    lassign $line first second
    set at [lsearch $line constant]
    if {$at < 0} continue
    if {[string match */* $first] || [string match */* $second]} {
      dict set found "load $second" 1
      continue
    }
    if {"when:" in $line || [lsearch -glob [lrange $line $at+1 end] "$second=*"] >= 0} continue
    if {[get_property [find_pins $first/$second] is_clock]} continue
    dict set found "input $first/$second" 1
  }
  return $found
}

proc is_checked {pin} {
  foreach edge [get_timing_edges -to [find_pins $pin]] {
    if {[lindex [get_property $edge full_name] end] in {setup hold recovery removal}} { return 1 }
  }
  return 0
}

# endpoint groups, with indices and the synthesis suffix dropped, and only units for a long list
proc group_of {pin} {
  if {[string first / $pin] < 0} {
    regsub -all {\[\d+\]} $pin {[*]} port
    return "port $port"
  }
  regexp {^(.*)/([^/]+)$} $pin -> instance name
  set cell ""
  if {[regexp {(^|\.)_\d+_$} $instance]} {
    regsub {_\d+$} [get_property [get_property [lindex [find_pins $pin] 0] instance] ref_name] {} cell
  }
  regsub {\$_.*$} $instance {} instance
  regsub -all {\[\d+\]} $instance {[*]} instance
  regsub {(^|\.)_\d+_$} $instance {\1_*_} instance
  if {$cell ne ""} { return "$instance/$name ($cell)" }
  return $instance/$name
}

proc unit_of {group} {
  if {[string match "port *" $group]} { return $group }
  regexp {^(.*)/([^/]+)$} $group -> instance name
  set parts [split $instance .]
  set last -1
  for {set index 0} {$index < [llength $parts] - 1} {incr index} {
    if {[string match u_* [lindex $parts $index]]} { set last $index }
  }
  if {$last < 0} { return $group }
  return "[join [lrange $parts 0 $last] .].*/$name"
}

proc report_groups {channel ends} {
  global register_groups
  set groups {}
  foreach pin $ends { dict incr groups [group_of $pin] }
  if {[dict size $groups] > $register_groups} {
    set units {}
    dict for {group count} $groups { dict incr units [unit_of $group] $count }
    set groups $units
  }
  foreach group [lsort [dict keys $groups]] {
    puts $channel [format "  %7d  %s" [dict get $groups $group] $group]
  }
  puts $channel [format "  %7d  endpoints" [llength $ends]]
}

set report [open $folder/$mode.rpt w]
set totals [open $folder/$mode.tsv w]
puts $report "exceptions of mode $mode on $netlist"
puts $report "endpoints of the timed paths that each one selects, and for case analysis those that it cuts or holds"

# case analysis is measured against the mode with that one constant lifted
set timed [endpoints]
set constant [constant_edges]
puts $report "\n[dict size $timed] endpoints timed in $mode"

foreach exception $exceptions {
  lassign $exception file line command
  set kind [lindex $command 0]
  set place [file tail $file]:$line
  puts $report "\n$place  [source_line $file $line]"
  if {$kind in $other_commands} { error "$place: $kind is not measured here" }

  if {$kind eq "set_case_analysis"} {
    lassign [lrange $command 1 end] value pins
    unset_case_analysis $pins
    set lifted [endpoints]
    set still [constant_edges]
    set inputs {}
    set held {}
    foreach edge [dict keys $constant] {
      if {[dict exists $still $edge]} continue
      lassign $edge role pin
      if {$role eq "input"} { lappend inputs $pin } elseif {[is_checked $pin]} { lappend held $pin }
    }
    set cut [lmap pin [dict keys $lifted] { if {[dict exists $timed $pin]} continue; set pin }]
    if {[llength $inputs]} { lappend cut {*}[dict keys [endpoints -through [find_pins $inputs]]] }
    set cut [lsort -unique $cut]
    set_case_analysis $value $pins
    puts $report "  timed paths cut"
    report_groups $report $cut
    puts $report "  held at $value"
    report_groups $report $held
    set ends [lsort -unique [concat $cut $held]]
    puts $report [format "  %7d  in all" [llength $ends]]
  } else {
    if {$kind eq "set_false_path"} {
      set sides [lmap word [lrange $command 1 end] { if {$word ni {-setup -hold}} continue; set word }]
      unset_path_exceptions {*}$sides {*}[selection $command]
      set ends [dict keys [endpoints {*}[selection $command]]]
      uplevel #0 $command
    } else {
      set ends [dict keys [endpoints {*}[selection $command]]]
    }
    report_groups $report $ends
  }
  set group [expr {$kind eq "set_case_analysis" ? "case" : "path"}]
  puts $totals [join [list $place $group [llength $ends] [source_line $file $line]] \t]
}

close $report
close $totals
puts "exceptions of mode $mode: $folder/$mode.rpt"
