run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
synth_first,2026-12-20,synthesis,9,0,,,,5803,"ten engines, 36946 cells; estimate of the layout"
