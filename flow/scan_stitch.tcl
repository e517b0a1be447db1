# Scan chain stitching

source [file dirname [info script]]/common.tcl

load_stage 7_global_place

set block [ord::get_db_block]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return $bterm
}

# Sort the flops of a domain by placement into chains of equal length
# Chains take vertical strips from west to east and snake through each strip, so that neighbors in a chain are neighbors on the die.
proc split_into_chains {flops count} {
  set located [lmap inst $flops {
    lassign [$inst getLocation] x y
    list $inst $x $y
  }]
  set located [lsort -integer -index 1 $located]
  set total [llength $located]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $located $first $last]
    set rows {}
    foreach item $strip {
      dict lappend rows [expr {[lindex $item 2] / [um 2.16]}] $item
    }
    set order {}
    set direction increasing
    foreach row [lsort -integer [dict keys $rows]] {
      foreach item [lsort -integer -$direction -index 1 [dict get $rows $row]] {
        lappend order [lindex $item 0]
      }
      set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
    }
    lappend chains $order
  }
  return $chains
}

# Move a synchronizer's first stage off the end of a chain
proc fix_chain_end {chain} {
  global sync_first_stage
  set tries 0
  while {[regexp -- $sync_first_stage [[lindex $chain end] getName]]} {
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    if {[incr tries] > [llength $chain]} {
      error "a chain holds only synchronizer first stages"
    }
  }
  return $chain
}

# Group the scan flops by clock domain
set domains {}
foreach clock {core_clk fabric_clk reg_clk} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL"} { error "no instance [get_full_name $cell]" }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  dict set domains $clock $flops
  puts "$clock: [llength $flops] scan flops"
}
set scan_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_count }
}
set domain_count [tcl::mathop::+ {*}[lmap {clock flops} $domains { llength $flops }]]
if {$domain_count != $scan_count} {
  error "$scan_count scan flops, but $domain_count of them have exactly one known clock"
}

# Build the chain list
set chains {}
set core_chains [split_into_chains [dict get $domains core_clk] $scan_chains_core]
for {set index 0} {$index < $scan_chains_core} {incr index} {
  lappend chains $index core_clk [lindex $core_chains $index]
}
lappend chains $scan_chain_fabric fabric_clk [lindex [split_into_chains [dict get $domains fabric_clk] 1] 0]
lappend chains $scan_chain_reg reg_clk [lindex [split_into_chains [dict get $domains reg_clk] 1] 0]

# Stitch each chain from scan_in to scan_out
# The RTL ties scan_out low, so the tie cell goes and the chain's last flop drives the port.
set report [open $layout_dir/scan_chains.rpt w]
puts $report [format "%-6s %-11s %7s  %-s" chain domain length "first flop / last flop"]
foreach {index clock flops} $chains {
  if {[llength $flops] > $scan_chain_limit} {
    error "chain $index on $clock would hold [llength $flops] flops, over $scan_chain_limit"
  }
  if {[llength $flops] == 0} {
    error "chain $index on $clock has no flops"
  }
  set flops [fix_chain_end $flops]

  set scan_in [port_net scan_in\[$index\]]
  set previous [$scan_in getNet]
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_net_[incr ::scan_net_count]]
      [$inst findITerm QN] connect $previous
    }
  }

  set scan_out [port_net scan_out\[$index\]]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $previous

  puts $report [format "%-6d %-11s %7d  %s / %s" $index $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
puts "Wrote $layout_dir/scan_chains.rpt"

save_stage 8_scan_stitch
