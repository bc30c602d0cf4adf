# small picture of a layout, for the README and the run records
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
read_lef $platform_lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $platform_lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# the picture can only be saved from inside the viewer
gui::show "source [file dirname [info script]]/picture_save.tcl" false
exit
