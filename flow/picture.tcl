# Layout picture

set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Read the technology, the cells and the SRAM abstracts
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
} {
  read_lef $sram_dir/lef/$master.lef
}

# Draw the final layout
read_def $::env(LAYOUT_DEF)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
