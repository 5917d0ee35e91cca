date,commit,L,tone_rate_mtps,latency_cycles,report_load_us
2026-12-24,5aba4a0,4,265.7,13,8.462
