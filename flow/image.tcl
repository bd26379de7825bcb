set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x256} { read_lef $lef_dir/$macro.lef }
read_def $::env(STAGE_DEF)
save_image -resolution 0.25 $::env(IMAGE)
