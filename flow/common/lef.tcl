read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $ram_masters { read_lef $ram_dir/lef/$master.lef }
