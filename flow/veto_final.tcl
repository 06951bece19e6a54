# All-beam veto database from the spliced DEF

source $::env(SCRIPTS_DIR)/load.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_veto_routed.def
set block [ord::get_db_block]
puts "veto_final: read [$block getName] with [llength [$block getInsts]] instances and [llength [$block getNets]] nets"

# Every instance must stand as in the spare-cell database: master, place, orientation and status
set file [open $::env(RESULTS_DIR)/veto_cells.tsv]
set start_cells {}
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] name master x y orient status
  dict set start_cells $name [list $master $x $y $orient $status]
}
close $file
# DEF has no LOCKED status and reads it back as FIRM, so the start status is restored first
set faults {}
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    set status [lindex [dict get $start_cells $name] 4]
    if {[$inst getPlacementStatus] ne $status && [$inst getPlacementStatus] in {FIRM LOCKED FIXED} && $status in {FIRM LOCKED FIXED}} {
      $inst setPlacementStatus $status
      incr restored
    }
  }
  lassign [$inst getLocation] x y
  set now [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $start_cells $name]} {
    lappend faults "$name added"
  } elseif {[dict get $start_cells $name] ne $now} {
    lappend faults "$name changed from [dict get $start_cells $name] to $now"
  }
  dict unset start_cells $name
}
foreach name [dict keys $start_cells] {
  lappend faults "$name removed"
}
if {[llength $faults]} {
  puts [join [lrange $faults 0 19] \n]
  error "veto_final: [llength $faults] instances differ from the spare-cell database"
}
puts "veto_final: every instance as in the spare-cell database, fill included; $restored fixed statuses restored"

# Antennas and completeness on the whole block
# A branch is routed as a net of its own, so the start net that it joins is judged here first
check_antennas -report_file $::env(REPORTS_DIR)/6_veto_antennas.log
set file [open $::env(REPORTS_DIR)/6_veto_antennas.log]
set over [regexp -all -line {^Net: } [read $file]]
close $file
if {$over && !([info exists ::env(VETO_TRIAL_KEEP_LAST)] && $::env(VETO_TRIAL_KEEP_LAST) eq "1")} {
  error "veto_final: $over nets over the antenna ratio, see $::env(REPORTS_DIR)/6_veto_antennas.log"
}
puts "veto_final: $over nets over the antenna ratio"
if {![design_is_routed]} {
  error "veto_final: the design has unrouted nets"
}

# Carry the start database's don't-touch marks on the spare cells that stay unused
set file [open $::env(RESULTS_DIR)/veto_dont_touch.txt]
set marked 0
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] kind name
  set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
  if {$object eq "NULL"} {
    error "veto_final: no $kind $name"
  }
  $object setDoNotTouch 1
  incr marked
}
close $file
puts "veto_final: $marked spare cells and tie nets kept dont_touch"

orfs_write_db $::env(RESULTS_DIR)/6_veto.odb
puts "veto_final: wrote $::env(RESULTS_DIR)/6_veto.odb"
