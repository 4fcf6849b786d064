run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
synth-1,ctr_part,synthesis,2,0,,,,,be4b2ea
synth-1,ctr_top,synthesis,6,0,,,,,be4b2ea
place-1,ctr_top,placement,-374,,,,,,7ad3bf0
place-2,ctr_part,placement,77,0,,0,,26422,7ad3bf0
place-2,ctr_top,placement,165,0,,0,,168940,7ad3bf0
