# ============================================================================
# picture.tcl : layout pictures of a placed level
# ============================================================================

read_db $::env(ILM_DATABASE)

proc draw_pictures {} {
  set stem       $::env(ILM_PICTURE)
  set height     [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  set resolution [expr {$height / 1200.0}]

  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Placement with the grid and pins
  save_image -resolution $resolution $stem.png

  # Cells alone
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  save_image -resolution $resolution ${stem}_cells.png
}

gui::show draw_pictures false
