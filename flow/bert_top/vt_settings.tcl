# floors of the threshold recovery in the pass's own timing: the sign-off margins (setup +100 ps at SS,
# hold +8.0 ps at FF) and a guard band. On the 1.1 top the pass read setup 0.8 ps below sign-off
# (103.7 against 104.5 ps) and hold 0.2 ps above it (8.8 against 8.6 ps), so the hold floor keeps 0.4 ps
set settings(vt_setup_floor) 102.0
set settings(vt_hold_floor) 8.4
set settings(vt_max_slew) 250

# the top's own port paths are timed against its budgets like every other path
set settings(vt_port_paths_kept) 0
