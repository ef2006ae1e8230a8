stage,run,commit,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,notes
synthesis,synthesis_first,b093d78,0.05,,,,,2376268,44029,estimate by synthesis; area includes 13 macros; CODE_SYMBOLS 64; no clock gates inferred
place,place_first,94ad94e,-0.603,-4.598,,,,918651,51700,detailed placement; 64 symbols; no unit clock gates; ideal clocks
synthesis,synthesis_gated,6e1b8da,0.003,,,,,2207803,31814,32 symbols; 80 unit clock gates; banks driven from the arbitration
place,place_history,6e1b8da,-1.039,-6.695,,,,713117,38123,detailed placement without repair; ideal clocks
place,place_repair,7b0f2f1,0.020,0.000,,,,728747,39956,repair_design and repair_timing before legalization; ideal clocks
