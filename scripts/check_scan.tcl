read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set chains_per_clock 8
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "check_scan: FAIL $text"
}

# The driver of a net, through buffers and inverters
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    switch -glob [[$gate getMaster] getName] {
      ICG* { set net [[$gate findITerm CLK] getNet] }
      BUF* - HB* - INV* { set net [[$gate findITerm A] getNet] }
      default { return [$gate getName] }
    }
  }
  return ""
}

proc first_stage {inst} {
  regexp {(^|\.)(rst_)?meta_q(\\?\[|\$|$)} [$inst getName]
}

# Synchronizer stages: a first stage by name, a second stage by the flop behind its D
proc synchronizer_stage {inst} {
  if {[first_stage $inst]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set gate [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$gate getMaster] getName]]} {
      return [first_stage $gate]
    }
    set net [[$gate findITerm A] getNet]
  }
  return 0
}

# Scan inputs and scan_out ports behind a net, through buffers and inverters
proc next_stages {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend found [$port getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set gate [$iterm getInst]
      set cell [[$gate getMaster] getName]
      if {[string match SDF* $cell] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $gate
      } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
        lappend nets [[$gate findITerm Y] getNet]
      }
    }
  }
  return $found
}

# FLOPS
set scan_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    # Spare cells stay off the chains until an ECO uses them
    if {[string match SDF* $cell]} {
      dict set spare_flops $inst 1
    }
  } elseif {[string match SDF* $cell]} {
    dict set scan_flops $inst 0
    if {[source_of [[$inst findITerm SE] getNet]] ne "scan_en"} {
      fail "[$inst getName] has SE off scan_en"
    }
  } elseif {[string match DFF* $cell] && ![synchronizer_stage $inst]} {
    fail "[$inst getName] is a $cell outside any chain"
  }
}

# CHAINS
set order {}
set lengths {bus_clk {} fabric_clk {}}
for {set chain 0} {$chain < 2 * $chains_per_clock} {incr chain} {
  set clock [lindex {bus_clk fabric_clk} [expr {$chain / $chains_per_clock}]]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set count 0
  while 1 {
    set stages [next_stages $net]
    if {[llength $stages] != 1} {
      fail "chain $chain after stage $count reaches [llength $stages] scan inputs or ports"
      break
    }
    set stage [lindex $stages 0]
    if {[dict exists $spare_flops $stage]} {
      fail "chain $chain reaches the spare flop [$stage getName]"
      break
    }
    if {[string match scan_out* $stage]} {
      if {$stage ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on $stage"
      }
      break
    }
    if {[dict get $scan_flops $stage]} {
      fail "chain $chain reaches [$stage getName] a second time"
      break
    }
    dict set scan_flops $stage 1
    if {[synchronizer_stage $stage]} {
      fail "chain $chain passes through the synchronizer stage [$stage getName]"
    }
    if {[source_of [[$stage findITerm CLK] getNet]] ne $clock} {
      fail "[$stage getName] in chain $chain is not on $clock"
    }
    lappend order [list $chain $count [string map {\\ {}} [$stage getName]]]
    set net [[$stage findITerm QN] getNet]
    incr count
  }
  dict lappend lengths $clock $count
  puts "check_scan: chain $chain on $clock, $count flops"
}

# COVERAGE AND BALANCE
dict for {inst seen} $scan_flops {
  if {!$seen} {
    fail "[$inst getName] is on no chain"
  }
}
dict for {clock counts} $lengths {
  set shortest [tcl::mathfunc::min {*}$counts]
  set longest [tcl::mathfunc::max {*}$counts]
  if {$longest > $shortest + 1 + $shortest / 50} {
    fail "$clock chains run from $shortest to $longest flops"
  }
}

# Against the order that the stitching wrote
if {[info exists ::env(SCAN_CHAIN_FILE)]} {
  set table [open $::env(SCAN_CHAIN_FILE)]
  set written [lrange [split [string trim [read $table]] "\n"] 1 end]
  close $table
  if {[lmap row $written { split $row "\t" }] ne $order} {
    fail "the chains differ from $::env(SCAN_CHAIN_FILE)"
  }
}

if {[llength $failures]} {
  puts "check_scan: [llength $failures] failures"
  exit 1
}
puts "check_scan: [dict size $spare_flops] spare flops (spare_*) left out of the chains"
puts "check_scan: PASS, [dict size $scan_flops] scan flops in [expr {2 * $chains_per_clock}] chains, [dict size $spare_flops] spare flops on none"
