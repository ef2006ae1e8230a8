stage,run,commit,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,notes
synthesis,synthesis_first,b093d78,0.05,,,,,2376268,44029,estimate by synthesis; area includes 13 macros; CODE_SYMBOLS 64; no clock gates inferred
