# ==========================================================================
# pictures.tcl : PNG views of a placed or routed DEF
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage [env_or LEU_STAGE 2_place]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/$stage.def

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]

# --------------------------------------------------------------------------
# Routed wiring
# --------------------------------------------------------------------------

# A routed stage gets pictures of its wiring alone. Fill and standard cells
# cover the wires, so they are left out, and the M9 straps stay in view.
if {[regexp {^[56]_} $stage]} {
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  save_image -resolution 0.25 $build_dir/${stage}_routing.png
  save_image -resolution 0.5 $build_dir/${stage}_routing_small.png
  save_image -resolution 0.02 -area [list 150 0 210 40] $build_dir/${stage}_routing_banks.png
  exit
}

# --------------------------------------------------------------------------
# Whole tile and link band
# --------------------------------------------------------------------------

# Rails and straps hide the cells, so every supply layer is left out.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$hidden $build_dir/$stage.png
save_image -resolution 0.1 -area [list 0 0 $width 160] {*}$hidden $build_dir/${stage}_link_band.png

# --------------------------------------------------------------------------
# Placement density
# --------------------------------------------------------------------------

set density $hidden
lappend density -display_option [list {Heat Maps/Placement Density} true]
save_image -resolution 0.25 {*}$density $build_dir/${stage}_density.png
save_image -resolution 0.1 -area [list 0 145 $width 207] {*}$density $build_dir/${stage}_density_spine.png
save_image -resolution 0.1 -area [list 0 0 $width 72] {*}$density $build_dir/${stage}_density_link_band.png

