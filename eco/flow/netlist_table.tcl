# Connections of a netlist or a database, one pin a line, for cone_diff.py
if {[string match *.odb $::env(TABLE_SOURCE)]} {
  read_db $::env(TABLE_SOURCE)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(TABLE_SOURCE)
  link_design rancagua_bit
}
set block [ord::get_db_block]

set table [open $::env(TABLE_FILE) w]
foreach port [$block getBTerms] {
  set net [$port getNet]
  puts $table "B\t[$port getName]\t[$port getIoType]\t[expr {$net eq "NULL" ? "" : [$net getName]}]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set kind [expr {[$master isBlock] ? "block" : [$master isFiller] ? "fill" : "cell"}]
  puts $table "I\t$name\t[$master getName]\t$kind\t$x\t$y"
  if {$kind eq "fill"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    puts $table "P\t$name\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[expr {$net eq "NULL" ? "" : [$net getName]}]"
  }
}
close $table
