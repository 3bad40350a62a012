# ------------------------------------------------------------------
# picture.tcl    Layout picture from a placed or routed DEF
# ------------------------------------------------------------------
# openroad -exit picture.tcl, with PICTURE_DEF, PICTURE_PNG and QT_QPA_PLATFORM=offscreen

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_lef $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $kit_dir/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# Cells, macros and the TopMetal1 straps, since lower metals would hide the placement. Fill
# cells are left out, since they would cover every row.
proc draw_picture {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/TopMetal1" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 560 $::env(PICTURE_PNG)
}

gui::show draw_picture false
