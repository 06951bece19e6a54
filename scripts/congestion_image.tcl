# Congestion picture

set odb $::env(IMAGE_ODB)
set png $::env(IMAGE_PNG)
set project [file normalize [file join [file dirname [info script]] ..]]
read_db $odb

# Route again with the flow's settings, so the heat map has routing cells to show
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
source $project/flow/route_setup.tcl
global_route -allow_congestion

# Draw cells and the routing congestion heat map
set setup {
  gui::fit
  gui::set_display_controls "*" visible false
  foreach control {"Instances/*" "Misc/Scale bar" "Heat Maps/Routing Congestion"} {
    catch {gui::set_display_controls $control visible true}
  }
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_heatmap Routing ShowLegend 1
}
set height [expr {[[[ord::get_db_block] getDieArea] dy] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
gui::show "$setup; save_image -resolution [expr {$height / 1100.0}] $png" false
puts "congestion_image: wrote $png"
