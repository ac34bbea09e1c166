# Chains were stitched by location before the tree existed, so neighbours on
# a chain often hang on different clock leaves, and every such step is a
# hold path with the full skew between the leaves. Each chain keeps its flops
# and its last flop, and is put in leaf order: the flops of a leaf follow one
# another, and leaves come in the order in which the chain first reaches them.
set block [ord::get_db_block]
set chain_path $::env(RESULTS_DIR)/scan_chains.txt

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [string map {\\ ""} [$inst getName]] $inst
  }
}

set input [open $chain_path]
set lines [split [string trimright [read $input] "\n"] "\n"]
close $input

set output {}
set members {}
set moved 0
foreach line $lines {
  if {[string match "chain *" $line]} {
    set header $line
    set members {}
    continue
  }
  if {$line ne "end"} {
    lappend members [dict get $flops $line]
    continue
  }

  # leaf order, the last flop kept in place
  set last [lindex $members end]
  set groups {}
  foreach inst [lrange $members 0 end-1] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ordered [concat {*}[dict values $groups] [list $last]]

  set previous [[[lindex $members 0] findITerm SI] getNet]
  foreach inst $ordered {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
      incr moved
    }
    set previous [[$inst findITerm QN] getNet]
  }

  lappend output $header
  foreach inst $ordered {
    lappend output [string map {\\ ""} [$inst getName]]
  }
  lappend output end
}

set chain_file [open $chain_path w]
puts $chain_file [join $output "\n"]
close $chain_file
utl::info FLW 946 "Scan chains in clock leaf order: $moved scan inputs moved."
