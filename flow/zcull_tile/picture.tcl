# ============================================================================
# picture.tcl
# Picture of one tile stage database
# ============================================================================

source flow/common/kit.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set block_dir $::env(BLOCK_DIR)
set stage     $::env(PICTURE_STAGE)
read_db $block_dir/$stage.odb

# The picture is drawn without a display, so Qt must render off screen.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $block_dir/reports/$stage.png
