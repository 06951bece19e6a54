# Kit-update ECO, placement and routing

# Legalize new and resized cells
legalize

# Count the changes and drop the wires of every net whose pins changed or moved
set remaining [report_budget "legalization"]
set rerouted 0
foreach net [signal_nets $block] {
  set name [$net getName]
  if {[dict exists $frozen_nets $name] && [dict get $frozen_nets $name] eq [net_signature $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"

global_route -end_incremental

# Find access points for every pin in the new placement, since the routed block's pin
# access does not know the new neighbours (DRT-1231 otherwise)
pin_access

# Route, and where a pin has no access point (DRT-1231), give its cell a free site on
# each side, legalize it again, drop its nets' wires and route again, up to four times
set route_args [list -output_drc $::env(REPORTS_DIR)/${eco_name}_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
orfs_write_db $::env(RESULTS_DIR)/${eco_name}_placed.odb

proc route_with_retries {} {
  global block route_args eco_name padded
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    puts "eco: detailed routing, attempt $attempt"
    if {![catch {detailed_route {*}$route_args} message]} {
      return
    }
    set log [open $::env(LOG_DIR)/$eco_name.log]
    set text [read $log]
    close $log
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {$attempt == 5 || ![llength $pins]} {
      error "eco: detailed routing failed: $message"
    }
    set pin [lindex $pins end]
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: detailed routing failed on $pin, whose cell is not found"
    }
    puts "eco: routing stopped on $pin; [$inst getName] is legalized with a free site each side"
    dpl::set_padding_inst $inst 1 1
    lappend padded $inst
    set locked {}
    foreach other [$block getInsts] {
      if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
        $other setPlacementStatus LOCKED
        lappend locked $other
      }
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 460}] $y
    detailed_placement
    foreach other $locked {
      $other setPlacementStatus PLACED
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    pin_access
  }
}
route_with_retries

# Repair antennas on the rerouted nets
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  puts "eco: antenna round $round"
  repair_antennas -iterations 5 -ratio_margin 30
  route_with_retries
}
check_antennas -report_file $::env(REPORTS_DIR)/${eco_name}_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
report_budget "routing"

# Place fill and join the supplies. The free sites beside new cells were for routing, so
# filler may take them.
foreach inst [lsort -unique $padded] {
  dpl::set_padding_inst $inst 0 0
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Count what is left of the banned cells and the budget
set left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    incr left
  }
}
puts "eco: $left banned cells in the result"
set remaining [report_budget "ECO"]
if {$left || $remaining < 0} {
  puts "eco: FAIL the result breaks the ECO's rules"
}
orfs_write_db $::env(RESULTS_DIR)/$eco_name.odb
puts "eco: wrote $::env(RESULTS_DIR)/$eco_name.odb"
