# the repair's own extraction reads the paths that the change leaves alone about 20 ps below
# sign-off, so a margin there would buffer them too; the repair mends misses only, and sign-off
# holds the tile's margins as goals
set settings(eco_setup_margin) 0
set settings(eco_hold_margin) 3

# rounds in which nets put back to their start wires that stand in a violation take their routed
# wires again, before the pass gives up and keeps the route as the router left it
set settings(eco_restore_rounds) 40
