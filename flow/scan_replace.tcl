# SCAN FLOP REPLACEMENT
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net in the netlist"
}

proc first_stage {inst} {
  regexp {(^|\.)(rst_)?meta_q(\\?\[|\$|$)} [$inst getName]
}

# The instance behind a net, through buffers and inverters
proc driver_of {net} {
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {![string match DFF* $cell]} {
    continue
  }

  # Synchronizer stages stay plain, so that no chain passes through one. The second stage
  # is found from its D, because synthesis may name it after the module's output.
  set data [[$inst findITerm D] getNet]
  set previous [driver_of $data]
  if {[first_stage $inst] || ($previous ne "NULL" && [first_stage $previous])} {
    incr kept
    continue
  }

  # ASAP7 scan flops have QN only and no asynchronous reset
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $cell -> edge drive flavour]} {
    error "$name is a $cell, which has no scan flop in the kit"
  }
  set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]

  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  if {$output ne "NULL"} {
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan_replace: $swapped flops swapped for scan flops, $kept synchronizer stages kept"
