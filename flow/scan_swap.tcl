set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# The swap rebuilds each flop, since the scan flop has two more pins and the
# database swaps only masters with the same pins. SI stays open until the
# chains are stitched after global placement.
#
# The reset synchronizer flops have an asynchronous set and clear, which no
# scan flop of the library has, so they stay off the chains. Their output is
# the domain reset, held inactive in shift by releasing rst_n and reg_rst_n.
set kept {}
set swapped 0
set strange {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_(\w+)$} $master_name -> vt]} {
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      utl::error FLW 920 "no SDFHx1 for threshold $vt"
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_en
    incr swapped
  } elseif {[string match DFFASRHQNx1_* $master_name]} {
    lappend kept [$inst getName]
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
    lappend strange "[$inst getName] ($master_name)"
  }
}

if {[llength $strange]} {
  utl::error FLW 922 "registers without a scan swap: [join $strange {, }]"
}
if {[llength $kept] != 4} {
  utl::error FLW 923 "expected 4 reset synchronizer flops, found [llength $kept]: $kept"
}
utl::info FLW 924 "Swapped $swapped flops to SDFHx1."
foreach name $kept {
  utl::info FLW 925 "Not on a chain (asynchronous set and clear, no scan twin): $name"
}
