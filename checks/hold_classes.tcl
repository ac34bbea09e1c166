# usage: VIEW=flow|func|shift DESIGN=file.def SDC=file.sdc SPEF=file.spef OUT=file.tsv WORK=dir [CORNER=FF]
#        openroad -no_init -exit checks/hold_classes.tcl

proc fail {message} {
  puts "FAIL hold_classes: $message"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc readable {name} {
  set path [input $name]
  if {![file readable $path]} {
    fail "cannot read $name $path"
  }
  return $path
}

set view [input VIEW]
if {$view ni {flow func shift}} {
  fail "view '$view' is none of flow, func and shift"
}
set design [readable DESIGN]
set spef [readable SPEF]
set out [input OUT]
set work [input WORK]
set corner [expr {[info exists ::env(CORNER)] && $::env(CORNER) ne "" ? $::env(CORNER) : "FF"}]
set root [file dirname [file dirname [file normalize [info script]]]]
source [file join [file dirname [info script]] asap7.tcl]

# libraries of the corner
read_corner_libraries $corner

# layout and parasitics
read_layout $design
read_spef $spef

# constraints
# The flow view is the routed SDC, which the timing repair worked against
# with scan_en free. Its port drivers name the slow library, so they are
# taken from the corner's. The mode views read the committed constraints as
# sign-off does, against the built tree.
if {$view eq "flow"} {
  set sdc [readable SDC]
  set handle [open $sdc]
  set text [regsub -all -- {(-library\s+\S+?)_SS_} [read $handle] "\\1_${corner}_"]
  close $handle
  set sdc $work/hold_classes_flow_$corner.sdc
  set handle [open $sdc w]
  puts -nonewline $handle $text
  close $handle
} else {
  set sdc $root/constraints/sru_$view.sdc
  if {![file readable $sdc]} {
    fail "cannot read $sdc"
  }
  set ::env(SIGNOFF_MODE) $view
  set ::clock_tree_built 1
}
cd $root
read_sdc $sdc
set_propagated_clock [all_clocks]
report_worst_slack -min
puts "view $view, corner $corner, sdc $sdc, spef $spef"

# hold check uncertainty, read once from a report since no command returns it
set sample [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]
if {$sample eq ""} {
  fail "no hold path in the design"
}
set endpoint [get_full_name [$sample pin]]
sta::redirect_string_begin
report_checks -to [$sample pin] -path_delay min -format full -digits 4
set text [sta::redirect_string_end]
if {![regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> uncertainty_ps]} {
  fail "no clock uncertainty in the hold report to $endpoint"
}
set uncertainty [expr {$uncertainty_ps * 1e-12}]

# registers, macros and buffers
foreach cell [all_registers] {
  set register([get_full_name $cell]) 1
}
proc master {inst} {
  get_property $inst ref_name
}
proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [master $inst]
}
set hold_buffers {}
foreach inst [get_cells -quiet hold*] {
  if {[regexp {^hold[0-9]+$} [get_full_name $inst]]} {
    if {![is_buffer $inst]} {
      fail "[get_full_name $inst] is a [master $inst], no buffer"
    }
    lappend hold_buffers $inst
  }
}
if {[llength $hold_buffers] == 0} {
  fail "no hold buffers (instances hold<N>) in $design"
}
set synchronizers 0
foreach name [array names register] {
  if {[regexp {(^|\.)u_(reg_)?rst_sync\.|_sync\.(first|second)_stage} $name]} {
    incr synchronizers
  }
}
if {$synchronizers == 0} {
  fail "no synchronizer flops found"
}

proc net_pins {net} {
  set pins {}
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    lappend pins [$iterator next]
  }
  $iterator finish
  return $pins
}

proc input_pin {inst} {
  foreach name {A CLK clk} {
    set pin [$inst find_pin $name]
    if {$pin ne "NULL" && [$pin net] ne "NULL"} {
      return $pin
    }
  }
  return ""
}

# clock structure above a clock pin: leaf net, local tree root, tap
proc clock_place {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return [list - - -]
  }
  set leaf [get_full_name $net]
  set tree ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach candidate [net_pins $net] {
      if {[$candidate is_driver]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || [$driver is_top_level_port]} {
      return [list $leaf [expr {$tree eq "" ? "port" : $tree}] port]
    }
    set inst [$driver instance]
    set name [get_full_name $inst]
    if {$tree eq "" && [string match ICG* [master $inst]]} {
      set tree [get_full_name $net]
    }
    if {[string match clock_tap_* $name] || $name eq "clock_register_root"} {
      if {$tree eq ""} {
        set tree [get_full_name $net]
      }
      return [list $leaf $tree [regsub {^clock_tap_(gates_)?} $name ""]]
    }
    set input [input_pin $inst]
    if {$input eq ""} {
      fail "clock path above [get_full_name $pin] stops at $name ([master $inst])"
    }
    set net [$input net]
  }
  fail "clock path above [get_full_name $pin] is deeper than 64 cells"
}

proc clock_pin {inst} {
  foreach name {CLK clk} {
    set pin [$inst find_pin $name]
    if {$pin ne "NULL"} {
      return $pin
    }
  }
  return ""
}

proc is_macro {inst} {
  [sta::sta_to_db_inst $inst] isBlock
}

# endpoints below a hold buffer, through buffers and inverters and, where
# the buffer feeds other logic, through that logic too
proc downstream {inst} {
  set ends {}
  set logic 0
  set pending [list $inst]
  set seen {}
  while {[llength $pending] && [dict size $seen] < 300} {
    set pending [lassign $pending current]
    if {[dict exists $seen [get_full_name $current]]} {
      continue
    }
    dict set seen [get_full_name $current] 1
    foreach output [get_pins -of_objects $current -filter "direction == output"] {
      set net [$output net]
      if {$net eq "NULL"} {
        continue
      }
      foreach pin [net_pins $net] {
        if {![$pin is_load]} {
          continue
        }
        if {[$pin is_top_level_port]} {
          lappend ends $pin
          continue
        }
        set load [$pin instance]
        if {[is_macro $load] || [info exists ::register([get_full_name $load])] || [string match ICG* [master $load]]} {
          lappend ends $pin
        } else {
          if {![is_buffer $load]} {
            set logic 1
          }
          lappend pending $load
        }
      }
    }
  }
  return [list $ends $logic [llength $pending]]
}

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

proc kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set inst [$pin instance]
  if {[is_macro $inst]} {
    return macro
  }
  if {[info exists ::register([get_full_name $inst])]} {
    return register
  }
  return logic
}

# one record a path end
# Everything is read off the path end first, since a later property query
# can run the search again and leave the path end pointing at freed paths.
proc describe {end} {
  set path [$end path]
  set start_pin [[$path start_path] pin]
  set start_arrival [[$path start_path] arrival]
  set end_pin [$end pin]
  set slack [$end slack]
  set role [$end check_role]
  set target [$end target_clk_path]
  set capture [expr {$target eq "NULL" ? 0.0 : [$target arrival]}]
  set required [$end data_required_time]
  set margin [$end margin]
  set arrival [$end data_arrival_time]
  set holds 0
  foreach pin [$path pins] {
    if {[regexp {^hold[0-9]+/Y$} [get_full_name $pin]]} {
      incr holds
    }
  }

  set start_kind [kind $start_pin]
  set end_kind [kind $end_pin]
  set start_name [get_full_name $start_pin]
  set end_name [get_full_name $end_pin]

  # launch at the start register's clock pin, or the port's input delay
  set start_place [list - - -]
  if {$start_kind in {register macro}} {
    set clock [clock_pin [$start_pin instance]]
    if {$clock eq ""} {
      fail "no clock pin on start $start_name"
    }
    set start_place [clock_place $clock]
    set launch [expr {[get_property $clock arrival_min_rise] * 1e-12}]
  } else {
    set launch $start_arrival
  }
  set end_place [list - - -]
  if {$end_kind in {register macro}} {
    set clock [clock_pin [$end_pin instance]]
    if {$clock ne ""} {
      set end_place [clock_place $clock]
    }
  }

  # capture late, less the pessimism that the common clock path gives back
  set crpr [expr {$capture + $::uncertainty + $margin - $required}]
  set skew [expr {$capture - $crpr - $launch}]
  return [list [ps $slack] $role $start_name $start_kind $end_name $end_kind \
    [ps $launch] [ps $capture] [ps $crpr] [ps $skew] [ps [expr {$arrival - $launch}]] [ps $margin] $holds \
    {*}$start_place {*}$end_place]
}

proc worst_end {args} {
  set best ""
  foreach end [find_timing_paths {*}$args -path_delay min -sort_by_slack] {
    if {[$end is_unconstrained]} {
      continue
    }
    if {$best eq "" || [$end slack] < [$best slack]} {
      set best $end
    }
  }
  return $best
}

# A pin that case analysis leaves without an arrival gives no number.
proc early_arrival {pin} {
  set best ""
  foreach edge {rise fall} {
    set time [get_property $pin arrival_min_$edge]
    if {[string is double -strict $time] && abs($time) < 1e6 && ($best eq "" || $time < $best)} {
      set best $time
    }
  }
  return $best
}

# hold buffers in series, each feeding only the next, share every path
set next {}
set fed {}
foreach inst $hold_buffers {
  set loads {}
  foreach pin [net_pins [[$inst find_pin Y] net]] {
    if {[$pin is_load]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] == 1 && ![[lindex $loads 0] is_top_level_port]} {
    set load [[lindex $loads 0] instance]
    if {[regexp {^hold[0-9]+$} [get_full_name $load]]} {
      dict set next [get_full_name $inst] $load
      dict set fed [get_full_name $load] 1
    }
  }
}

# each chain by its worst hold path to the endpoints below it
set handle [open $out w]
puts $handle [join {buffer view slack role start start_kind end end_kind launch capture crpr skew data margin holds endpoints logic chain_length chain_delay start_leaf start_tree start_tap end_leaf end_tree end_tap} "\t"]
set chains 0
set searched 0
set unconstrained 0
set through_logic 0
set written 0
foreach head $hold_buffers {
  if {[dict exists $fed [get_full_name $head]]} {
    continue
  }
  set members [list $head]
  while {[dict exists $next [get_full_name [lindex $members end]]]} {
    lappend members [dict get $next [get_full_name [lindex $members end]]]
  }
  incr chains
  set tail [lindex $members end]
  set output [$tail find_pin Y]
  lassign [downstream $tail] ends logic left
  incr through_logic $logic
  set end ""
  if {[llength $ends] && $left == 0} {
    set end [worst_end -through $output -to $ends]
  } else {
    # cone cut short or no endpoint found: search the whole design
    incr searched
    set end [worst_end -through $output]
  }
  if {$end eq ""} {
    incr unconstrained
    set record [list - none - - - - - - - - - - 0 - - - - - -]
  } else {
    set record [describe $end]
  }

  # delay of the chain from the earliest arrivals at its ends
  set early [list [early_arrival [$head find_pin A]] [early_arrival $output]]
  set delay [expr {"" in $early ? "-" : [format %.2f [expr {[lindex $early 1] - [lindex $early 0]}]]}]
  set chain [list [llength $members] $delay]
  foreach inst $members {
    puts $handle [join [concat [list [get_full_name $inst] $view] [lrange $record 0 12] [list [llength $ends] $logic] $chain [lrange $record 13 end]] "\t"]
    incr written
  }
}
close $handle
if {$written != [llength $hold_buffers]} {
  fail "$written of [llength $hold_buffers] hold buffers written, a chain loops"
}
puts [format "PASS hold_classes: view %s, %d hold buffers in %d chains, %d with logic below, %d searched whole, %d without a hold check, %s ps uncertainty" \
  $view [llength $hold_buffers] $chains $through_logic $searched $unconstrained $uncertainty_ps]
