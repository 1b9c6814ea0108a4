Verification of release 1.1
===========================

The release 1.1 change adds ``CTLE_LIMIT`` at lane address 0x03 and holds the
CTLE code to the window between ``code_min`` and ``code_max``, as Interface,
section "Adaptation", gives. The model, the lane cases and both testbenches
are patched in ``eco/02_model_ctle_limit.patch`` and
``eco/03_bench_ctle_limit.patch``, which ``make eco-src`` applies after the
RTL patch.

Model and cases
---------------

The model keeps the direction of every CTLE step of a word apart from the
code, so that the code of each word can be recomputed when a ``CTLE_LIMIT`` or
``CTLE_CODE`` write arrives between words. The update of word ``n`` is made in
the cycle after word ``n+5`` is accepted. A write after ``M`` accepted words,
counting a word presented in the write's own cycle, therefore first reaches
the update of word ``M-5``. A ``CTLE_CODE`` write in the cycle of a word also
replaces the code of word ``M-6``, because that update is made in the cycle in
which the write takes effect. Writes of every other adaptation register are
still refused once words have arrived.

A case line ``d V DATA w AA DDDDDDDD`` places a register write in the cycle of
a word (or of a cycle without one, for ``V`` = 0), with no idle cycles after
it. Only the tile's testbench can time a write that way, so the top's
testbench refuses such a line and plays only the cases without one.

Regenerating the cases with the patched generator gives every release 1.0
case byte for byte. The unit tests of the model (``model/test_model.py``)
pass, 30 of 30.

Where the testbench reads its cases
-----------------------------------

Sign-off builds the testbench from ``build/eco/src/tb`` but runs it from the
project's root, and the ``data`` entries of the design files are only checked
for existence. With the release 1.0 path ``tests/cases/lane/`` the patched
testbench would read the 1.0 cases of the checkout. The patched testbenches
therefore name ``build/eco/src/tests/cases/`` directly.

This was shown in a fresh clone of the repository with the patches in
``eco/``. Its ``tests/cases/lane/`` holds no ``ctle_*`` case, and the runs
``test=ctle_window`` of both levels played them from the patched copy. With
one ``c`` line of ``build/eco/src/tests/cases/lane/ctle_window.exp`` changed
from 8 to 9, the top's ``test=ctle_window`` failed
(``lane 0: ctle_code 8, expected 9``) and passed again with the line restored.
A ``c`` line of ``tests/cases/lane/ctle.exp`` of the checkout changed to 99
left ``test=ctle_reset``, which plays ``ctle`` in all eight lanes, passing.

New tests
---------

.. list-table::
   :header-rows: 1

   * - level and run
     - what it checks
     - release 1.0 RTL
     - release 1.1 RTL
   * - tile ``test=ctle_window``
     - cases ``ctle_window``, ``ctle_outside`` and ``ctle_crossed``, each
       without and with random valid gaps, against the model at every word:
       steps blocked at ``code_max`` and at ``code_min`` with ``PA`` and
       ``IC`` cleared, codes written above and below the window, windows
       moved past the code while words arrive, ``code_min`` above
       ``code_max`` and a one-code window
     - fails, 958 failures
     - passes
   * - tile ``test=ctle_timing``
     - case ``ctle_timing`` without and with gaps: the first word that a
       ``CTLE_LIMIT`` write between words and in the cycle of a word reaches,
       and a ``CTLE_CODE`` write in the cycle of a step, in the cycle before a
       word and in the cycle after one
     - fails, 129 failures
     - passes
   * - tile ``test=ctle_limit``
     - reset value 0x0000_0F00, a write of all ones reads 0x0000_0F0F,
       other patterns, reads that drive ``reg_wdata`` change nothing, a reset
       in mid-adaptation (with random requests during the reset) returns the
       window to 0 to 15, shown by the ``ctle`` case played after it without a
       further reset, a window written in the first cycle after a reset, and
       ``reg_rdata`` held from the last read over idle cycles and writes
     - fails, 12 failures
     - passes
   * - top ``test=ctle_window``
     - ``CTLE_LIMIT`` of each of the eight lanes through the APB address map
       (reset value, all ones, a value of its own per lane), then two rounds
       of the window cases in all eight lanes against the model
     - fails, 125429 failures
     - passes
   * - top ``test=ctle_reset``
     - a core reset while a window of 4 to 11 holds every lane's code at a
       bound, ``CTLE_LIMIT`` of every lane after it, and the ``ctle`` case in
       all lanes with no further reset
     - fails, 17 failures
     - passes

The first failing lines on the release 1.0 RTL:

.. list-table::
   :header-rows: 1

   * - run
     - first failing lines
   * - tile ``test=ctle_window``
     - ``ERROR cycle 70: ctle_code 11, expected 10``. The case lines give 58
       failures after ``ctle_window`` and 147, 328, 653, 763 and 958 after the
       cases that follow, so every case fails on its own.
   * - tile ``test=ctle_timing``
     - ``ERROR cycle 72: ctle_code 11, expected 10``, with 51 failures without
       gaps and 129 in all
   * - tile ``test=ctle_limit``
     - ``ERROR cycle 41: CTLE_LIMIT at reset: register 0x03 reads 00000000,
       expected 00000f00``,
       ``ERROR cycle 126: CHECK code_max 11 holds the code before the reset
       (ctle_code 13) failed``,
       ``ERROR cycle 149: CHECK CTLE_LIMIT reads 00000000 in the first cycle
       after a reset in adaptation failed``,
       ``ERROR cycle 530: CHECK CTLE_LIMIT written in the first cycle after
       reset (ctle_code 15) failed``
   * - top ``test=ctle_window``
     - ``ERROR 319300: lane 0 CTLE_LIMIT at reset: 0000010c reads 00000000,
       expected 00000f00``, and the same for every lane
   * - top ``test=ctle_reset``
     - ``ERROR 2196273: lane 0: ctle_code 0 before the reset, expected the
       window's bound`` (lane 1 shows 15), then ``CHECK a core reset in
       mid-adaptation returns every lane's window to 0 to 15 failed``
   * - tile ``test=regs``, ``test=reset``, top ``test=lanes``
     - ``ERROR cycle 44: register 0x03 reads 00000000, expected 00000f00`` and
       ``ERROR 3189300: lane 0 register 03 at reset: 0000010c reads 00000000,
       expected 00000f00``, which is release 1.0 behaving as it should

The release 1.0 tests that read 0x03 as 0 now expect the register. At the tile
these are ``test=regs`` and ``test=reset``, and at the top ``test=lanes``.
Every read of the tile's testbench now drives ``reg_wdata`` at all ones, and
``test=regs`` reads every address twice after reset. On the release 1.0 RTL
every other run of both levels still passes with the patched testbenches.

Regression
----------

.. list-table::
   :header-rows: 1

   * - level
     - runs
     - release 1.1 RTL
   * - tile
     - workload, adapt, gaps, checker, dead, lol, ctle, regs, reset,
       ctle_window, ctle_timing, ctle_limit
     - 12 of 12 pass
   * - top
     - workload, lanes, snapshot, bist, reset_core, reset_apb, reset_both,
       modes, ctle_window, ctle_reset
     - 10 of 10 pass

Coverage and mutants
--------------------

Both runs used ``--only lock,design,bench,coverage,mutants`` in a fresh clone
of the repository with the final patches in ``eco/``, and ``lock`` passed at
both levels.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all
     - mutants, control
     - survivor
   * - tile
     - 98.8 % (504 of 510)
     - 97.2 % (172 of 177)
     - 29 of 30
     - 20 of 20
     - the loss-of-lock window sum of a verify word, as in release 1.0
   * - top
     - 99.2 % (1006 of 1014)
     - 97.9 % (373 of 381)
     - 29 of 30
     - 20 of 20
     - the enable register of SRAM 0 stuck at 1, as in release 1.0

The sign-off draw placed one tile mutant in the new logic (the case match of
``CTLE_LIMIT`` in the register write), which ``test=ctle_timing`` catches,
and at the top three, all caught: ``code_max[0]`` of lane 6 stuck at 0, a read
of lane 6 acting as a write of ``code_max``, and the case match of
``CTLE_CFG`` beside it. Both survivors are the ones that the release 1.0
sign-off left, in logic that the change does not touch.

Further draws (``--seed``) reached more of the new logic. Seed 2 of the tile
left a read of 0x03 acting as a write of ``code_min`` alive, because every
read drove ``reg_wdata`` at 0. Reads now drive it at all ones and
``test=ctle_limit`` reads the register with both values, which catches it.
The same draws left a read of ``LOL_CFG`` acting as a write and a request
register stuck at 1, both in release 1.0 logic, which the double reset read
of ``test=regs`` and the held ``reg_rdata`` check of ``test=ctle_limit`` now
catch. With the final testbench no draw leaves a survivor in the new logic.
The survivors that remain lie in release 1.0 logic:

.. list-table::
   :header-rows: 1

   * - draw
     - result
     - survivors
   * - tile, seed 2
     - 28 of 30, 18 of 20
     - a constant bit of the tap accumulator write, the reset term of two
       resolve clock gates, the loss-of-lock window sum
   * - tile, seed 3
     - 29 of 30, 20 of 20
     - ``lol_window[2]`` stuck at 0 in the window count compare
   * - tile, seed 4
     - 24 of 30 (below the bar of 85 %), 18 of 20
     - the loss-of-lock window sum, the error slicer's threshold index, the
       ``mu_tap`` limit, two terms of the refused-word test, the ``STATUS``
       read match, and a ``CMD`` write capturing without bit 0
   * - tile, seed 5
     - 28 of 30, 19 of 20
     - the PRBS7 fit with ``poly[1]`` stuck at 1, one address bit of the
       ``ERRORS_HI`` read, and a ``CMD`` read acting as a capture
   * - top, seed 2
     - 28 of 30, 16 of 20
     - the write register of SRAM 2, the APB slave's ``pslverr``, two bridge
       terms, ``snap_capture_held`` of lane 2, and the lock entry of lane 4

These further draws are a review, not the sign-off draw. Seed 2 of the top
was run with the testbench before its last changes, which touched only the
tile's testbench. None of these survivors was worked on.

Open points
-----------

No case turns CTLE adaptation off between words.

A write of ``CTLE_LIMIT`` after a stream has stopped reaches the last five
words already accepted, because their updates wait for the words that follow.
The specification gives this through the update cycle of each word, and
``ctle_outside`` depends on it, but it is easily misread.

The top cannot place a register write in a given core cycle. Its testbench
makes each case write with the lane's stream paused, so a ``CTLE_LIMIT`` write
into a running stream and a ``CTLE_CODE`` write in the cycle of a step are
tested at the tile only.

The patched testbenches name ``build/eco/src/tests/cases/``. When the patches
are folded into the tree at a later release, the path must return to
``tests/cases/``.

Release 1.4
-----------

Release 1.4 mends the split of a snapshot pair by a ``SNAP_CMD`` clear and the
dependence of a ``TAP`` or ``LEVEL`` write on its cycle in a gap (Interface,
the ``SNAP_CMD`` row and section "Adaptation"). The bench and model changes
are ``eco/1.4/02_bench_pair_clear_gap_write.patch`` and
``eco/1.4/03_model_gap_write.patch``, applied after the 1.1 patches and the
RTL mend by ``make fix-src``. Both benches read their cases from
``build/fix/src/tests/cases/``.

The model takes a ``TAP`` or ``LEVEL`` write in a cycle without a word once
six words have been accepted: the write replaces ``A[m-5]`` after word ``m``,
and the model forms word ``m-1``'s correlations and the states after it
again. A case can ask for the snapshot record of each word (``s`` lines),
which the tile's bench then compares with ``snap_record`` with
``snap_capture`` held high. The cases ``gap_level`` (``LEVEL`` = 40) and
``gap_tap`` (``TAP1`` = 19) play a PRBS7 stream through a channel of main
cursor 14 and first post-cursor 5 without noise, words 0 to 29, a gap and
words 30 to 41. The other cases regenerate byte for byte, and the model's
unit tests pass, 31 of 31.

.. list-table::
   :header-rows: 1

   * - test
     - checks
   * - tile ``+test=gap_write``, also run by ``+test=gaps``
     - both cases with the write in every cycle of gaps of 1, 3 and 6 cycles
       (20 plays), every word's errors, lock, code and snapshot record and the
       final register reads against the model
   * - top ``+test=snap_clear``
     - timer captures at ``SNAP_INTERVAL`` 2 and 3 with a clear 0 to 15 APB
       cycles after the start, then every ``SNAP_WPTR`` even at rest, and
       pairs 0, 1 and the last of each SRAM in lane order with one stamp a
       pair and one interval between captures

On the release 1.1 RTL every gap-write placement but the last cycle of the gap
fails (the ``LEVEL`` case first differs in ``snap_record``, h[1] 0b against
0a, the ``TAP1`` case in the error count, 7 against 0), and 17 of the 32
clears fail, exactly those that met an entry's first record. On the mended
RTL both tests and the whole regression of both levels pass, in two and four
states.

``snap_clear`` gives the lanes no words, since captures do not need them. A
clear between a pair's two writes with the second write held off by a
snapshot read cannot be reached from one APB master and is not tested. The
top's whole bench now runs about 42 s in two states, near the 40 s that
sign-off advises.
