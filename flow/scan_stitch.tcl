source [file join [file dirname [info script]] common.tcl]

open_stage 5_2_global
set db [ord::get_db]
set block [ord::get_db_block]

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ensure_net {iterm} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create $block [string map {\\ {} [ _ ] _ . _} $name]]
    $iterm connect $net
  }
  return $net
}

# CLOCK DOMAINS
# The flops of a clock are those whose CLK pin the clock's port net reaches,
# through buffers and clock gates.
proc clock_sinks {port} {
  global block
  set sinks {}
  set pending [list [[$block findBTerm $port] getNet]]
  array set visited {}
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[info exists visited([$net getId])]} {
      continue
    }
    set visited([$net getId]) 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend sinks $inst
        }
      } elseif {![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential] \
          || [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        foreach output [output_iterms $inst] {
          if {[$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

foreach clock {clk hclk} {
  foreach inst [clock_sinks $clock] {
    if {[info exists domain([$inst getName])]} {
      error "[$inst getName] is clocked by both clk and hclk"
    }
    set domain([$inst getName]) $clock
  }
}
set core_flops {}
set ahb_flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  if {![info exists domain([$inst getName])]} {
    error "no clock port reaches [$inst getName]"
  }
  set location [$inst getLocation]
  set entry [list [$inst getName] {*}$location]
  if {$domain([$inst getName]) eq "hclk"} {
    lappend ahb_flops $entry
  } else {
    lappend core_flops $entry
  }
}

# CHAIN ENDS
# No chain may end on a synchronizer's first stage: the flops of the reset
# synchronizers, and any flop that sees a flop of the other clock at most two
# gates before its D (its own synchronous reset gate and an inverter), counting
# buffers and inverters as no gate.
proc first_stage {inst} {
  global domain
  set name [$inst getName]
  if {[regexp {(^|\.)(u_core_reset|u_ahb_reset)\.} $name]} {
    return 1
  }
  set pending [list [list [[$inst findITerm D] getNet] 0]]
  set seen 0
  while {$pending ne {} && $seen < 100} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    incr seen
    if {$net eq "NULL"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {[info exists domain([$source getName])]} {
      if {$domain([$source getName]) ne $domain($name)} {
        return 1
      }
      continue
    }
    set inputs [input_iterms $source]
    set cost [expr {[llength $inputs] == 1 ? 0 : 1}]
    if {[[$source getMaster] isBlock] || $depth + $cost > 2} {
      continue
    }
    foreach input $inputs {
      lappend pending [list [$input getNet] [expr {$depth + $cost}]]
    }
  }
  return 0
}

# ORDER
# Each chain takes a band of the die, runs east along its upper half and
# back west along its lower half, so it starts and ends near the scan ports.
proc serpentine {flops} {
  set by_y [lsort -integer -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 1 [lrange $by_y $half end]]
  set order {}
  foreach entry [concat $upper $lower] {
    lappend order [lindex $entry 0]
  }
  return $order
}

set core_chains [expr {$scan_chains - 1}]
set by_y [lsort -integer -index 2 $core_flops]
set count [llength $by_y]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  set chains($chain) [serpentine [lrange $by_y $first $last]]
}
set chains($scan_ahb_chain) [serpentine $ahb_flops]

set stages 0
foreach entry [concat $core_flops $ahb_flops] {
  incr stages [first_stage [$block findInst [lindex $entry 0]]]
}

set moved 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order $chains($chain)
  if {[llength $order] == 0} {
    error "scan chain $chain is empty"
  }
  if {![first_stage [$block findInst [lindex $order end]]]} {
    continue
  }
  for {set k [expr {[llength $order] - 2}]} {$k >= 0} {incr k -1} {
    if {![first_stage [$block findInst [lindex $order $k]]]} {
      break
    }
  }
  if {$k < 0} {
    error "scan chain $chain holds only synchronizer stages"
  }
  set chains($chain) [concat [lreplace $order $k $k] [list [lindex $order $k]]]
  incr moved
}

# STITCH
set tie_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan port pair $chain"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_${chain}_net"]
    $scan_in connect $net
  }
  foreach name $chains($chain) {
    set flop [$block findInst $name]
    [$flop findITerm SI] connect $net
    set net [ensure_net [$flop findITerm QN]]
  }

  # scan_out was tied low: the buffer nearest the tie cell now takes the last QN.
  set port_net [$scan_out getNet]
  set driver [driver_of $port_net]
  set buffer NULL
  while {$driver ne "NULL" && [llength [input_iterms [$driver getInst]]] == 1} {
    set buffer [$driver getInst]
    set input [lindex [input_iterms $buffer] 0]
    set driver [expr {[$input getNet] eq "NULL" ? "NULL" : [driver_of [$input getNet]]}]
  }
  if {$buffer eq "NULL"} {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_${chain}_buffer"]
    [lindex [output_iterms $buffer] 0] connect $port_net
  }
  set input [lindex [input_iterms $buffer] 0]
  if {[$input getNet] ne "NULL"} {
    lappend tie_nets [$input getNet]
  }
  $input disconnect
  $input connect $net
}

# Tie cells and nets left without loads go.
foreach net [lsort -unique $tie_nets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver ne "NULL" && [input_iterms [$driver getInst]] eq {}} {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
  }
}
global_connect

# The scan enable stays one net, kept from the repairs, until the placement
# stage builds its tree where the flops have settled.

# CHAIN FILE
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# Written by flow/scan_stitch.tcl. Flops in shift order from scan_in to scan_out,"
puts $chain_file "# each QN driving the next SI, so every stage inverts."
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set clock [expr {$chain == $scan_ahb_chain ? "hclk" : "clk"}]
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] $clock [llength $chains($chain)]"
  foreach name $chains($chain) {
    puts $chain_file "  [string map {\\ {}} $name]"
  }
}
close $chain_file

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend lengths [llength $chains($chain)]
}
puts "scan: [llength $core_flops] clk flops in $core_chains chains, [llength $ahb_flops] hclk flops in chain $scan_ahb_chain"
puts "scan: chain lengths $lengths"
puts "scan: $stages synchronizer stages found, $moved chain ends moved off them"

save_stage 5_3_stitch
