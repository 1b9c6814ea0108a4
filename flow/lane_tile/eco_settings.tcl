# repair of the change aims higher than the tile's own last stage, since only the new cells can
# be sized and the change must keep the tile's sign-off margin
set settings(eco_setup_margin) 30
set settings(eco_hold_margin) 3
