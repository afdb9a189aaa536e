run,date,commit,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,record
001,2026-12-21,bf89b42,lfc_quadrant,trial synthesis,0,,,,,,32097,runs/001_trial_synthesis.rst
