# ============================================================================
# image.tcl : layout picture of a level from its DEF
# ============================================================================

set stage_dir $::env(STAGE_DIR)
set level     $::env(LEVEL)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

save_image -width 360 -display_option {Nets/Power false} $stage_dir/$level.png
