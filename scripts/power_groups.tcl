# Workload power by group

foreach name {POWER_ODB POWER_TABLE} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "POWER GROUPS FAIL $name is not set or does not exist"
    puts "usage: POWER_ODB=DB POWER_TABLE=SIGNOFF_FOLDER/power/instances.tsv openroad -no_init -no_splash -exit scripts/power_groups.tcl"
    exit 1
  }
}

# The limits add 5 mW for each of the eight SRAMs to their Liberty power
set assumed [expr {[info exists ::env(SRAM_ASSUMED_MW)] ? $::env(SRAM_ASSUMED_MW) : 40.0}]
read_db $::env(POWER_ODB)
set block [ord::get_db_block]

# Trace the clock network from the clock ports through buffers, inverters and clock gates
set clock_cells {}
set queue {}
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    puts "POWER GROUPS FAIL no port $port"
    exit 1
  }
  lappend queue [$bterm getNet]
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $clock_cells $name]} continue
    if {![regexp {__(clkbuf|clkinv|buf|inv|dlclkp|sdlclkp)_} [[$inst getMaster] getName]]} continue
    dict set clock_cells $name 1
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
}
puts "power_groups: [dict size $clock_cells] cells in the clock network"

# Sum the table by group
set table [open $::env(POWER_TABLE)]
gets $table header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  puts "POWER GROUPS FAIL unexpected header in $::env(POWER_TABLE)"
  exit 1
}
set sums [dict create clock 0.0 registers 0.0 combinational 0.0 srams 0.0]
set rows 0
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    puts "POWER GROUPS FAIL unreadable line: $line"
    exit 1
  }
  lassign $fields name cell internal switching leakage total
  if {[dict exists $clock_cells $name]} {
    set group clock
  } elseif {[string match *sram* $cell]} {
    set group srams
  } elseif {[regexp {__(s?e?df|dl[xr])} $cell]} {
    set group registers
  } else {
    set group combinational
  }
  dict set sums $group [expr {[dict get $sums $group] + $total * 1e3}]
  incr rows
}
close $table
if {$rows == 0} {
  puts "POWER GROUPS FAIL empty table"
  exit 1
}

# Report in mW
set total [expr {$assumed + [tcl::mathop::+ {*}[dict values $sums]]}]
puts "power_groups: $rows instances from $::env(POWER_TABLE)"
puts [format "clock network  %8.3f" [dict get $sums clock]]
puts [format "registers      %8.3f" [dict get $sums registers]]
puts [format "combinational  %8.3f" [dict get $sums combinational]]
puts [format "srams          %8.3f (%.3f from their Liberty, %.0f assumed)" [expr {[dict get $sums srams] + $assumed}] [dict get $sums srams] $assumed]
puts [format "total          %8.3f" $total]
