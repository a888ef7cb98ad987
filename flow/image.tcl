# ============================================================================
# image.tcl : layout picture of a placed level
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach name $sram_names {
  read_lef [macro_view $name lef .lef]
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
