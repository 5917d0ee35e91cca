date,commit,L,tone_rate_mtps,latency_cycles,report_load_us
2026-12-23,d422930,4,281.2,13,7.994
