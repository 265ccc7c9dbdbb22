# Stage picture

read_db $::env(PICTURE_DB)

proc draw {} {
  # Leave the rails out, so that cells stay visible
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M2" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Show the grid in its own stage only
  if {![string match *3_pdn* $::env(PICTURE_PNG)]} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  }

  # Save about 1,600 pixels wide
  gui::fit
  save_image -width 1600 $::env(PICTURE_PNG)

  # Add a close-up of the spine's east end at the top
  # Cells in the 30 um spine are below a pixel in the whole view.
  set block [ord::get_db_block]
  set spine {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "froct_part"} {
      lappend spine [ord::dbu_to_microns [[$inst getBBox] yMax]]
    }
  }
  if {[llength $spine]} {
    set die [$block getDieArea]
    set right [ord::dbu_to_microns [$die xMax]]
    set low [expr {[tcl::mathfunc::min {*}$spine] - 30}]
    save_image -area [list [expr {$right - 240}] $low $right [expr {$low + 120}]] -width 1600 \
      [string map {.png _spine.png} $::env(PICTURE_PNG)]
  }
}

# Draw in a window that is never shown
# save_image needs the GUI's renderer, which a plain batch session does not start.
set ::env(QT_QPA_PLATFORM) offscreen
gui::show draw false
