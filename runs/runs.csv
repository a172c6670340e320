run,date,level,stage reached,setup WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,commit/notes
slice-layout-1,2026-12-23,ctt_slice,sign-off,137.1,0,7.9,0,0,2792.5,"on 4f029a4 with the layout uncommitted; sign-off FAIL: unread inputs, 18 unbuffered inputs, ring crossings unlisted, IR 1.54 %, no record"
slice-layout-2,2026-12-23,ctt_slice,sign-off,142.3,0,8.4,0,0,2798.2,"port buffers, M5 straps over the register files, crossings and unread inputs listed; sign-off FAIL on the record alone; IR 0.64 % over ideal pins"
slice-layout-3,2026-12-24,ctt_slice,sign-off,152.5,0,8.0,0,0,2798.2,"feed points where the top's M7 straps cross the pins (1.61 % before), M6 pins on every fifth group; SIGNOFF PASS, IR 0.68 %"
