Hand-off: memory BIST and scan on the routed netlists
=====================================================

The memory BIST and the scan chains were simulated through the routed netlists
of the two sign-off runs of ``make signoff`` at commit 5f79cc9
(``08_final_signoff.rst``), which ends with ``make handoff-sims``
(``sim-bist-netlist`` and ``sim-scan-netlist``). Every run used the simulator
in four states with the kit's cell models and without timing, and the SRAMs
took the project's model with stuck-at fault injection. All runs passed, and
each target was seen to fail on a planted bad input, on the netlists of the
earlier sign-off (commit 0fd28d6).

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - sign-off run
   * - tile
     - ``build/signoff/lane_tile/layout/final.v`` (md5 2034445d)
     - ``build/signoff/lane_tile``, SIGNOFF PASS
   * - top
     - ``build/signoff/bert_top/layout/final.v`` (md5 5ad30b92), with the
       tile's netlist in all eight instances
     - ``build/signoff/bert_top``, SIGNOFF PASS

Memory BIST
-----------

The top bench with ``test=bist`` already runs every case on a netlist as on
RTL, so it was used without change. It plays the model's four BIST cases over
APB, compares each ``BIST_STATUS``, ``BIST_POINT`` and all eight
``LOG_INFO``, ``LOG_DIFF_LO`` and ``LOG_DIFF_HI`` words with the expected
values, and checks ``mbist_done`` and ``mbist_fail`` against the status at the
end of every run. The faults lie in all four SRAMs, at addresses 0 to 255,
stuck at 0 and at 1. The SRAM model offers no transition or coupling faults,
so none were run.

.. list-table::
   :header-rows: 1

   * - case
     - faults
     - runs
     - result
   * - ``clean``
     - none
     - new, repeat
     - pass, ``BIST_STATUS`` 0x102 and 0x202, pins done 1 and fail 0
   * - ``two_faults``
     - SRAM 1 address 17, SRAM 2 address 200
     - new
     - pass, 5 entries (0x156)
   * - ``background``
     - background 0xA5C30F96, SRAM 3 address 255 (two bits), SRAM 0 address 0
     - new, repeat
     - pass, 7 entries in both runs, no stored point
   * - ``r1_sequence``
     - 11 bits in SRAMs 0 to 3, addresses 3 to 250
     - new, 3 repeats
     - pass, 8, 8, 8 and 7 entries, stored points 0x150/0, 0x6D6/1, 0x905/2,
       31 failures each logged once and in order

::

    BIST r1_sequence run 3: 0 failures so far
    BIST r1_sequence run 4: 0 failures so far
    CHECK R1 repeat runs log 31 failures, each once and in order: ok
    FIGURE cycles 43332
    BENCH PASS
    bist.log: wall time 4 s

The simulator exits 0 when this bench fails, because the bench counts its
errors rather than raising them, so the target passes only on ``BENCH PASS``
with no ``ERROR`` line.

Scan
----

The chains were traced as in ``check-scan``. The length run shifts one in
every chain after a fill of zeros and counts the cycles to ``scan_out``. The
stuck run forces the output net of one flop in each chain, spread from the
first flop of chain 0 to the last flop of the last chain and alternately
stuck at 0 and 1, and infers the position from the unload cycle at which the
output turns.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - marker length against traced
     - forced positions, inferred the same
   * - tile
     - 4
     - 868 in every chain, equal
     - 1, 290, 579, 868
   * - top
     - 16
     - 1,981 (chains 2 and 13: 1,982, chain 7: 2,107), equal in every chain
     - 1, 133, 265, 397, 529, 661, 793, 984, 1057, 1189, 1321, 1453, 1585,
       1718, 1849, 1981

At the top, chains 0 to 13 have their forced flop inside a tile, chain 14 in
the configuration fan-out and chain 15 in the write-data register of SRAM 3.

::

    chain 7: marker at scan_out after 2107 cycles, traced 2107 flops
    SCAN LENGTH PASS: 16 chains as long as traced, at 86.2 us
    chain 0: scan_out stuck at 0 from unload cycle 1980 of the 0 fill, inferred position 1 of 1981, forced 1 (gen_lane[0].u_lane_tile/u_lane_regs.request_data[0]$_SDFF_PP0_)
    chain 14: scan_out stuck at 0 from unload cycle 132 of the 0 fill, inferred position 1849 of 1981, forced 1849 (u_cfg_fanout.pair_wdata[113]$_DFF_P_)
    chain 15: scan_out stuck at 1 from unload cycle 0 of the 1 fill, inferred position 1981 of 1981, forced 1981 (gen_sram[3].u_sram.wdata_q[43]$_DFF_P_)
    SCAN STUCK PASS: 16 chains, each stuck flop detected at its position, at 108.6 us

Run times
---------

Wall times of the final run, on a machine shared with other runs.

.. list-table::
   :header-rows: 1

   * - run
     - simulated
     - wall
   * - BIST, top
     - 40.82 us (43,332 core cycles)
     - 4 s
   * - scan length, tile
     - 36.6 us
     - 1 s
   * - scan stuck, tile
     - 46.6 us
     - under 1 s
   * - scan length, top
     - 86.2 us
     - 5 s
   * - scan stuck, top
     - 108.6 us
     - 5 s

Planted faults
--------------

Each planted input lay in a scratch copy under ``build/handoff``. The make
runs overrode ``HANDOFF_DIR`` and one of ``HANDOFF_TILE_CHAINS``,
``HANDOFF_BIST_ROOT``, ``HANDOFF_TOP_NETLIST`` and ``HANDOFF_TILE_NETLIST``.
The others ran the target's simulator command directly on the
changed file.

.. list-table::
   :header-rows: 1

   * - planted input
     - run
     - outcome
   * - tile chain 2 given as 869 flops in the expected table
     - ``make sim-scan-netlist-tile``, exit 2
     - fail: ``chain 2: marker at scan_out after 868 cycles, traced 869 flops, MISMATCH``, ``SCAN LENGTH FAIL: 1 errors``
   * - stuck module claiming position 291 for tile chain 1 (forced at 290)
     - simulator command of the tile stuck run, exit 1
     - fail: ``inferred position 290 of 868, forced 291``, ``SCAN STUCK FAIL: 1 errors``
   * - stuck module with its forces removed
     - simulator command of the tile stuck run, exit 1
     - fail: ``chain 0: stuck flop not detected`` in all four chains
   * - extra fault in SRAM 3 address 77 bit 9 stuck at 1 in ``two_faults``, not in its expected log
     - ``make sim-bist-netlist``, exit 2
     - fail: ``BIST_STATUS 0000018e, expected 00000156``, 18 errors, ``BENCH FAIL``
   * - ``mbist_fail`` output buffer replaced by an inverter in a copy of the top netlist
     - simulator command of the BIST run, exit 0 with ``BENCH FAIL``
     - fail: ``clean run 1: mbist_done 1, mbist_fail 1`` and a pin error at the end of every run
   * - top netlist that does not exist
     - ``make sim-bist-netlist``, exit 2
     - fail: ``FAIL missing build/signoff/bert_top/layout/missing.v``
   * - top netlist cut after 70,000 lines
     - ``make sim-bist-netlist``, exit 2
     - fail: simulator error ``module bert_top ... has no end``, exit 1

Not checked
-----------

The runs carry no timing, so the at-speed behaviour of the BIST rests on the
sign-off timing of the ``bist`` mode. Only stuck-at faults of the SRAM model
were injected. The stuck flops were forced after each fill, because a flop
stuck from the start cannot be located by shifting alone. No forced flop lies
in the APB segment of top chain 7.
