# Barnstaple-DFE

Barnstaple-DFE is the adaptive DFE and CTLE tracker of an eight-lane
bit-error-rate tester's detector, built in the ASAP7 PDK for a 1.0625 GHz core
clock (941 ps). Each lane takes 32 six-bit ADC samples per cycle, resolves them
with a fully unrolled three-tap decision-feedback equalizer, adapts the taps,
the data level and the front end's 4-bit CTLE code by sign-sign LMS, and checks
the decisions against PRBS7, PRBS15 or PRBS31 with per-pattern error counts.
One lane tile (`lane_tile`) is hardened and placed eight times under the top
(`bert_top`), which holds the APB slave, configuration fan-out, error
aggregation, a snapshot recorder writing four 256x64 SRAMs, and their memory
BIST. The eight lanes carry 256 UI per cycle, 272 Gb/s.

![bert_top layout](doc/images/bert_top.png)

The picture shows the routed top (supply mesh left out): eight tiles in one row,
the SRAMs and APB logic in the north strip, ADC and CTLE pins along the south
edge.

## Targets and results

The figures are those of release 1.4, the newest, from its sign-off runs on
the layouts that commit 92a389c builds (`runs/16_release_1_4.rst`): SIGNOFF
PASS for `lane_tile_fix` and `bert_top_fix`, and again with `--release`. The
`make signoff` of commit 0ea36e4, from an empty build folder, rebuilt the
layouts of every release byte for byte equal to those and gave SIGNOFF PASS
for all ten configurations with the same recorded figures. Release 1.4
mends two faults of the RTL by change orders on the routed 1.3 layouts, so
figures that the change does not touch are release 1.3's. The
sign-off figures of every configuration are in `runs/signoff.csv`, which the
sign-off runs wrote. Release 1.0's own figures are in `runs/08_final_signoff.rst`,
release 1.1's in `runs/12_release_1_1_signoff.rst`, release 1.2's in
`runs/13_release_1_2.rst` and release 1.3's in `runs/15_release_1_3.rst`. The
SRAM model is typical-only and derated by 10%, so figures that rest on it are
estimates.

| target | specification | release 1.4 | source |
|---|---|---|---|
| core clock | 941 ps (1.0625 GHz), setup 28 ps and hold 8 ps of uncertainty, 5% OCV | tile: setup +41.5 ps, hold +6.2 ps; top: setup +104.8 ps, hold +11.1 ps; every mode at SS, TT and FF | sign-off `slack` of `lane_tile_fix` and `bert_top_fix` |
| capture | setup and hold met at SS, TT and FF at both levels and flat, the domain crossings and `scan_en` included | tile +5,477.7 / +6.2 ps, top +929.7 / +11.4 ps (setup at SS / hold at FF, the top's setup on the reset ports' 941 ps bound); flat +6.2 ps hold; APB to core tree +24.1 ps hold, core to APB +140.2 ps; `scan_en` to every scan flop and clock gate +4,605.8 ps setup (SS), +18.9 ps hold (FF) | sign-off `slack` in `capture`, `make check-flat-timing` in `make fix-checks` |
| snapshot pairs after a clear | lane `2m` at even records, pointers even at rest | met: 32 clears at intervals 2 and 3, 17 of them on an entry's first record | top bench `test=snap_clear` |
| register writes in a gap | one outcome, whatever the write's cycle in the gap | met: `LEVEL` and `TAP1` writes in every cycle of gaps of 1, 3 and 6 cycles, against the model | tile bench `test=gaps` (`test=gap_write`) |
| scan capture simulation | every scan flop captures 0 and 1 where its logic allows; the unloaded bits equal the RTL's | tile 128 patterns, 445,440 bits, 3,479 of 3,480 flops both values; top 155 patterns, 4,924,700 bits, 18,560 masked behind unknown SRAM reads, 31,881 of 31,892 flops both values; the rest fixed while resets are released; a planted inverted gate fails | `make sim-capture-netlist`, `make sim-capture-fault` in `make fix-handoff-sims` |
| change order against 1.3 | ports, placement, pins, pin order, outline and clock tree kept; goals on the change's size set from the patch before the runs | tile 1 cell added, 1 removed, 9 nets rerouted (goals 10, 2, 40); top 138 added, 82 removed, 347 nets rerouted (goals 150, 202, 400); no cell moved or resized at either level | sign-off `frozen`, `goals` of the 1.4 configurations |
| margins kept against 1.1 | tile setup at least +40 ps (SS), hold +5.9 ps (FF); top +100 and +8.0 ps; flat +35 and +5.9 ps | as above, in every mode; flat setup +38.7 ps, hold +6.2 ps | sign-off `goals`, `make check-flat-timing` in `make fix-checks` |
| leakage | (release 1.2) tile at least 30% below 1.1 | tile 0.01547 mW at TT, as 1.3 (1.1: 0.02937); top with the tiles 0.5193 mW at TT (1.3: 0.5193) | sign-off `power` |
| virus power and drop | not above 1.1's | tile 10.54 mW (1.1: 10.63), drop 0.220%; top 116.48 mW (1.1: 117.2), drop 1.300% (1.1: 1.303%); at 1.25 times, 1.41% in the tiles and 1.62% at SRAM 1 (1.1: 1.42% and 1.63%) | sign-off `power`, `ir`, `make check-ir-combined` |
| SLVT share | at most 25% of cells | tile 5.2%, top 0.4% | `make check-layout-*` |
| tile timing model | the top's view of a tile agrees with the tile's layout | views within +1.02 ps (setup) and +1.55 ps (hold) of flat timing, against 25 and 8 ps | `make check-tile-model` |
| skew | at most 80 ps in a tile, 100 ps tile to top | 25.1 ps in a tile (SS); 36.4 ps tile to top, tiles' mean offset within +9.3 ps (SS) and +8.7 ps (FF) against 25 ps | sign-off `clocks`, `make check-flat-timing` |
| throughput | 32 UI per lane per cycle, 272 Gb/s | 32 UI per cycle (34.0 Gb/s) per tile; 256 UI per cycle, 272.05 Gb/s at the top | bench `test=workload`, sign-off `goals` |
| ADC input delay, CTLE output delay, APB | 330 ps, 380 ps, 5 ns each way | met with these budgets in func and bist | sign-off `sdc`, `slack` |
| static IR drop | 3% per rail at 1.25 times virus power; 0.5% tile and 1.9% top at virus power | tile 0.22%, top 1.300% (SRAMs at 3 mW each, an estimate) | sign-off `ir` |
| tile outline | about 1:1.6 at 62% starting utilization; die at most 4,935 um2 | core 53.73 x 86.13 um, die 55.89 x 88.29 um (4,934.5 um2), 67.6% routed | sign-off `goals`, `make check-layout-tile` |
| top floorplan | tiles in one row, channels at most 10 um, SRAMs and APB north; die at most 78,000 um2 | one row at R0, 9.77 um empty channels, die 530.50 x 147.03 um (77,999 um2), bumps 50 um in a checkerboard | sign-off `goals`, `make check-layout-top` |
| routing layers | tile M1 to M6, top to M7, M8 and M9 mesh | met | sign-off `routing` |
| cells | about 23,000 a tile, 12,000 at the top; the synthesized netlist at most 34,500 and 18,000 (1.5 times) | tile 17,783 synthesized, 20,714 placed; top 13,859 synthesized, 19,214 placed; every earlier release within the bars too (at most 18,142 and 13,395) | sign-off `size` |
| DRC, LVS | ASAP7: no class of error beyond a stock block's | pass at both levels | sign-off `drc`, `lvs` |
| function | benches, coverage, mutants, equivalence | pass at both levels; mutants caught 29 of 30 at each level and 20 of 20 in control logic; the 1.4 tile netlist proved equal to the mended RTL, the top's matched by sign-off | sign-off `bench`, `coverage`, `mutants`, `equiv`, `rtl`; `make fix-equiv` |
| scan, BIST, reset | every chain shifts; March C- at speed; no control output unknown after reset | tile 4 chains of up to 876 flops, top 16 chains of up to 2,115, each length and one stuck flop a chain found on the routed 1.4 netlists; memory BIST passes on them; no control output unknown after reset | `make fix-checks`, `make fix-handoff-sims` |

## Status

Releases 1.0 to 1.4 are signed off at both levels. Release 1.4's runs, on
the layouts of commit 92a389c, gave SIGNOFF PASS for `lane_tile_fix` (28
checks, 14 minutes on six cores) and `bert_top_fix` (30 checks, 31 minutes on
ten), and `signoff run --release` passed on both (29 and 31
checks, `record` and `lock` among them). `make fix-equiv` proves the 1.4 tile
netlist equal to the mended RTL with every point compared, and every own
check and hand-off simulation passed on the 1.4 layouts (`make fix-checks`,
`make fix-handoff-sims`, `runs/16_release_1_4.rst`). `lock` and `size` passed
on all ten configurations with the restored size bars.

`make signoff` of commit 0ea36e4, in a fresh clone with an empty build
folder, ran in 3 h 20 min with exit 0 (`runs/16_release_1_4.rst`,
"`make signoff`"). It rebuilt releases 1.0 to 1.4 from the committed files,
every DEF of its layout stages byte for byte equal to those signed off,
and gave SIGNOFF PASS for all ten configurations; its `--record` left
`runs/signoff.csv` unchanged. The equivalence proofs, every own check and
hand-off simulation of each release, the top's deck with two more draws
and the views of all five releases passed in the same run, and so did
`signoff run --release` on both 1.4 configurations after it.
`signoff run --release` passed on the 1.3 configurations after the
`make signoff` of f04536d, and at ff7cfb8 on the 1.2 ones. The sign-off
`rtl` check leaves some of the tile's compare points to random cycles, and
`make tile-equiv-routed`, `make eco-equiv`, `make vt-equiv` and
`make fix-equiv` prove the routed tile netlists of releases 1.0 to 1.4 (1.3
keeps 1.2's) equal to their RTL with every point compared (`doc/checks.rst`,
"Equivalence of the routed tile"). No sign-off item is open, so the project
has no `signoff/pending`.

What is open or rests on an estimate:

- `fakeram_256x64` has a typical-only Liberty view, derated by 10%, and no
  layout in the PDK, so the SRAM paths, the SRAMs' 3 mW and the top's drop
  near them are estimates, and the top's GDS holds the SRAMs as empty cells.
- The DRC deck runs on a sample of windows at each level (36 of the tile's 54,
  162 of the top's 810), and markers of the rules that stock blocks also break
  are not judged. The 1.0 tile and the 1.1 top also passed with two other
  draws of windows (`--seed 2` and `--seed 3`), as did the 1.2 tile, and the
  1.2 top with `--seed 2`.
- The capture simulation runs without timing, takes each SRAM's read data
  from the netlist run (so the SRAM read is not checked on its own, and
  18,560 top bits of release 1.4 behind unknown reads are masked), checks the reset
  synchronizers outside the chains only at 1, and compares no primary output.
  Only the tile has a planted capture fault. No ATPG pattern set, stuck-at
  coverage figure or at-speed logic test exists.
- The tile's Liberty views are written in `func` and carry no arc on
  `scan_en`, so the top's sign-off in `capture` does not time `scan_en` into
  the tiles, and the tile-model check is not run in `capture` (it stopped on a
  timer error there). Flat timing alone covers those paths
  (`runs/15_release_1_3.rst`).
- Release 1.1 reroutes 2,338 nets, five times the 475 whose pins changed,
  because the router moves neighbouring wires and the restore pass puts back
  only those whose 1.0 wire leaves the route clean (`runs/11_release_1_1.rst`).
- No case turns CTLE adaptation off between words. The top's bench cannot
  time a register write to a core cycle, so such writes are tested at the
  tile only. No test writes `TAP` or `LEVEL` in the cycle before the first
  word after reset: the lane bench leaves two idle cycles after each write.
  The outcome that `doc/interface.rst` ("Adaptation") states for that cycle
  was read from the RTL and seen only in a probe of the threshold copies.
- Release 1.2 keeps no synchronizer flop at its flavour by rule (all are RVT
  and none changed), its later sessions do not time the modes before them
  again (sign-off does), and its restore passes read at most 1,000 paths
  (Design review, row E2). The tile's views move by up to 0.7 ps against
  1.1's.
- The top's setup margin is +104.5 ps in 1.1, +104.6 ps in 1.2 and 1.3 and
  +104.8 ps in 1.4, against +108.9 ps in 1.0, on a tile scan output into a
  lockup latch, which has 425 ps of time borrowing left.
- Release 1.4's snapshot test gives the lanes no words, and cannot hold off an
  entry's second record while a clear arrives (only a snapshot read does that,
  and one APB master cannot clear in the same cycle). The top's bench runs
  about 42 s in two states, near the 40 s that sign-off advises. The change
  order's repair at the top added 19 buffers on the reset tree and 16 hold
  buffers to keep the +100 ps margin, and three nets of the tile and two of
  the top that the change leaves alone kept the routes that the router gave
  them.
- The settling model delays a change by at most one cycle, and reads with
  side effects are not swept across a reset. The hand-off simulations run
  without timing, and the SRAM model offers only stuck-at faults.
- One mutant survives at each level, neither in control logic
  (`runs/08_final_signoff.rst`), and further draws left survivors in 1.0
  logic (`doc/verification.rst`).

## Releases

Release 1.0 is the commit whose message begins "Release 1.0" (design, flow
and tests of commit 5f79cc9). Its hand-off set (`make views`, `build/views`)
holds the tile's abstract, Liberty at SS, TT and FF, GDS, routed netlist, SPEF
and an SDC a mode, and the top's routed database, DEF, GDS with the tiles,
netlist, SPEF and SDCs (`doc/integration.rst`, "Hand-off views").

Release 1.1 adds the `CTLE_LIMIT` register (`doc/interface.rst`,
"Adaptation"), made as an engineering change order on the routed 1.0 tile:
patches in `eco/`, `make eco` on the 1.0 database, and the 1.0 top with the
1.1 tile (`doc/integration.rst`, "Release 1.1"; `build/views_1.1`).

Release 1.2 gives back leakage on the routed 1.1 databases: cells of both
levels take a higher-threshold twin of their master where slack allows, and no
cell moves and no wire changes (`make vt`; `doc/integration.rst`, "Release
1.2"; `build/views_1.2`). Its RTL, model and tests are release 1.1's.

Release 1.3 signs off the capture cycle of a scan test: a `capture` mode at
both levels and in flat timing, and a capture simulation on the routed
netlists against the 1.1 RTL. The routed 1.2 layouts met it unchanged, so
release 1.3 is those layouts, frozen whole against them
(`signoff/lane_tile_scan.toml`, `signoff/bert_top_scan.toml`;
`doc/integration.rst`, "Release 1.3"; `build/views_1.3`, which adds each
level's capture SDC).

Release 1.4 mends two faults of the RTL: a `SNAP_CMD` clear no longer splits
an entry's pair of records, and a `TAP` or `LEVEL` write in a gap between
words has one outcome whatever its cycle (`doc/interface.rst`, the
`SNAP_CMD` row and "Adaptation"). It is made as release 1.1 was: patches in
`eco/1.4` with the registers each level's change alters, applied after the
1.1 patches to a copy under `build/fix/src`, and a change order on the routed
1.3 database of each level, the top with the 1.4 tile's views
(`make fix`; `doc/integration.rst`, "Release 1.4"; `build/views_1.4`). The
change-order scripts of release 1.1 (`flow/lane_tile/eco.tcl`,
`mk/eco.mk`) stay in the build, since releases 1.1 to 1.4 are built from it.

## Building

The flow needs the installed tools listed in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation, equivalence), OpenROAD, KLayout,
SymbiYosys with Z3, Verilator, the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`, and the machine's `signoff` command, which is the project's
sign-off. `build/` is created by the flow and is never committed.

| command | does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | model tests of releases 1.0, 1.1 and 1.4, counter proofs, settling sweeps, sign-off's function checks (lock, design, bench, coverage, mutants) at both levels of releases 1.0 and 1.4, the tile's flow to its routed views (which the top's flow reads) and the top's through global placement, with their checks, equivalence of the placed tile with the RTL, and `signoff run --early` on both levels |
| `make tile`, `make tile-views` | the tile from RTL to GDS, and its LEF and Liberty (SS, TT, FF) |
| `make top` | the top from RTL to GDS, with the tile's views and layout |
| `make signoff` | every release from a clean checkout: release 1.0 to GDS, the 1.1 change order, the 1.2 threshold recovery, the 1.3 capture sign-off on the 1.2 layouts and the 1.4 change orders, `signoff run --record` on all ten configurations, the equivalence proofs, the project's own checks and hand-off simulations on each release's layouts (the capture simulation on 1.3's and 1.4's), the top's deck on the 1.1 layout with two more draws, and the views of every release; independent levels and releases run side by side (three recipes at a time, each sign-off run on five cores; each later top's run follows its own tile's run, from the earlier top's database that a run of the `placement` check alone exports); 3 h 20 min on this machine at commit 0ea36e4 |
| `make views` | the hand-off views of release 1.0 under `build/views`, of 1.1 under `build/views_1.1`, of 1.2 under `build/views_1.2`, of 1.3 under `build/views_1.3` and of 1.4 under `build/views_1.4` |
| `make release` | `signoff run --release` on the ten configurations |
| `make eco-src`, `make eco` | the patched sources under `build/eco/src`, and the 1.1 tile from the routed 1.0 tile |
| `make eco-views`, `make eco-top`, `make eco-equiv` | the 1.1 tile's views and carved abstract, the 1.0 top with the 1.1 tile merged, and the proof of the 1.1 netlist against the patched RTL |
| `make eco-checks`, `make eco-handoff-sims` | the own checks (with the clearance of the change from the top's routes) and hand-off simulations on the 1.1 layouts |
| `make vt`, `make vt-views`, `make vt-equiv` | the 1.2 tile and top from the routed 1.1 databases, the 1.2 tile's views with their comparison against 1.1's, and the proof of the 1.2 tile netlist against the 1.1 RTL |
| `make vt-checks`, `make vt-handoff-sims` | the own checks (with the pair, leakage and metal comparisons and their planted faults) and hand-off simulations on the 1.2 layouts |
| `make scan-checks`, `make scan-handoff-sims` | the own checks with flat timing in `capture`, and the hand-off simulations with the capture simulation and its planted fault, on the 1.3 sign-off runs |
| `make sim-capture-netlist`, `make sim-capture-fault` | the scan capture on the routed netlists of both levels against the 1.1 RTL, and on a tile with one inverted gate output, which must fail |
| `make fix-src`, `make fix`, `make fix-tile-views`, `make fix-equiv` | the sources of release 1.4 under `build/fix/src`, the 1.4 tile and top from the routed 1.3 databases, the 1.4 tile's views and carved abstract, and the proof of the 1.4 tile netlist against the mended RTL |
| `make fix-checks`, `make fix-handoff-sims` | the own checks (with the clearance of the tile's change from the top's shapes and its planted fault) and the hand-off simulations with the capture simulation, on the 1.4 sign-off runs |
| `make model-test-fix` | the mended model's tests, and its cases generated again |
| `make vt-kept` | the tile's SLVT cells left in 1.2, by the endpoint of the worst path through them |
| `make model-test-eco` | the patched model's tests, and its cases generated again |
| `make tile-equiv-routed`, `make tile-equiv-fault` | the routed 1.0 tile netlist proved equal to its RTL, and the same with one inverted counter bit, which must fail |
| `make checks` | the project's own checks (`doc/checks.rst`) |
| `make handoff-sims` | memory BIST and scan on the routed netlists |
| `make formal`, `make formal-faults` | the counter proofs, and the same on planted faults, which must fail |
| `make sim-settling`, `make sim-settling-fault` | the bridge's reset sweeps with late-settling synchronizers, and on a bridge with two-stage toggles, which must fail |
| `make ir-images` | the committed drop maps, on one scale |
| `make cases`, `make model-test` | regenerate `tests/cases/` from the model, and test the model |

CI (`bash .ci/run`) passed on commit a2b4c23 from a clean clone with an empty
HOME in about 17 minutes (22:22:52 to 22:39:59 UTC by the clone's and the
log's time stamps), with the function checks of releases 1.0 and 1.4 and the
mended model's tests; on commit 11c667f it took 16.1 minutes (964 s) with
nothing else running on the machine (891 s on 62d90f2); it
took 19.7 minutes on commit bebdbf5, when it ran release 1.1's function
checks in place of 1.4's.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the tile (`rtl/lane`), the top (`rtl/top`) and the wrappers of clock gates, synchronizers and clock muxes (`rtl/lib`) |
| `tb/` | testbenches of both levels, the SRAM model with fault injection, the settling synchronizer model, the counter proofs (`tb/formal`) and the benches of the own checks |
| `eco/` | the release 1.1 change as patches on the frozen RTL, model, cases and testbenches, and the registers whose cones it changes, locked like `rtl/` and `tb/`; in `eco/1.4` the release 1.4 change, with a register list a level |
| `model/`, `tests/cases/` | the word-level reference model and the cases it generates, and the planted faults of the counter proofs |
| `constraints/` | SDC of each level by mode (`func`, `bist`, `shift`, `capture`) and the flow's own |
| `flow/`, `scripts/flow/` | the stage scripts and settings of each level, and their Python helpers |
| `signoff/` | sign-off configurations and locked limits |
| `scripts/checks/` | the project's own checks |
| `doc/` | specification, interface manual, integration notes, design review, checks |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the implementation tools |
