date,commit,L,tone_rate_mtps,latency_cycles,report_load_us
2026-12-20,e9a0a39,4,265.7,13,8.462
2026-12-20,2524a65,4,265.7,13,8.462
2026-12-21,72e8de2,4,265.7,13,8.462
2026-12-21,ae6d9a5,4,265.7,13,8.462
2026-12-21,fe338dd,4,265.7,13,8.462
2026-12-21,96f3d17,4,265.7,13,8.462
2026-12-21,51e44ce,4,265.7,13,8.462
2026-12-23,94946f9,4,265.7,13,8.462
2026-12-23,9a5807b,4,265.7,13,8.462
