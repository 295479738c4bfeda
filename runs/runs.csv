run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,cells,record,notes
synth-rank8,2026-12-24,ea98220,synthesis,,,,,,,52463,2026-12-24-synthesis-ranks.rst,RANKS 8
synth-rank6,2026-12-24,ea98220,synthesis,,,,,,,49058,2026-12-24-synthesis-ranks.rst,RANKS 6
synth-rank5,2026-12-24,ea98220,synthesis,,,,,,,47448,2026-12-24-synthesis-ranks.rst,RANKS 5
place-1,2026-12-24,64f54ad,global route after placement,-48.77,-2146.1,-6.05,0,,19102,47438,2026-12-24-placement.rst,RANKS 5; misses all start at s2m_rsp_ready
place-2,2026-12-24,7944bdb,global route after placement,34.84,0,-5.64,0,,,44484,2026-12-24-placement.rst,RANKS 5; output-stage leaf gates
place-3,2026-12-24,74ab31f,global route after placement,40.14,0,-9.03,0,,19682,49032,2026-12-24-placement.rst,RANKS 7
cts-stock,2026-12-24,74ab31f,clock tree (stopped),-279,,,,,19682,49032,2026-12-24-cts-stock.rst,stock builder; hold repair hit the buffer limit (11542)
