# Picture of the detailed router's violation markers (the DRC marker category that the router
# writes into the database with -output_drc) over the standard cells and macros. The GUI runs
# offscreen (QT_QPA_PLATFORM=offscreen). PCU_MARKER_ODB names the database, PCU_MARKER_PICTURE
# the image. It made runs/30_markers.png from run 30's 5_2_route.odb:
#   PCU_MARKER_ODB=.../5_2_route.odb PCU_MARKER_PICTURE=runs/30_markers.png \
#     QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 1 -exit flow/marker_picture.tcl
read_db $::env(PCU_MARKER_ODB)
set category ""
foreach c [[ord::get_db_block] getMarkerCategories] {
  if {[$c getName] eq "DRC"} {
    set category $c
  }
}
if {$category eq ""} {
  utl::error FLW 9089 "$::env(PCU_MARKER_ODB) has no DRC marker category"
}
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::select_marker_category $category
  save_image -resolution 0.5 $::env(PCU_MARKER_PICTURE)
} false
if {![file exists $::env(PCU_MARKER_PICTURE)]} {
  utl::error FLW 9090 "no marker picture was written"
}
