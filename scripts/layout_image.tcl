set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(IMAGE_CHANNEL_LEF)
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pieces $::env(IMAGE_PIECES)
set piece_width [expr {[$die dx] / double($dbu) / $pieces}]
set height [expr {[$die dy] / double($dbu)}]

# cells, partitions and regions, without the grid and the partitions' pins
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Scale bar" visible true

for { set piece 0 } { $piece < $pieces } { incr piece } {
  set lx [expr {$piece * $piece_width}]
  save_image -area [list $lx 0 [expr {$lx + $piece_width}] $height] -width $::env(IMAGE_WIDTH) \
    [format "%s/piece_%d.ppm" $::env(IMAGE_DIR) $piece]
}
