run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
bank_synth_64,afa1e59^,texel_bank,synthesis,,,,,,34442,7146.8,TAG_ENTRIES 64; area includes the two data RAMs (3034.8)
bank_synth_48,afa1e59,texel_bank,synthesis,,,,,,30674,6635.1,TAG_ENTRIES 48; chosen as nearest the 26000-cell estimate
bank_place_64,afa1e59^,texel_bank,placement,2.4,0,,,,,,"die 182.5 x 92.3 um, SS, ideal clock"
bank_place_48,b90aa35,texel_bank,placement,1.3,0,,,,,,"die 175.2 x 88.6 um, utilisation 47.5%, SLVT 0.5%"
top_place_a,9754dec,texel_cache,placement,-24.9,-270,15.7,,,,,RTL before the reset masks; bank views from placement
top_place_b,67e68fe,texel_cache,placement,-226.4,-33000,14.6,,,28617,72875,reset net on the texel select and one strip select for both strips; see top_place_rtl_paths.rst
bank_a0_route,b90aa35,texel_bank,cts_before,-0.3,-0.5,9.5,,,34833,4353.7,earlier tree with hold margin 10 ps and chains stitched by location only; 3515 hold buffers
bank_a0_route,b90aa35,texel_bank,place,3.6,0.0,,,,30579,3955.1,SS setup with placement parasitics; SLVT 0.6%; utilisation 47.5%
bank_a0_route,b90aa35,texel_bank,cts,-0.8,-1.5,6.0,,,33632,4255.5,chains stitched again by leaf and hold margin 6 ps; 2456 hold buffers (4.2% of cell area); SLVT 1.3%; utilisation 49.6%
