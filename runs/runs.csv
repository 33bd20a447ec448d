run,date,commit or state,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,area um2,notes
pnr_place,2026-12-24,f408dc6 with the working tree's flow,place,-348.2,-1391845,,0,,7335,copy of the first synthesis netlist; flow SDC at SS with placement parasitics; trial global route 34% usage; utilization 58.0% of the L
place_restructured,2026-12-24,fbc31df,place,-28.4,-513,,0,,6738,RTL restructured for the trainer push and forward paths; flow SDC at SS with placement parasitics; utilization 56.1% of the L; trial global route 32.8% usage
