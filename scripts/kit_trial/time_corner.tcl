#!/bin/sh
# Kit update trial: time one corner in one mode \
KIT_TRIAL_ARGS="$*" exec openroad -no_init -no_splash -threads 1 -exit "$0"

# Usage: scripts/kit_trial/time_corner.tcl INPUT.odb PARASITICS.spef CORNER MODE OUT_FOLDER [CELLS.txt]
# CORNER is a sky130_fd_sc_hd Liberty corner (ss_100C_1v60, tt_025C_1v80,
# ff_n40C_1v95) and MODE an SDC of constraints/ (func, shift). One corner a
# session. The design is read and constrained as sign-off's timing check does:
# the corner's Liberty and the SRAM's typical view from the kit, the SPEF
# before and after the SDC (whose port budgets read the clock arrivals), the
# SDC from the repository root with its derates (5% OCV, 10% on the SRAMs) and
# uncertainties, propagated clocks, on-chip variation analysis, recovery,
# removal and clock gating checks.
# Writes setup.rpt and hold.rpt (the worst path of each group, worst first),
# max_slew.rpt and summary.tsv. CELLS.txt, lines of "GROUP PATTERN", names
# cells whose outputs the worst setup and hold paths of each group must pass.

set arguments $::env(KIT_TRIAL_ARGS)
if {[llength $arguments] ni {5 6}} {
  puts "usage: time_corner.tcl INPUT.odb PARASITICS.spef CORNER MODE OUT_FOLDER \[CELLS.txt\]"
  exit 2
}
lassign $arguments odb spef corner mode out cells_file
set root [file normalize [file join [file dirname [info script]] .. ..]]
set sdc $root/constraints/$mode.sdc
set pdk [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set cells $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram $pdk/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
foreach file [concat [list $odb $spef $sdc $cells $sram] $cells_file] {
  if {![file exists $file]} {
    puts "time_corner: no file $file"
    exit 1
  }
}
set odb [file normalize $odb]
set spef [file normalize $spef]
file mkdir $out
set out [file normalize $out]
puts "time_corner: $odb, $spef, $corner, $mode"

proc read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::spef] 1]
  read_spef $::spef
  sta::set_path_divider /
}

suppress_message STA 1212
read_liberty $cells
read_liberty $sram
read_db $odb
read_parasitics

# Constrain as sign-off does
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach command {port_ext_pin_cap port_ext_wire_cap} {
  rename ::sta::set_$command ::sta::real_$command
  proc ::sta::set_$command {port args} [format {
    if {[port_direction $port] ni {power ground}} { real_%s $port {*}$args }
  } $command]
}
set role [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode] {
  set ::$name $value
  set ::env($name) $value
}
cd $root
source $sdc
cd $out
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

set summary [open $out/summary.tsv w]
proc emit {key args} { puts $::summary [join [concat $key $args] \t] }
proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }
emit corner $corner
emit mode $mode

# Worst setup and hold, the number of failing endpoints and the total
foreach {side word} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set failing 0
  set total 0.0
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -slack_max 0] {
    incr failing
    set total [expr {$total + [$end slack]}]
  }
  emit $word [ns $worst] $failing [ns $total]
  report_checks -path_delay $side -group_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 > $out/$word.rpt
}

# Slew against the SDC's limit: the pins over it and the worst
set limit ""
set source [open $sdc]
regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} [read $source] -> limit
close $source
if {$limit eq ""} {
  puts "time_corner: no set_max_transition on the design in $sdc"
  exit 1
}
report_check_types -max_slew -violators -max_count 10000000 -no_line_splits -digits 6 > $out/max_slew.rpt
set over 0
set worst_slew 0
set worst_pin ""
set source [open $out/max_slew.rpt]
foreach line [split [read $source] \n] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin pin_limit slew slack]} continue
  if {$slew > $limit} {
    incr over
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $pin
    }
  }
}
close $source
emit slew $limit $over [format %.4f $worst_slew] $worst_pin

# Clock tree figures as scripts/clock_tree_report finds them: register clock
# pins less clock gates, and the SRAM clock pins; each sink's rising-edge
# latency midway between early and late.
set block [ord::get_db_block]
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  if {[string match *dlclkp* [[[$pin instance] cell] name]]} continue
  lappend sinks $pin
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {clk0 clk1} {
    set pin [sta::find_pin "[$inst getName]/$name"]
    if {$pin ne "NULL" && $pin ni $sinks} { lappend sinks $pin }
  }
}
sta::worst_slack_cmd max
set latency {}
set slews {}
foreach pin $sinks {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> scene clock]} continue
      dict lappend times $clock [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    }
    $paths finish
  }
  if {![dict size $times]} continue
  dict set slews [sta::get_full_name $pin] [string trim [$vertex slew_scenes_string rise [get_scenes *] max 0 4]]
  dict for {clock values} $times {
    set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    dict set latency $clock [sta::get_full_name $pin] $middle
  }
}
foreach clock {clk ring_clk} {
  if {![dict exists $latency $clock]} {
    puts "time_corner: $clock reaches no sink"
    exit 1
  }
  set pins [dict get $latency $clock]
  set ordered [lsort -real -stride 2 -index 1 $pins]
  lassign [lrange $ordered 0 1] first earliest
  lassign [lrange $ordered end-1 end] last latest
  emit $clock [dict size $pins] [ns $earliest] $first [ns $latest] $last [ns [expr {$latest - $earliest}]]
}
set ordered [lsort -real -stride 2 -index 1 $slews]
emit clock_pin_slew [lindex $ordered end] [lindex $ordered end-1] [dict size $slews]

# Worst paths through the outputs of the named cells
if {$cells_file ne ""} {
  set groups {}
  set source [open $cells_file]
  foreach line [split [read $source] \n] {
    if {[llength $line] == 2} { dict lappend groups [lindex $line 0] [lindex $line 1] }
  }
  close $source
  dict for {group patterns} $groups {
    set pins {}
    foreach pattern $patterns {
      foreach cell [get_cells -quiet $pattern] {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] { lappend pins $pin }
      }
    }
    set figures [list [llength $pins]]
    foreach side {max min} {
      set worst ""
      if {[llength $pins]} {
        foreach end [sta::find_timing_paths -path_delay $side -through $pins -group_path_count 1] {
          if {$worst eq "" || [$end slack] < $worst} { set worst [$end slack] }
        }
      }
      lappend figures [expr {$worst eq "" ? "-" : [ns $worst]}]
    }
    emit through_$group {*}$figures
  }
}
close $summary
puts "time_corner: wrote $out/summary.tsv"
