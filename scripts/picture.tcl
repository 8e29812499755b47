set lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
read_lef $lef_dir/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $lef_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(DEF)
save_image -resolution 3.2 $::env(PNG)
