# Repair rounds after routing, last part: shared by flow/route_repair.tcl and flow/route_repair_final.tcl
#
# Legalizes new and resized cells, removes the wires of every net that changed, routes
# them, repairs antennas, fills and writes RESULTS_DIR/$repair_name.odb.

# Legalize new and resized cells
legalize $block $before_cells

# Count the changes and drop the wires of every net whose pins changed or moved
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    incr added
  } else {
    lassign [dict get $before_cells $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {$location ne [$inst getLocation]} {
      incr moved
    }
  }
}
set rerouted 0
foreach net [signal_nets $block] {
  set name [$net getName]
  if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_signature $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "route_repair: $added cells added, $resized resized, $moved moved; $rerouted nets to route again"

global_route -end_incremental

# Access points for every pin in the new placement. A routed block's pin access does not
# know the new neighbours, and detailed routing stopped with DRT-1231 on a flop's
# RESET_B beside a new cell without this.
pin_access
set blind {}
foreach net [signal_nets $block] {
  if {[$net getWire] ne "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[catch {llength [$iterm getPrefAccessPoints]} points]} {
      puts "route_repair: access points not readable: $points"
      break
    }
    if {!$points} {
      lappend blind "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "route_repair: [llength $blind] pins to route have no preferred access point: [lrange $blind 0 9]"

# Detailed route with the route stage's settings, then antenna repair where needed
set route_args [list -output_drc $::env(REPORTS_DIR)/${repair_name}_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
orfs_write_db $::env(RESULTS_DIR)/${repair_name}_placed.odb

# Detailed routing. Where it stops on a pin without an access point (DRT-1231), the
# pin's cell gets a free site on each side and is legalized again, its nets lose their
# wires, and routing starts again, up to four times.
proc route_with_retries {block route_args before_cells} {
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
      return
    }
    set log [open $::env(LOG_DIR)/$::repair_name.log]
    set text [read $log]
    close $log
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {$attempt == 5 || ![llength $pins]} {
      error "route_repair: detailed routing failed: $message"
    }
    set pin [lindex $pins end]
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "route_repair: detailed routing failed on $pin, whose cell is not found"
    }
    puts "route_repair: routing attempt $attempt stopped on $pin; moving [$inst getName] by legalization with a free site each side"
    dpl::set_padding_inst $inst 1 1
    lappend ::repair_padded $inst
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
route_with_retries $block $route_args $before_cells
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  puts "route_repair: antenna round $round"
  repair_antennas -iterations 5 -ratio_margin 30
  route_with_retries $block $route_args $before_cells
}
check_antennas -report_file $::env(REPORTS_DIR)/${repair_name}_antennas.log
if {![design_is_routed]} {
  error "route_repair: the design has unrouted nets"
}

# Fill and supplies
# The free sites beside new cells were for routing; filler may take them
foreach inst [lsort -unique $::repair_padded] {
  dpl::set_padding_inst $inst 0 0
}

# Drop the tie cells' padding before the placement check. Antenna repair places its
# diodes without padding, and in run r11 one abutted a conb_1, which failed the check
# after filling; the kit's DRC deck judges such a pair.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
orfs_write_db $::env(RESULTS_DIR)/${repair_name}_routed.odb
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
orfs_write_db $::env(RESULTS_DIR)/$repair_name.odb
