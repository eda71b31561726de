# Layout picture of a DEF, for the README and the run records
source $::env(PLATFORM_DIR)/platform.tcl
read_lef $::platform(tech_lef)
foreach lef [concat $::platform(std_lefs) $::platform(macro_lefs)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution 0.4 $::env(PICTURE_PNG)
