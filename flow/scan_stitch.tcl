# SCAN CHAINS
# Sixteen chains, each inside one clock domain, so no lockup latch is
# needed. Chains are shared out over the domains by their flop counts and
# stitched by location: each domain's flops are cut into bands of equal
# count from south to north, and a band is walked west along its upper half
# and back east along its lower half, so that both ends lie near the scan
# pins on the east edge. SDFH has only QN, so every chain inverts at each
# flop, which the shift test allows for.
set chain_count 16
set block [ord::get_db_block]

set domain [dict create]
foreach clock {clk_core clk_div2 clk_div4} {
  foreach register [all_registers -clock [get_clocks $clock] -cells] {
    dict set domain [get_full_name $register] $clock
  }
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  # The database keeps the netlist's escapes in names, the timer does not.
  set name [string map {\\ ""} [$inst getName]]
  if {![dict exists $domain $name]} {
    utl::error FLW 930 "Scan flop $name has no functional clock"
  }
  set box [$inst getBBox]
  dict lappend flops [dict get $domain $name] \
    [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAINS PER DOMAIN
set total 0
dict for {clock list} $flops {
  incr total [llength $list]
}
set share [dict create]
dict for {clock list} $flops {
  dict set share $clock [expr {max(1, round($chain_count * [llength $list] / double($total)))}]
}
# Rounding can miss the total by a chain or two: take one from the domain
# that stays shortest without it, or give one to the longest.
while {[tcl::mathop::+ {*}[dict values $share]] != $chain_count} {
  set over [expr {[tcl::mathop::+ {*}[dict values $share]] > $chain_count}]
  set pick ""
  set best 0.0
  dict for {clock count} $share {
    set size [llength [dict get $flops $clock]]
    if {$over && $count > 1} {
      set length [expr {$size / double($count - 1)}]
      if {$pick eq "" || $length < $best} {
        set pick $clock
        set best $length
      }
    } elseif {!$over} {
      set length [expr {$size / double($count)}]
      if {$pick eq "" || $length > $best} {
        set pick $clock
        set best $length
      }
    }
  }
  dict set share $pick [expr {[dict get $share $pick] + ($over ? -1 : 1)}]
}

# ORDER BY LOCATION
set chains {}
dict for {clock list} $flops {
  set list [lsort -integer -index 2 $list]
  set count [dict get $share $clock]
  set size [llength $list]
  for {set band 0} {$band < $count} {incr band} {
    set part [lrange $list [expr {$band * $size / $count}] [expr {($band + 1) * $size / $count - 1}]]
    set half [expr {[llength $part] / 2}]
    set south [lsort -integer -increasing -index 1 [lrange $part 0 [expr {$half - 1}]]]
    set north [lsort -integer -decreasing -index 1 [lrange $part $half end]]
    set order [concat $north $south]
    set middle [lindex [lindex $part $half] 2]
    lappend chains [list $middle $clock [lmap flop $order {lindex $flop 0}]]
  }
}
set chains [lsort -integer -index 0 $chains]

# STITCH
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain middle clock insts
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $net
  }
  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_net_[$inst getName]"]
      [$inst findITerm QN] connect $net
    }
  }

  # The scan output was tied low in the netlist, on a net that other
  # constant inputs may share: the tie cell goes only with the port's last
  # load, and a net that stays is renamed, so that no inner net keeps the
  # port's name.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$port getNet]
  $port disconnect
  set loads 0
  foreach iterm [$tie_net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  } else {
    $tie_net rename "scan_tie_$index"
  }
  $net rename "scan_out\[$index\]"
  $port connect $net

  puts $record "chain $index $clock [llength $insts]"
  foreach inst $insts {
    puts $record "  [$inst getName]"
  }
  puts "Scan chain $index: $clock, [llength $insts] flops"
  incr index
}
close $record
