#!/bin/sh
# Kit update trial: replace the banned cells of a routed database \
KIT_TRIAL_ARGS="$*" exec openroad -no_init -no_splash -threads 4 -exit "$0"

# Usage: scripts/kit_trial/replace_banned.tcl INPUT.odb OUT_FOLDER DONT_USE.txt
# Writes OUT_FOLDER/shaoxing_bft.odb, banned.tsv (every banned cell, its
# replacement and the registers it reaches) and changed_nets.txt (the nets
# whose routing was removed or that are new, for estimated parasitics).
#
# Delay cells change master in place, so their nets keep the routing. Choices,
# by the tt delay at 0.12 ns input slew and 3.4 fF load (rise and fall mean):
#   dlygate4sd1_1  0.240 ns  ->  clkdlybuf4s18_1  0.224 ns
#   dlygate4sd2_1  0.258 ns  ->  clkdlybuf4s25_1  0.276 ns
#   dlygate4sd3_1  0.576 ns  ->  clkdlybuf4s50_1  0.476 ns  (same footprint)
#   dlymetal6s2s_1 0.149 ns  ->  clkdlybuf4s15_1  0.211 ns
#   dlymetal6s4s_1 0.244 ns  ->  clkdlybuf4s18_1  0.224 ns
#   dlymetal6s6s_1 0.331 ns  ->  clkdlybuf4s25_1  0.276 ns
# Logic cells become trees of allowed cells beside the old one:
#   mux4_N: mux2_1(A0, A1, S0), mux2_1(A2, A3, S0), then mux2_N(first, second, S1)
#   xor3_N: xor2_1(A, B), then xor2_N(first, C)
#   xnor3_N: xor2_1(A, B), then xnor2_N(first, C)
# The routing of every net of a replaced logic cell is removed.

set arguments $::env(KIT_TRIAL_ARGS)
if {[llength $arguments] != 3} {
  puts "usage: replace_banned.tcl INPUT.odb OUT_FOLDER DONT_USE.txt"
  exit 2
}
lassign $arguments input out dont_use_file
foreach file [list $input $dont_use_file] {
  if {![file exists $file]} {
    puts "replace_banned: no file $file"
    exit 1
  }
}
file mkdir $out

set lib sky130_fd_sc_hd__
set delay_map {
  dlygate4sd1_1 clkdlybuf4s18_1
  dlygate4sd2_1 clkdlybuf4s25_1
  dlygate4sd3_1 clkdlybuf4s50_1
  dlymetal6s2s_1 clkdlybuf4s15_1
  dlymetal6s4s_1 clkdlybuf4s18_1
  dlymetal6s6s_1 clkdlybuf4s25_1
}
set source [open $dont_use_file]
set banned [split [string trim [read $source]] \n]
close $source
puts "replace_banned: [llength $banned] banned cells in $dont_use_file"

read_db $input
set db [ord::get_db]
set block [ord::get_db_block]

proc find_master {name} {
  set found [$::db findMaster $::lib$name]
  if {$found eq "NULL"} {
    puts "replace_banned: no master $::lib$name"
    exit 1
  }
  return $found
}

# A register of a master with a clock pin
proc is_register {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getName] in {CLK GATE GATE_N CLK_N}} { return 1 }
  }
  return 0
}

# Module prefix of a register name: the first part, without indices
proc module_of {name} {
  set first [lindex [split $name .] 0]
  if {$first eq $name} { return (top) }
  return [regsub -all {\[[0-9]+\]} $first {}]
}

# The modules of the registers and ports that a cell's output reaches first
proc reached {inst} {
  set found {}
  set seen [dict create [$inst getName] 1]
  set front [list $inst]
  for {set depth 0} {$depth < 12 && [llength $front] && ![llength $found]} {incr depth} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [set net [$iterm getNet]] eq "NULL"} continue
        foreach bterm [$net getBTerms] { dict set found "port" 1 }
        foreach sink [$net getITerms] {
          set other [$sink getInst]
          if {[dict exists $seen [$other getName]] || [[$sink getMTerm] getIoType] ne "INPUT"} continue
          dict set seen [$other getName] 1
          if {[[$other getMaster] isBlock]} {
            dict set found [module_of [$other getName]] 1
          } elseif {[is_register $other]} {
            dict set found [module_of [$other getName]] 1
          } else {
            lappend next $other
          }
        }
      }
    }
    set front $next
  }
  return [join [lsort [dict keys $found]] ,]
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    puts "replace_banned: [$inst getName] has no pin $pin"
    exit 1
  }
  return [$iterm getNet]
}

# Create a cell at an offset from the old one's origin, with its orientation
proc place_beside {old name master offset} {
  set new [odb::dbInst_create $::block $master $name]
  if {$new eq "NULL"} {
    puts "replace_banned: cannot create $name"
    exit 1
  }
  lassign [$old getLocation] x y
  $new setOrient [$old getOrient]
  $new setLocation [expr {$x + $offset}] $y
  $new setPlacementStatus PLACED
  return $new
}

proc attach {inst pin net} {
  if {$net eq "NULL"} return
  [$inst findITerm $pin] connect $net
}

# Count and describe every banned cell before changing anything
set found {}
set counts {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name ni $banned} continue
  lappend found $inst
  dict incr counts [string range $name [string length $lib] end]
}
puts "replace_banned: [llength $found] banned cells in [$block getName]"
dict for {name count} $counts { puts [format "  %-16s %5d" $name $count] }

set table [open $out/banned.tsv w]
puts $table "instance\tmaster\treplacement\treaches"
set changed {}
set where {}
foreach inst $found {
  set name [$inst getName]
  set type [string range [[$inst getMaster] getName] [string length $lib] end]
  set reaches [reached $inst]
  dict incr where "$type $reaches"
  regexp {_(\d+)$} $type -> drive
  if {[dict exists $delay_map $type]} {
    set new [dict get $delay_map $type]
    if {![$inst swapMaster [find_master $new]]} {
      puts "replace_banned: cannot swap $name to $new"
      exit 1
    }
    puts $table "$name\t$type\t$new\t$reaches"
    continue
  }

  # Logic cells: note the nets, drop their routing, build the tree
  if {[string match mux4_* $type]} {
    set pins {A0 A1 A2 A3 S0 S1 X}
  } elseif {[string match xor3_* $type] || [string match xnor3_* $type]} {
    set pins {A B C X}
  } else {
    puts "replace_banned: no replacement for $type ($name)"
    exit 1
  }
  set nets {}
  foreach pin $pins {
    set net [net_of $inst $pin]
    dict set nets $pin $net
    if {$net eq "NULL"} continue
    dict set changed [$net getName] 1
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
  if {[string match mux4_* $type]} {
    set first_master [find_master mux2_1]
    set last_master [find_master mux2_$drive]
    set width [$first_master getWidth]
    set low [place_beside $inst ${name}_kit0 $first_master 0]
    set high [place_beside $inst ${name}_kit1 $first_master $width]
    set last [place_beside $inst ${name}_kit2 $last_master [expr {2 * $width}]]
    set low_net [odb::dbNet_create $block ${name}_kit_low]
    set high_net [odb::dbNet_create $block ${name}_kit_high]
    foreach {cell pin net} [list \
        $low A0 [dict get $nets A0] $low A1 [dict get $nets A1] $low S [dict get $nets S0] $low X $low_net \
        $high A0 [dict get $nets A2] $high A1 [dict get $nets A3] $high S [dict get $nets S0] $high X $high_net \
        $last A0 $low_net $last A1 $high_net $last S [dict get $nets S1] $last X [dict get $nets X]] {
      attach $cell $pin $net
    }
    set replacement "mux2_1 mux2_1 mux2_$drive"
    dict set changed ${name}_kit_low 1
    dict set changed ${name}_kit_high 1
  } else {
    set last_type [expr {[string match xor3_* $type] ? "xor2_$drive" : "xnor2_$drive"}]
    set output [expr {[string match xor3_* $type] ? "X" : "Y"}]
    set first_master [find_master xor2_1]
    set first [place_beside $inst ${name}_kit0 $first_master 0]
    set last [place_beside $inst ${name}_kit1 [find_master $last_type] [$first_master getWidth]]
    set middle [odb::dbNet_create $block ${name}_kit_ab]
    foreach {cell pin net} [list \
        $first A [dict get $nets A] $first B [dict get $nets B] $first X $middle \
        $last A $middle $last B [dict get $nets C] $last $output [dict get $nets X]] {
      attach $cell $pin $net
    }
    set replacement "xor2_1 $last_type"
    dict set changed ${name}_kit_ab 1
  }
  odb::dbInst_destroy $inst
  puts $table "$name\t$type\t$replacement\t$reaches"
}
close $table

# Supply pins of the new cells, by the database's own rules
global_connect

puts "replace_banned: where the banned cells sit (registers or ports their output reaches first)"
dict for {key count} $where { puts [format "  %-16s %-40s %5d" [lindex $key 0] [lindex $key 1] $count] }

set left 0
foreach inst [$block getInsts] { if {[[$inst getMaster] getName] in $banned} { incr left } }
if {$left} {
  puts "replace_banned: $left banned cells left"
  exit 1
}
set list [open $out/changed_nets.txt w]
foreach net [lsort [dict keys $changed]] { puts $list $net }
close $list
puts "replace_banned: [dict size $changed] nets without routing in $out/changed_nets.txt"
write_db $out/shaoxing_bft.odb
puts "replace_banned: wrote $out/shaoxing_bft.odb"
