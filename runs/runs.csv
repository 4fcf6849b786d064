run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,grade
synth-1,ctr_part,synthesis,2,0,,,,,be4b2ea,7500
synth-1,ctr_top,synthesis,6,0,,,,,be4b2ea,7500
place-1,ctr_top,placement,-374,,,,,,7ad3bf0,7500
place-2,ctr_part,placement,77,0,,0,,26422,7ad3bf0,7500
place-2,ctr_top,placement,165,0,,0,,168940,7ad3bf0,7500
synth-2,ctr_top,synthesis,6,0,,,,,,7500
place-3,ctr_top,placement,102,0,,,,168940,,7500
place-4,ctr_top,placement,132,0,,,,168940,,7500
place-5,ctr_top,placement,48,0,,,,168940,,7500
place-6,ctr_top,placement,103,0,,,,168940,,7500
clock-1,ctr_top,clock tree,73,0,10,,,168940,,7500
clock-2,ctr_top,clock tree,42,0,10,,,168940,,7500
clock-3,ctr_top,clock tree,56,0,10,,,168940,,7500
clock-4,ctr_top,clock tree,38,0,10,,,168940,,7500
clock-5,ctr_top,clock tree,42,0,10,,,168940,,7500
clock-6,ctr_top,clock tree,67,0,10,,,168940,,7500
route-1,ctr_top,detailed route,,,,,4343,168940,,7500
route-2,ctr_top,detailed route,87,0,10,,10,168940,,7500
route-3,ctr_top,detailed route,67,0,3,0,0,168940,,7500
clock-1,ctr_part,clock tree,60.5,0,10.0,,,26422,,7500
route-1,ctr_part,detailed route,,,,0,1,26422,,7500
route-2,ctr_part,detailed route,65.9,0,7.8,0,0,26422,,7500
signoff-1,ctr_part,signoff,73.7,0,8.5,0,0,26422,,7500
route-3,ctr_part,detailed route,51.7,0,5.7,0,0,26422,,7500
clock-7,ctr_top,clock tree,60,0,10,,,168940,,7500
route-4,ctr_top,detailed route,53,0,3,0,0,168940,,7500
signoff-2,ctr_part,signoff,56.3,0,8.4,0,0,26422,,7500
route-5,ctr_top,detailed route,41,0,10,0,0,168940,,7500
signoff-3,ctr_part,sign-off,56.3,0,8.4,0,0,27149,8bf03e3,7500
signoff-1,ctr_top,signoff,106,,-8,,,168940,,7500
route-6,ctr_top,detailed route,20,0,7,0,0,168940,,7500
eco-1,ctr_top,eco,13,0,15,0,0,168940,,7500
signoff-2,ctr_top,signoff,25,,13,,,168940,,7500
clock-8,ctr_top,clock tree,82.8,0,10.0,,,168940,5c43479,7500
eco-2,ctr_top,eco,42.4,0,15.0,0,0,168940,5c43479,7500
signoff-3,ctr_top,sign-off,64.9,0,14.1,0,0,168940,5c43479,7500
eco-3,ctr_part,eco,63.3,0,7.6,0,0,27149,9dbce86,7500
signoff-4,ctr_part,sign-off,67.4,0,6.2,0,0,27149,9dbce86,7500
route-7,ctr_top,detailed route,69.1,0,3.8,0,0,168940,9dbce86,7500
eco-3,ctr_top,eco,40.0,0,15.0,0,0,168940,9dbce86,7500
signoff-4,ctr_top,sign-off,52.8,0,14.0,0,0,168940,9dbce86,7500
release-1,ctr_part,sign-off,67.4,0,6.2,0,0,27149,de79a15,7500
release-1,ctr_top,sign-off,52.8,0,14.0,0,0,168940,de79a15,7500
eco-5,ctr_top,eco,126.5,0,12.1,0,0,168940,before 9057a6a,7500
eco-6,ctr_top,eco,34.2,0,10.9,0,0,168940,before 9057a6a,7500
eco-7,ctr_top,eco,107.1,0,12.7,0,0,168940,9057a6a,7500
eco-8,ctr_part,eco,85.4,0,11.1,0,0,27149,7702ecd,7500
eco-8,ctr_top,eco,103.9,0,13.3,0,0,168940,7702ecd,7500
signoff-6,ctr_part,sign-off,90.2,0,10.7,0,0,27149,7702ecd,7500
signoff-6,ctr_top,sign-off,114.8,0,12.3,0,0,168940,7702ecd,7500
release-2,ctr_part,sign-off,90.2,0,10.7,0,0,27149,3f9a8d4,7500
release-2,ctr_top,sign-off,114.8,0,12.3,0,0,168940,3f9a8d4,7500
start-8533,ctr_part,final,-39.0,-739.2,10.7,,,,3f9a8d4,8533
start-8533,ctr_top,final,-14.4,-21.7,12.3,,,,3f9a8d4,8533
8533-aim-full,ctr_part,clock,23.2,,10.1,,,,33599ae,8533
8533-aim-full,ctr_part,final,52.9,,11.6,,,,33599ae,8533
8533-aim-full,ctr_top,clock,32.5,,10.2,,,,33599ae,8533
8533-aim-full,ctr_top,final,6.5,,12.2,,,,33599ae,8533
8533-aim-90,ctr_part,clock,45.3,,10.0,,,,33599ae,8533
8533-aim-90,ctr_part,final,73.1,,10.0,,,,33599ae,8533
8533-aim-90,ctr_part,sign-off,77.3,0,-3.2,,,,33599ae,8533
8533-aim-90,ctr_top,clock,26.9,,10.2,,,,33599ae,8533
8533-aim-90,ctr_top,final,1.8,,9.0,,,,33599ae,8533
8533-aim-90,ctr_top,sign-off,74.1,0,8.6,,,,33599ae,8533
8533-noise-off,ctr_part,sign-off,77.3,0,5.3,,,,c4c43bd,8533
8533-noise-off,ctr_top,clock,16.4,,10.1,,,,c4c43bd,8533
8533-noise-off,ctr_top,final,56.1,,11.4,,,,c4c43bd,8533
8533-final,ctr_part,sign-off,49.9,0,4.9,0,0,27149,db6b9c1,8533
8533-final,ctr_part,sign-off,152.6,0,4.9,0,0,27149,db6b9c1,7500
8533-final,ctr_top,sign-off,76.0,0,10.4,0,0,168938,db6b9c1,8533
spares-3x4,ctr_part,final,55.1,0,10.2,,0,27149,on ceaaa9e,8533
spares-3x4,ctr_top,final,51.0,0,9.7,,0,168938,on ceaaa9e,8533
spares,ctr_part,final,34.3,0,12.0,,0,27149,on ceaaa9e,8533
spares,ctr_top,final,4.7,0,9.7,,0,168938,on ceaaa9e,8533
crosstalk-start,ctr_part,crosstalk c2,-144.1,-12367.1,-54.2,,,27149,d8344dc,8533
crosstalk-start,ctr_top,crosstalk c2,-172.4,-6658.5,-64.2,,,168938,d8344dc,8533
crosstalk-start,ctr_part,crosstalk c2,-42.0,-121.6,-54.2,,,27149,d8344dc,7500
crosstalk-start,ctr_top,crosstalk c2,-37.7,-100.0,-64.2,,,168938,d8344dc,7500
crosstalk-1,ctr_part,final c2,0.3,,3.8,,0,27149,on ceaaa9e,8533
crosstalk-2,ctr_part,final c2,-58.8,,1.9,,0,27149,on ceaaa9e,8533
crosstalk-3,ctr_part,final c2,45.0,,2.1,,0,27149,on ceaaa9e,8533
crosstalk-5,ctr_part,final c2,34.6,,-28.4,,0,27149,on ceaaa9e,8533
crosstalk-6,ctr_part,final c2,5.6,,-50.3,,0,27149,on ceaaa9e,8533
crosstalk-7,ctr_part,final c2,8.5,,-60.9,,0,27149,on ceaaa9e,8533
integration,ctr_part,final c2,21.0,0,-52.2,,0,27149,d7b9601,8533
integration,ctr_top,final c2,-60.2,,-59.1,,0,168938,d7b9601,8533
integration,ctr_part,final,76.8,0,10.1,,0,27149,d7b9601,8533
integration,ctr_top,final,63.9,0,12.6,,0,168938,d7b9601,8533
release-1.3,ctr_part,sign-off,80.9,0,10.0,0,0,27149,64760d8,8533
release-1.3,ctr_part,sign-off,135.1,0,10.0,0,0,27149,64760d8,7500
release-1.3,ctr_top,sign-off,66.5,0,12.4,0,0,168938,64760d8,8533
release-1.3,ctr_top,sign-off,195.7,0,12.4,0,0,168938,64760d8,7500
release-1.3,ctr_part,crosstalk c2,33.8,0,-54.9,,,27149,64760d8,8533
release-1.3,ctr_top,crosstalk c2,-56.0,-1147.8,-61.9,,,168938,64760d8,8533
release-1.3,ctr_part,crosstalk c2,113.1,0,-54.9,,,27149,64760d8,7500
release-1.3,ctr_top,crosstalk c2,76.2,0,-61.9,,,168938,64760d8,7500
slvt-1.3,ctr_part,final,76.8,0,10.1,,0,27149,82a0543,8533
slvt-1.3,ctr_top,final,63.9,0,12.6,,0,168938,82a0543,8533
slvt-1.2-rebuild,ctr_part,final,45.4,0,10.0,,0,27149,d8344dc,8533
slvt-1.2-rebuild,ctr_top,final,66.4,0,11.0,,0,168938,d8344dc,8533
xtalk-ports-before,ctr_part,crosstalk c2 flow extraction,21.0,0,-52.2,,,,82a0543,8533
xtalk-ports-before,ctr_top,crosstalk c2 flow extraction,-60.2,-1257.6,-59.1,,,,82a0543,8533
xtalk-ports-after,ctr_part,crosstalk c2 flow extraction,21.0,0,-52.2,,,,6840cad,8533
xtalk-ports-after,ctr_top,crosstalk c2 flow extraction,-60.2,-1257.6,-59.1,,,,6840cad,8533
xtalk-coupled-views,ctr_part,crosstalk c2 flow extraction,21.0,0,-52.2,,,,2a9d9b7,8533
xtalk-coupled-views,ctr_top,crosstalk c2 flow extraction,-52.4,-966.7,-59.1,,,,2a9d9b7,8533
boundary-0,ctr_top,final,63.9,0,12.6,,0,168938,82a0543,8533
boundary-0,ctr_top,final c2,-64.0,-1583.9,-60.7,,0,168938,82a0543,8533
boundary-1,ctr_top,final,54.5,0,10.3,,0,168938,a310ed1,8533
boundary-1,ctr_top,final c2,-52.0,-1532.2,-53.4,,0,168938,a310ed1,8533
boundary-2,ctr_top,final,78.0,0,6.1,,0,168938,on a261fb5,8533
boundary-2,ctr_top,final c2,-32.4,-1653.6,-53.6,,0,168938,on a261fb5,8533
boundary-3,ctr_top,final,92.5,0,10.6,,0,168938,a261fb5,8533
boundary-3,ctr_top,final c2,-7.9,-22.5,-54.7,,0,168938,a261fb5,8533
boundary-4,ctr_top,final,54.2,0,12.5,,0,168938,5a00ca4,8533
boundary-4,ctr_top,final c2,-21.7,-1142.2,-61.4,,0,168938,5a00ca4,8533
partition-drop-1.2,ctr_part,final,45.4,0,10.0,,0,27149,d8344dc,8533
partition-drop-1.3,ctr_part,final,76.8,0,10.1,,0,27149,64760d8,8533
partition-drop-1.3,ctr_part,final c2,-77.1,,-52.2,,0,27149,64760d8,8533
partition-drop-fix,ctr_part,final,68.7,0,10.1,,0,27149,6057487,8533
partition-drop-fix,ctr_part,final c2,-84.7,,-54.7,,0,27149,6057487,8533
mempins-0,ctr_part,final c2 flow,,,-31.9,,0,27149,on 82a0543,8533
mempins-1,ctr_part,final c2 flow,-7.8,,-16.8,,0,27149,on 82a0543,8533
mempins-2,ctr_part,final c2 flow,-13.7,,-5.1,,0,27149,on 82a0543,8533
mempins-3,ctr_part,final c2 flow,-9.8,,-42.8,,0,27149,on 82a0543,8533
mempins-4,ctr_part,final c2 flow,-59.0,,0.0,,0,27149,on 82a0543,8533
release-1.4-run1,ctr_part,sign-off (failed electrical),,,,,,27149,9cc66d5,8533
release-1.4-run2,ctr_top,eco (failed: router markers),,,,,,168938,2b19ad2,8533
release-1.4,ctr_part,eco flow c2,-26.3,,0.0,,0,27149,0207e67,8533
release-1.4,ctr_top,eco flow c2,-59.7,,-34.2,,0,168938,0207e67,8533
release-1.4,ctr_part,sign-off,72.1,0,9.7,,0,27149,0207e67,8533
release-1.4,ctr_part,sign-off,127.3,0,9.7,,0,27149,0207e67,7500
release-1.4,ctr_top,sign-off,67.4,0,11.8,,0,168938,0207e67,8533
release-1.4,ctr_top,sign-off,196.6,0,11.8,,0,168938,0207e67,7500
release-1.4,ctr_part,crosstalk c2,36.1,0,-4.5,,,27149,0207e67,8533
release-1.4,ctr_top,crosstalk c2,-71.3,-1217.7,-28.5,,,168938,0207e67,8533
release-1.4,ctr_part,crosstalk c2,92.9,0,-4.5,,,27149,0207e67,7500
release-1.4,ctr_top,crosstalk c2,60.8,0,-28.5,,,168938,0207e67,7500
release-1.4,ctr_top,flat timing (failed: memory clock pin 23.5 ps),67.2,,9.7,,,168938,0207e67,8533
release-1.4,ctr_top,flat timing (failed: memory clock pin 23.5 ps),196.4,,9.7,,,168938,0207e67,7500
release-1.5,ctr_top,eco flow c2,-77.6,,-42.7,,0,168938,23aa9c5,8533
release-1.5,ctr_part,sign-off,72.1,0,9.7,,0,27149,23aa9c5,8533
release-1.5,ctr_part,sign-off,127.3,0,9.7,,0,27149,23aa9c5,7500
release-1.5,ctr_top,sign-off,56.1,0,10.7,,0,168938,23aa9c5,8533
release-1.5,ctr_top,sign-off,185.3,0,10.7,,0,168938,23aa9c5,7500
release-1.5,ctr_part,crosstalk c2,36.1,0,-4.5,,,27149,23aa9c5,8533
release-1.5,ctr_top,crosstalk c2,-65.8,-1788.9,-38.8,,,168938,23aa9c5,8533
release-1.5,ctr_part,crosstalk c2,92.9,0,-4.5,,,27149,23aa9c5,7500
release-1.5,ctr_top,crosstalk c2,68.9,0,-38.8,,,168938,23aa9c5,7500
release-1.5,ctr_top,flat timing,49.4,,9.7,,,168938,23aa9c5,8533
release-1.5,ctr_top,flat timing,178.6,,9.7,,,168938,23aa9c5,7500
release-1.6,ctr_top,eco flow c2,4.5,,0.0,,0,168938,5757ec3,8533
release-1.6,ctr_part,sign-off,72.1,0,9.7,,0,27149,5757ec3,8533
release-1.6,ctr_part,sign-off,127.3,0,9.7,,0,27149,5757ec3,7500
release-1.6,ctr_top,sign-off (failed: levels),73.5,0,10.0,,0,168938,5757ec3,8533
release-1.6,ctr_top,sign-off,202.7,0,10.0,,0,168938,5757ec3,7500
release-1.6,ctr_part,crosstalk c2,36.1,0,-4.5,,,27149,5757ec3,8533
release-1.6,ctr_top,crosstalk c2,-6.0,-12.9,-4.2,,,168938,5757ec3,8533
release-1.6,ctr_part,crosstalk c2,92.9,0,-4.5,,,27149,5757ec3,7500
release-1.6,ctr_top,crosstalk c2,127.9,0,-4.2,,,168938,5757ec3,7500
release-1.6,ctr_top,flat timing,72.1,,9.7,,,168938,5757ec3,8533
release-1.6,ctr_top,flat timing,201.3,,9.7,,,168938,5757ec3,7500
release-1.6-run2,ctr_top,sign-off,73.5,0,10.0,,0,168938,5757ec3,8533
