date,commit,L,tone_rate_mtps,latency_cycles,report_load_us
2026-12-24,5aba4a0,4,265.7,13,8.462
2026-12-24,da0e818,4,265.7,13,8.462
2026-12-24,593eb26,4,265.7,13,8.462
