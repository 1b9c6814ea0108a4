Runs
====

Each row is one run of a level's flow or sign-off that decided something. The area of a top row counts its own cells unless it says "with the tiles". WNS
and hold are the worst setup and hold slack of the run at its own report
(flow runs: the flow's constraints at SS; sign-off runs: every mode and
corner). Overflow counts global-route edges over their real tracks. DRC counts
router violations for flow runs and deck markers outside the stock rules for
sign-off runs. Area is the standard-cell area of the level.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis, one to three taps
     - tile
     - synthesis
     - +4 (two taps), +10 (three)
     - 0
     -
     -
     -
     - 1,873 (two taps), 2,576 (three)
     - ``01_first_synthesis.rst``
   * - placement with scan, before and after setup sizing
     - tile
     - global placement
     - -45.7, then +56.2
     - -990.6, then 0
     -
     - 0
     -
     - 2,967
     - ``01_first_synthesis.rst`` (paths)
   * - placement on the tile's views
     - top
     - global placement
     - +48.3 (rebuilt: +39.7)
     - 0
     -
     - 0
     -
     - 44,951 with the tiles
     - ``04_top_first_route.rst``
   * - first flow with three taps
     - tile
     - GDS
     - +26.0
     - 0
     - +8.0
     - 0
     - 0
     - 3,076
     - ``02_tile_first_cycle_after_reset.rst`` (bench), ``03_tile_static_drop.rst``
   * - first whole sign-off
     - tile
     - sign-off, FAIL (ir, record)
     - +45.8
     - 0
     - +6.7
     - 0
     - 0
     - 3,064
     - ``03_tile_static_drop.rst``
   * - M5 pitch 2.7 um, pin-row keep-out
     - tile
     - sign-off, SIGNOFF PASS
     - +42.4
     - 0
     - +5.9
     - 0
     - 0
     - 3,092
     - ``03_tile_static_drop.rst``, ``runs/signoff.csv``
   * - first routed top
     - top
     - extraction
     - +35.7
     - 0
     - -95.3
     - 0
     - 75
     - 45,279 with the tiles
     - ``04_top_first_route.rst``
   * - tile branch, post-route hold stage, grid kept out of the tiles
     - top
     - GDS
     - +69.1
     - 0
     - +5.2
     - 0
     - 0
     - 45,279 with the tiles
     - ``04_top_first_route.rst``
   * - first whole sign-off
     - top
     - sign-off, FAIL (equiv, rtl, record)
     - +131.1
     - 0
     - +6.2
     - 0
     - 0
     - 2,885
     - ``05_top_signoff_offset_and_scan.rst``
   * - chain 7 reordered, tile branch balanced tile by tile
     - top
     - sign-off, SIGNOFF PASS
     - +119.6
     - 0
     - +7.1
     - 0
     - 0
     - 2,993
     - ``05_top_signoff_offset_and_scan.rst``, ``06_final_signoff.rst``, ``runs/signoff.csv``
   * - tile views from OpenROAD's extraction, top rebuilt on them
     - top
     - sign-off, FAIL (record)
     - +108.9
     - 0
     - +8.6
     - 0
     - 0
     - 2,916
     - ``07_tile_views_extraction.rst``
   * - register tree balanced to the nearest offset
     - top
     - GDS, flow's final report, dropped
     - +31.8
     - 0
     - +5.8
     - not read
     - not read
     - not read
     - ``07_tile_views_extraction.rst``
   * - ``make signoff`` at 5f79cc9, empty build folder
     - tile
     - sign-off, SIGNOFF PASS
     - +42.4
     - 0
     - +5.9
     - 0
     - 0
     - 3,092
     - ``08_final_signoff.rst``, ``runs/signoff.csv``
   * - ``make signoff`` at 5f79cc9, empty build folder
     - top
     - sign-off, SIGNOFF PASS
     - +108.9
     - 0
     - +8.6
     - 0
     - 0
     - 2,916
     - ``08_final_signoff.rst``, ``09_handoff_simulations.rst``, ``runs/signoff.csv``
   * - ``make release`` on the layouts of 5f79cc9
     - tile
     - release bars, SIGNOFF PASS
     - +42.4
     - 0
     - +5.9
     - 0
     - 0
     - 3,092
     - ``10_release.rst``
   * - ``make release`` on the layouts of 5f79cc9
     - top
     - release bars, SIGNOFF PASS
     - +108.9
     - 0
     - +8.6
     - 0
     - 0
     - 2,916
     - ``10_release.rst``
   * - ``make signoff`` of 22403fd, release 1.1 tile (change order)
     - tile
     - sign-off, SIGNOFF OPEN (goal on rerouted nets)
     - +41.3
     - 0
     - +6.1
     - 0
     - 0
     - 3,101
     - ``11_release_1_1.rst``
   * - ``make signoff`` of eadce4b, empty build folder, release 1.0 tile
     - tile
     - sign-off, SIGNOFF PASS
     - +42.4
     - 0
     - +5.9
     - 0
     - 0
     - 3,092
     - ``12_release_1_1_signoff.rst``
   * - ``make signoff`` of eadce4b, empty build folder, release 1.0 top
     - top
     - sign-off, SIGNOFF PASS
     - +108.9
     - 0
     - +8.6
     - 0
     - 0
     - 2,916
     - ``12_release_1_1_signoff.rst``
   * - ``make signoff`` of eadce4b, release 1.1 tile (change order with the restore pass)
     - tile
     - sign-off, SIGNOFF PASS
     - +41.1
     - 0
     - +6.1
     - 0
     - 0
     - 3,101
     - ``12_release_1_1_signoff.rst``
   * - ``make signoff`` of eadce4b, release 1.0 top with the 1.1 tile
     - top
     - sign-off, SIGNOFF PASS
     - +104.5
     - 0
     - +8.6
     - 0
     - 0
     - 2,916
     - ``12_release_1_1_signoff.rst``
   * - ``signoff run --release`` on the 1.1 layouts of eadce4b
     - tile
     - release bars, SIGNOFF PASS
     - +41.1
     - 0
     - +6.1
     - 0
     - 0
     - 3,101
     - ``12_release_1_1_signoff.rst``
   * - ``signoff run --release`` on the 1.1 layouts of eadce4b
     - top
     - release bars, SIGNOFF PASS
     - +104.5
     - 0
     - +8.6
     - 0
     - 0
     - 2,916
     - ``12_release_1_1_signoff.rst``
   * - first trial of the threshold recovery (54040a3) in the 1.1 build, ``signoff run`` without ``--record``
     - tile
     - sign-off, every check but ``record`` passed
     - +41.5
     - 0
     - +6.2
     - 0
     - 0
     - 3,101
     - ``13_release_1_2.rst``
   * - threshold recovery of e13825f (untimed cells left to the flow session) in the 1.1 build, without ``--record``
     - tile
     - sign-off, every check but ``record`` passed
     - +41.5
     - 0
     - +6.2
     - 0
     - 0
     - 3,101
     - ``13_release_1_2.rst``
   * - ``make signoff`` of e13825f, release 1.2 tile
     - tile
     - sign-off, SIGNOFF PASS
     - +41.5
     - 0
     - +6.2
     - 0
     - 0
     - 3,101
     - ``13_release_1_2.rst``
   * - ``make signoff`` of e13825f, release 1.2 top with the 1.2 tile
     - top
     - sign-off, SIGNOFF PASS
     - +104.6
     - 0
     - +11.2
     - 0
     - 0
     - 2,916
     - ``13_release_1_2.rst``
   * - ``make signoff`` of e13825f, releases 1.0 and 1.1 (four configurations, figures equal to eadce4b's)
     - both
     - sign-off, SIGNOFF PASS
     - +42.4, +108.9, +41.1, +104.5
     - 0
     - +5.9, +8.6, +6.1, +8.6
     - 0
     - 0
     - 
     - ``13_release_1_2.rst``
   * - ``signoff run --release`` on the 1.2 layouts of e13825f
     - tile
     - release bars, SIGNOFF PASS
     - +41.5
     - 0
     - +6.2
     - 0
     - 0
     - 3,101
     - ``13_release_1_2.rst``
   * - ``signoff run --release`` on the 1.2 layouts of e13825f
     - top
     - release bars, SIGNOFF PASS
     - +104.6
     - 0
     - +11.2
     - 0
     - 0
     - 2,916
     - ``13_release_1_2.rst``
   * - ``make signoff`` of ff7cfb8, all three releases (six configurations, figures equal to e13825f's), 2 h 34 min
     - both
     - sign-off, SIGNOFF PASS
     - +42.4, +108.9, +41.1, +104.5, +41.5, +104.6
     - 0
     - +5.9, +8.6, +6.1, +8.6, +6.2, +11.2
     - 0
     - 0
     - 
     - ``14_make_signoff_schedule.rst``
   * - ``signoff run --release`` on the 1.2 layouts of ff7cfb8
     - tile
     - release bars, SIGNOFF PASS
     - +41.5
     - 0
     - +6.2
     - 0
     - 0
     - 3,101
     - ``14_make_signoff_schedule.rst``
   * - ``signoff run --release`` on the 1.2 layouts of ff7cfb8
     - top
     - release bars, SIGNOFF PASS
     - +104.6
     - 0
     - +11.2
     - 0
     - 0
     - 2,916
     - ``14_make_signoff_schedule.rst``
   * - ``signoff run --release`` on the 1.1 layouts of ff7cfb8 (its ``[frozen]`` start moved)
     - top
     - release bars, SIGNOFF PASS
     - +104.5
     - 0
     - +8.6
     - 0
     - 0
     - 2,916
     - ``14_make_signoff_schedule.rst``
   * - ``capture`` mode timed on the routed 1.2 layouts (``signoff run --only`` timing checks, flat timing)
     - both
     - sign-off timing checks, no repair needed
     - tile +5,477.7, top +929.7 (``capture``, SS)
     - 0
     - tile +6.2, top +11.4, flat +6.2 (``capture``, FF)
     - 0
     -
     -
     - ``15_release_1_3.rst``
   * - ``lane_tile_scan``, whole run on the 1.2 tile
     - tile
     - sign-off, SIGNOFF PASS
     - +41.5
     - 0
     - +6.2
     - 0
     - 0
     - 3,101
     - ``15_release_1_3.rst``
   * - ``make signoff`` of f04536d, all four releases (eight configurations, figures of 1.0 to 1.2 unchanged), 3 h 31 min
     - both
     - sign-off, SIGNOFF PASS
     - +42.4, +108.9, +41.1, +104.5, +41.5, +104.6, +41.5, +104.6
     - 0
     - +5.9, +8.6, +6.1, +8.6, +6.2, +11.2, +6.2, +11.2
     - 0
     - 0
     -
     - ``15_release_1_3.rst``
   * - ``signoff run --release`` on the 1.3 layouts of f04536d
     - tile
     - release bars, SIGNOFF PASS
     - +41.5
     - 0
     - +6.2
     - 0
     - 0
     - 3,101
     - ``15_release_1_3.rst``
   * - ``signoff run --release`` on the 1.3 layouts of f04536d
     - top
     - release bars, SIGNOFF PASS
     - +104.6
     - 0
     - +11.2
     - 0
     - 0
     - 2,916
     - ``15_release_1_3.rst``
   * - change order of release 1.4 on the 1.3 tile, repair aiming at 30 ps
       (the 1.1 settings)
     - tile
     - change-order stage
     - +28.0 (its repair's extraction)
     - 0
     - +6.5
     -
     - 0
     -
     - ``16_release_1_4.rst``
   * - the same, repair of misses only, sign-off layout checks
     - tile
     - sign-off without function checks
     - +41.5
     - 0
     - +6.2
     - 0
     -
     - 3,101
     - ``16_release_1_4.rst``
   * - change order of release 1.4 on the 1.3 top, limits repaired
     - top
     - change-order stage
     - +6.4 (its repair's extraction)
     - 0
     - +10.6
     -
     - 0
     -
     - ``16_release_1_4.rst``
   * - the same, limits left alone, setup aim 0, sign-off layout checks
     - top
     - sign-off without function checks
     - +77.3
     - 0
     - +8.2
     - 0
     -
     - 2,918
     - ``16_release_1_4.rst``
   * - the same, setup aim 80 ps
     - top
     - sign-off ``frozen``, ``slack``
     - +104.8
     - 0
     - +11.1
     -
     -
     - 2,921
     - ``16_release_1_4.rst``
   * - ``signoff run`` of release 1.4 on the layouts of 92a389c
     - tile
     - SIGNOFF PASS
     - +41.5
     - 0
     - +6.2
     - 0
     - 0
     - 3,101
     - ``16_release_1_4.rst``
   * - ``signoff run`` of release 1.4 on the layouts of 92a389c
     - top
     - SIGNOFF PASS
     - +104.8
     - 0
     - +11.1
     - 0
     - 0
     - 2,921
     - ``16_release_1_4.rst``
   * - ``signoff run --release`` of release 1.4 on the same layouts
     - tile
     - release bars, SIGNOFF PASS
     - +41.5
     - 0
     - +6.2
     - 0
     - 0
     - 3,101
     - ``16_release_1_4.rst``
   * - ``signoff run --release`` of release 1.4 on the same layouts
     - top
     - release bars, SIGNOFF PASS
     - +104.8
     - 0
     - +11.1
     - 0
     - 0
     - 2,921
     - ``16_release_1_4.rst``
   * - ``make signoff`` of 0ea36e4, all five releases (ten configurations, recorded figures unchanged), 3 h 20 min
     - both
     - sign-off, SIGNOFF PASS
     - +42.4, +108.9, +41.1, +104.5, +41.5, +104.6, +41.5, +104.6, +41.5, +104.8
     - 0
     - +5.9, +8.6, +6.1, +8.6, +6.2, +11.2, +6.2, +11.2, +6.2, +11.1
     - 0
     - 0
     -
     - ``16_release_1_4.rst``
   * - ``signoff run --release`` of release 1.4 after the ``make signoff`` of 0ea36e4
     - tile
     - release bars, SIGNOFF PASS
     - +41.5
     - 0
     - +6.2
     - 0
     - 0
     - 3,101
     - ``16_release_1_4.rst``
   * - ``signoff run --release`` of release 1.4 after the ``make signoff`` of 0ea36e4
     - top
     - release bars, SIGNOFF PASS
     - +104.8
     - 0
     - +11.1
     - 0
     - 0
     - 2,921
     - ``16_release_1_4.rst``
