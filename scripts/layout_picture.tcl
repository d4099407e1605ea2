# Layout picture of a placed or routed stage

read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_def $::env(LAYOUT_DEF)

# Draw cells, macros and the supply grid, without routing tracks
save_image -width 1600 $::env(LAYOUT_PICTURE)
puts "wrote $::env(LAYOUT_PICTURE)"
