# A picture of one level's database for the run records: cells and the
# signal layers, supply nets hidden. IMAGE_ODB names the database and
# REPORT_IMAGE the PNG, 800 pixels wide.
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set resolution [expr { [[$block getDieArea] dx] / double($dbu) / 800.0 }]
gui::show "gui::set_display_controls {Nets/Power} visible false; \
  gui::set_display_controls {Nets/Ground} visible false; \
  gui::set_display_controls {Instances/Physical/*} visible false; \
  save_image -resolution $resolution $::env(REPORT_IMAGE); gui::hide" false
