run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
01,2026-12-19,5dfa6f1,detailed placement,-22.305,-44593.9,0.150,,,2552202,first full RTL (uncommitted); no timing repair; utilization 53.8% from tie cells; scan split 7/1
02,2026-12-19,5dfa6f1,detailed placement,-27.611,-43891.1,0.141,,,2537738,full RTL (uncommitted); 52.08% start; chains 6/2; repair stopped: scan_mode free in flow SDC
03,2026-12-19,5dfa6f1,placement repair,-4.007,-10123.6,0.154,,,2557729,full RTL (uncommitted); repair at slow and fast; rebuffer chains on c2_valid path; tag-to-bank -3.24 unrepaired
