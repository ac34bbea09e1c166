# usage: CORNER=SS|FF DESIGN=file.def|file.odb SDC=file.sdc WORK=dir [SPEF=file.spef] [LIMIT_PS=380]
#        openroad -no_init -exit checks/insertion_delay.tcl

proc fail {message} {
  puts "FAIL insertion_delay: $message"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {$name ne "CORNER" && ![file readable $::env($name)]} {
    fail "cannot read $name $::env($name)"
  }
  return $::env($name)
}

set corner [input CORNER]
if {$corner ni {SS FF}} {
  fail "corner '$corner' is neither SS nor FF"
}
set design [input DESIGN]
set sdc [input SDC]
set limit [expr {[info exists ::env(LIMIT_PS)] ? $::env(LIMIT_PS) : 380}]
set clock_port clk
source [file join [file dirname [info script]] asap7.tcl]

# libraries of the corner
read_corner_libraries $corner

# layout
read_layout $design

# The constraints name the slow library for the driving cells of the ports.
# At FF the same cells are taken from the fast library, since the slow one is
# not loaded.
if {$corner ne "SS"} {
  set handle [open $sdc]
  set text [regsub -all -- {(-library\s+\S+?)_SS_} [read $handle] "\\1_${corner}_"]
  close $handle
  set sdc [input WORK]/insertion_$corner.sdc
  set handle [open $sdc w]
  puts -nonewline $handle $text
  close $handle
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# parasitics, estimated from placement where no extraction is given
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef [input SPEF]
  set wires "extracted ($::env(SPEF))"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from placement"
}

if {[llength [get_clocks -quiet $clock_port]] != 1} {
  fail "no clock $clock_port in $sdc"
}
# the port's arrival can be read only once the timing graph exists
report_worst_slack -max
set source [get_property [sta::get_port_pin [get_ports $clock_port]] arrival_max_rise]
if {$source eq "" || ![string is double $source]} {
  fail "no arrival at port $clock_port"
}

# sinks: flop and macro clock pins on clk
set flop_pins {}
set macro_pins {}
foreach pin [get_pins -quiet -of_objects [all_registers -edge_triggered -clock $clock_port] -filter "is_register_clock"] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $master]} {
    lappend macro_pins $pin
  } else {
    lappend flop_pins $pin
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins -quiet "[$inst getName]/clk"]
    if {[llength $pin] != 1} {
      fail "macro [$inst getName] has no clk pin"
    }
    if {$pin ni $macro_pins} {
      lappend macro_pins $pin
    }
  }
}
if {[llength $flop_pins] == 0} {
  fail "no flop clocked by $clock_port"
}

# A register that no clock reaches would be missed above without a word.
foreach cell [all_registers -edge_triggered -clock [all_clocks]] {
  set clocked([get_full_name $cell]) 1
}
set unclocked {}
foreach cell [all_registers -edge_triggered] {
  if {![info exists clocked([get_full_name $cell])]} {
    lappend unclocked [get_full_name $cell]
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] registers reached by no clock, first [lindex $unclocked 0]"
}

# arrival statistics, late rise, from the clock port
proc summary {label pins source} {
  set worst -1e30
  set best 1e30
  set sum 0.0
  set worst_pin ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival] || $arrival > 1e20} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    set delay [expr {$arrival - $source}]
    # an ideal clock reads zero everywhere and would pass
    if {$delay <= 0.0} {
      fail "no clock network delay at [get_full_name $pin]"
    }
    set sum [expr {$sum + $delay}]
    if {$delay > $worst} {
      set worst $delay
      set worst_pin [get_full_name $pin]
    }
    if {$delay < $best} {
      set best $delay
    }
  }
  set count [llength $pins]
  puts [format "%-7s %6d  worst %7.1f  mean %7.1f  best %7.1f  spread %6.1f ps  (worst at %s)" \
    $label $count $worst [expr {$sum / $count}] $best [expr {$worst - $best}] $worst_pin]
  return $worst
}

puts "corner $corner, wires $wires, clock $clock_port, late arrival with the constraints' derates"
summary flops $flop_pins $source
if {[llength $macro_pins]} {
  summary macros $macro_pins $source
}
set worst [summary all [concat $flop_pins $macro_pins] $source]

if {$worst > $limit} {
  fail [format "$corner worst insertion delay %.1f ps above %s ps" $worst $limit]
}
puts [format "PASS insertion_delay: $corner worst %.1f ps, limit %s ps" $worst $limit]
