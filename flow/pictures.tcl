# ==========================================================================
# pictures.tcl : PNG views of a placed DEF
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage [env_or LEU_STAGE 2_place]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/$stage.def

# Rails and straps hide the cells, so every supply layer is left out.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$hidden $build_dir/$stage.png

# Link band and spine at a closer scale
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
save_image -resolution 0.1 -area [list 0 0 $width 160] {*}$hidden $build_dir/${stage}_link_band.png

