s/phase_clock\[[1-4]\]/phase_clock[0]/g
