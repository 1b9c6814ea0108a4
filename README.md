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

## Release 1.0

Release 1.0 is the commit whose message begins "Release 1.0". Its design,
flow and tests are those of commit 5f79cc9, which `make signoff` and
`make release` passed from an empty build folder (`runs/08_final_signoff.rst`,
`runs/10_release.rst`); the commits after it change only documents and
records. The hand-off set, built by `make signoff` (which ends with
`make views`) from a clean checkout:

- the tile: abstract (LEF), Liberty views at SS, TT and FF, GDS, routed
  netlist, SPEF and an SDC for each mode (`build/views/lane_tile`);
- the top: routed database and DEF, GDS with the tiles merged, routed netlist,
  SPEF and an SDC for each mode (`build/views/bert_top`);
- the drop maps of each rail at the virus workload (`doc/images/ir`);
- the memory BIST and scan simulations on the routed netlists
  (`runs/09_handoff_simulations.rst`).

`doc/integration.rst` lists every view with its source and caveats.

## Release 1.1

Release 1.1 adds the `CTLE_LIMIT` register at lane address 0x03, a window
(`code_min`, `code_max`) that adaptation keeps the CTLE code in
(`doc/interface.rst`, "Adaptation" and "Registers"). It is an engineering
change order on the routed 1.0 tile (`doc/integration.rst`, "Release 1.1"):
the RTL, model, case and testbench changes are patches in `eco/` on the frozen
sources, `make eco` brings the changed registers' input cones into the routed
1.0 database with every 1.0 cell locked, routes only the touched nets around
keep-outs that hold the top's routes clear, repairs and fills, and the top's
1.0 layout takes the 1.1 tile's GDS, netlist and views. Release 1.0 is
unchanged and still builds and signs off as released; its figures below stay
those of its own records.

Release 1.1 is signed off at both levels. One `make signoff` of commit
eadce4b in a fresh clone with an empty build folder, in one uninterrupted call
(`runs/12_release_1_1_signoff.rst`), gave SIGNOFF PASS for all four
configurations (`lane_tile` and `bert_top` of release 1.0, `lane_tile_eco`
and `bert_top_eco` of release 1.1), every own check and hand-off simulation
passed on both releases' layouts, the top's deck passed on the 1.1 layout with
two more draws of windows, and the views of both releases were written.
`signoff run --release` then passed on both 1.1 configurations on the same
layouts (SIGNOFF PASS with 29 and 31 checks, `record` and `lock` among them).
The commits after eadce4b change only documents and records, and every figure
in this section comes from that run.

| item | release 1.1 | source |
|---|---|---|
| patch | 12 changed and 8 new registers; 170 cone cells, 14 inverters and 8 flops on 231 nets of the 1.0 netlist | `reports/patch.rpt` of `make eco` |
| frozen against 1.0 | pins, pin order, outline unchanged; 198 cells added (goal at most 240), 114 removed (at most 130), 0 resized, 0 moved; 2,338 nets rerouted (at most 2,500): the 475 nets with changed pins and those around them whose 1.0 wire the restore pass could not put back | sign-off `frozen`, `goals` on lane_tile_eco |
| tile timing | setup +41.1 ps (SS, every mode), hold +6.1 ps (FF), against +42.4 and +5.9 ps in 1.0; every mode at SS, TT and FF met | sign-off `slack` on lane_tile_eco |
| tile clock | skew 25.2 ps (1.0: 24.4 ps); the 8 new flops on two leaf nets of `core_clk`, inserted into one of the four scan chains (868 flops each in 1.0, 876 in that chain now) | sign-off `clocks`, log of `make eco` |
| tile IR, power | 0.22% (1.54 mV) at 10.63 mW, as in 1.0 | sign-off `ir`, `power` |
| tile DRC, LVS, equivalence | pass; the 1.1 netlist proved equal to the patched RTL with all 163 points compared | sign-off `drc`, `lvs`, `equiv`, `rtl`; `make eco-equiv` |
| function | tile 12 runs, top 10 runs pass; mutants 29 of 30 at each level, 20 of 20 in control logic; every new run fails on the 1.0 RTL | sign-off `bench`, `mutants`; `doc/verification.rst` |
| top with the 1.1 tile | its own layout unchanged (no cell or net changed); setup +104.5 ps (1.0: +108.9, a tile scan output into a lockup latch), hold +8.6 ps, as in 1.0; every check passes, `levels` too | sign-off of bert_top_eco |
| own checks on 1.1 | all pass: flat setup +38.3 ps and hold +6.1 ps (1.0: +39.0, +5.9), boundary +101.4 / +22.6 ps, skew 25.2 ps in a tile and 36.7 ps tile to top, tile model within +1.54 ps, scan chains up to 876 (tile) and 2,115 (top), reset state, combined drop 1.42% in the tiles and 1.63% at SRAM 1 | `make eco-checks`, `make eco-handoff-sims` |
| clearance from the top | no added shape within spacing of a top shape; the top's `routing` check passed against the carved abstract | `make eco-clearance`, sign-off `routing` on bert_top_eco |

The hand-off set of release 1.1 (`make views`, `build/views_1.1`): the 1.1
tile's LEF (`lane_tile.lef`, the carved abstract, whose size and pins equal
1.0's and whose obstructions differ, so it does not equal 1.0's LEF byte for
byte), Liberty at SS, TT and FF, GDS, routed netlist, SPEF and an SDC for each mode; the top's
1.0 database, DEF, netlist, SPEF and SDCs with the GDS that holds the 1.1
tile. Tests, coverage and mutants of the change are in
`doc/verification.rst`.

## Targets and results

Every figure comes from one `make signoff` of commit 5f79cc9 from an empty
build folder (`runs/08_final_signoff.rst`): the sign-off runs of both levels,
whose figures are in `runs/signoff.csv` (written again by the `make signoff`
of eadce4b, with the same figures for both 1.0 levels), and the project's own
checks named in the last column. The SRAM model is typical-only and derated by 10%, so figures
that rest on it are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 941 ps (1.0625 GHz), setup 28 ps and hold 8 ps of uncertainty, 5% OCV | tile: setup +42.4 ps, hold +5.9 ps; top: setup +108.9 ps, hold +8.6 ps, in every mode at SS, TT and FF | sign-off `slack` of each level |
| timing across the hierarchy | met in every mode at SS and FF | setup +39.0 ps, hold +5.9 ps (func, bist and shift); across the tile boundary +106.0 ps setup (SS) and +22.8 ps hold (FF) | `make check-flat-timing` |
| tile timing model | the top's view of a tile agrees with the tile's layout | views within +1.0 ps (setup) and +1.73 ps (hold) of flat timing, against bounds of 25 and 8 ps | `make check-tile-model` |
| modes | func, scan shift, memory BIST | tile func and shift, top func, bist and shift, all timed and met | sign-off `slack`, `sdc` |
| throughput | 32 UI per lane per cycle, 272 Gb/s | 32 UI per cycle (34.0 Gb/s) per tile; 256 UI per cycle, 272.05 Gb/s at the top | bench `test=workload`, sign-off `goals` |
| ADC input delay, CTLE output delay, APB | 330 ps, 380 ps, 5 ns each way | met with these budgets in func and bist | sign-off `sdc`, `slack` |
| skew in a tile | at most 80 ps | 24.4 ps (SS) | sign-off `clocks` on lane_tile |
| skew tile to top | at most 100 ps | 35.6 ps; tiles' mean arrival -2.3 to +8.7 ps (SS) and +0.5 to +8.4 ps (FF) from the top's registers, against 25 ps in the tile budgets | `make check-flat-timing` |
| SLVT share | at most 25% of cells | tile 10.1%, top 1.1% | `make check-layout-tile`, `check-layout-top` |
| static IR drop | 3% per rail at 1.25 times virus power; 0.5% tile and 1.9% top at virus power | tile 0.22% (1.54 mV at 10.6 mW); top 1.30% (9.11 mV at 117 mW, SRAMs at 3 mW each, an estimate); at 1.25 times, 1.42% in the tiles (top and tile together) and 1.63% at SRAM 1 | sign-off `ir` of each level, `make check-ir-combined` |
| tile outline | about 1:1.6 at 62% starting utilization; die at most 4,935 um2 | core 53.73 x 86.13 um (1:1.603), 61.8% at the start, 67.4% routed; die 55.89 x 88.29 um, 4,934.5 um2 | sign-off `goals`, `make check-layout-tile` |
| top floorplan | tiles in one row, channels at most 10 um, SRAMs and APB north; die at most 78,000 um2 | one row at R0, 9.77 um empty channels, die 530.50 x 147.03 um (77,999 um2), bumps 50 um in a checkerboard | sign-off `goals`, `make check-layout-top` |
| routing layers | tile M1 to M6, top to M7, M8 and M9 mesh | met | sign-off `routing`, `make check-layout-*` |
| cells | about 23,000 a tile, 12,000 at the top | tile 17,856 synthesized (three taps, nearest the estimate), 20,630 placed; top 13,395 synthesized, 19,158 placed | sign-off `size`, `runs/01_first_synthesis.rst` |
| DRC, LVS | ASAP7: no class of error beyond a stock block's | pass at both levels | sign-off `drc`, `lvs` |
| function | benches, coverage, mutants, equivalence | pass at both levels; mutants caught: tile 29 of 30, top 29 of 30, and 20 of 20 in control logic at both | sign-off `bench`, `coverage`, `mutants`, `equiv`, `rtl` |
| wide counters | counts past bit 31 | proved for every count and carry (k-induction) | `make formal` |
| bridge resets | no write lost or repeated, no read of another access's data | pass with ideal synchronizers and with random late settling (16 seeds) | bench `test=reset_*`, `make sim-settling` |
| scan | every chain shifts | tile 4 chains of 868, top 16 chains of 1,981 to 2,107; each length and one stuck flop per chain found on the routed netlists | `make check-scan`, `make handoff-sims` |
| memory BIST | March C- at speed, failure log, resumed runs | pass on the routed netlists: 4 cases, 31 failures logged once and in order over 4 resumed runs | `make handoff-sims` |
| reset | no control output unknown after reset | none, on RTL and routed netlists | `make check-reset-x` |

## Status

Release 1.0 is signed off at both levels: one `make signoff` of commit 5f79cc9
from an empty build folder gave SIGNOFF PASS for `lane_tile` and for
`bert_top` (including the tile's level), every one of the project's own checks
passed, and `signoff run --release` (`make release`) passed at both levels on
the same layouts. The `make signoff` runs of commits 22403fd and eadce4b
repeated both 1.0 verdicts, figures and checks. The RTL and testbenches of
release 1.0 are frozen (`doc/spec.rst`, "Tile outline").

Release 1.1 is signed off at both levels: the `make signoff` of commit
eadce4b from an empty build folder gave SIGNOFF PASS for `lane_tile_eco` and
`bert_top_eco` beside the two 1.0 verdicts, with every own check on both
releases, and `signoff run --release` passed on both 1.1 configurations
(`runs/12_release_1_1_signoff.rst`). No sign-off item is open, so the project
has no `signoff/pending`.

The sign-off `rtl` check leaves 87 of the tile's compare points (25 in
`u_lms_adapt.count`, 62 in `u_prbs_check`) to random cycles;
`make tile-equiv-routed` proves the routed 1.0 netlist equal to its RTL with
all of them compared (`doc/checks.rst`, "Equivalence of the routed tile"), and
`make eco-equiv` does the same for the 1.1 netlist. Both, and
`make tile-equiv-fault` with its planted fault, are part of `make signoff`.

What is still open or rests on an estimate:

- `fakeram_256x64` has a typical-only Liberty view, derated by 10%, and no
  layout in the PDK, so the SRAM paths, the SRAMs' 3 mW and the top's drop
  near them are estimates, and the top's GDS holds the SRAMs as empty cells.
- The DRC deck ran on a sample of windows at each level (36 of the tile's 54,
  162 of the top's 810), and markers of the rules that stock blocks also break
  are not judged. The 1.0 tile was also checked with two other draws of windows
  (`--seed 2` and `--seed 3`), which passed. On the 1.1 layout the top's deck
  passed with `--seed 2` and with `--seed 3`.
- Release 1.1: the specification does not give the reset values of `PA` and
  `IC`, what a `CTLE_CODE` write does to them, or the steps with
  `ADAPT_CTRL[4]` at 0; the model's reading of the first two is tested, the
  third is not. The top's testbench cannot time a register write to a core
  cycle, so a window write into a running stream and a `CTLE_CODE` write in
  the cycle of a step are tested at the tile only. The new flops lie just
  below the top band of the other lane registers, and the 1.1 abstract is a
  carved copy of the written one (`doc/integration.rst`, "Release 1.1").
  Further mutant draws left survivors in 1.0 logic (`doc/verification.rst`).
- Release 1.1 reroutes 2,338 nets, five times the 475 whose pins changed: the
  router moves the wires of neighbouring nets to make way, and the restore
  pass puts back only those whose 1.0 wire leaves the route clean
  (`runs/11_release_1_1.rst`, "Rerouted nets"). The top's setup margin is
  +104.5 ps against +108.9 ps in 1.0, on the same path (a tile scan output
  into a lockup latch), and the tile's output `ctle_code[0]` has 150.3 ps of
  output setup margin against 182.3 ps in 1.0.
- The top's setup margin fell from +119.6 to +108.9 ps when the tile's views
  were made to agree with its layout, which moved the tiles' clock about 9 ps
  later; the worst paths are the tiles' scan outputs into the top's lockup
  latches, which have 425 ps of time borrowing left. One further attempt to
  restore it failed (`runs/07_tile_views_extraction.rst`).
- The flow repairs hold also for capture at `scan_clk`, a mode that the
  specification does not list and that sign-off does not time; no test
  applies a capture pulse.
- The settling model delays a change by at most one cycle, and reads with side
  effects are not swept across a reset.
- The hand-off simulations run without timing, and the SRAM model offers only
  stuck-at faults.
- One mutant survives at each level, neither in control logic: the tile's
  loss-of-lock window sum of a verify word and SRAM 0's enable register stuck
  at 1, which changes only the macro's idle pins (`runs/08_final_signoff.rst`).

## Building

The flow needs the installed tools listed in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation, equivalence), OpenROAD, KLayout,
SymbiYosys with Z3, Verilator, the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`, and the machine's `signoff` command, which is the project's
sign-off. `build/` is created by the flow and is never committed.

| command | does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | model tests of both releases, counter proofs, settling sweeps, sign-off's function checks (lock, design, bench, coverage, mutants) at both levels of both releases, both flows through global placement with their checks, equivalence of the placed tile with the RTL, and `signoff run --early` on both levels |
| `make tile`, `make tile-views` | the tile from RTL to GDS, and its LEF and Liberty (SS, TT, FF) |
| `make top` | the top from RTL to GDS, with the tile's views and layout |
| `make signoff` | release 1.0 from a clean checkout to GDS, `signoff run --record` on each level, the project's own checks and hand-off simulations; then the release 1.1 change order, its views and equivalence proof, `signoff run --record` on both 1.1 configurations, the own checks and hand-off simulations on the 1.1 layouts, the top's deck with two more draws, and the views of both releases |
| `make views` | the hand-off views of release 1.0 under `build/views` and of release 1.1 under `build/views_1.1` |
| `make release` | `signoff run --release` on the four configurations |
| `make eco-src`, `make eco` | the patched sources under `build/eco/src`, and the 1.1 tile from the routed 1.0 tile |
| `make eco-views`, `make eco-top`, `make eco-equiv` | the 1.1 tile's views and carved abstract, the 1.0 top with the 1.1 tile merged, and the proof of the 1.1 netlist against the patched RTL |
| `make eco-checks`, `make eco-handoff-sims` | the own checks (with the clearance of the change from the top's routes) and hand-off simulations on the 1.1 layouts |
| `make model-test-eco` | the patched model's tests, and its cases generated again |
| `make tile-equiv-routed`, `make tile-equiv-fault` | the routed 1.0 tile netlist proved equal to its RTL, and the same with one inverted counter bit, which must fail |
| `make checks` | the project's own checks (`doc/checks.rst`) |
| `make handoff-sims` | memory BIST and scan on the routed netlists |
| `make formal`, `make formal-faults` | the counter proofs, and the same on planted faults, which must fail |
| `make sim-settling`, `make sim-settling-fault` | the bridge's reset sweeps with late-settling synchronizers, and on a bridge with two-stage toggles, which must fail |
| `make ir-images` | the committed drop maps, on one scale |
| `make cases`, `make model-test` | regenerate `tests/cases/` from the model, and test the model |

CI (`bash .ci/run`) passed on commit 6064ac6 from a clean clone with an empty
HOME in 20.8 minutes with nothing else running on the machine, and on commit
eadce4b in 29.0 minutes beside the routing and sign-off of `make signoff`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the tile (`rtl/lane`), the top (`rtl/top`) and the wrappers of clock gates, synchronizers and clock muxes (`rtl/lib`) |
| `tb/` | testbenches of both levels, the SRAM model with fault injection, the settling synchronizer model, the counter proofs (`tb/formal`) and the benches of the own checks |
| `eco/` | the release 1.1 change as patches on the frozen RTL, model, cases and testbenches, and the registers whose cones it changes |
| `model/`, `tests/cases/` | the word-level reference model and the cases it generates, and the planted faults of the counter proofs |
| `constraints/` | SDC of each level by mode (`func`, `bist`, `shift`) and the flow's own |
| `flow/`, `scripts/flow/` | the stage scripts and settings of each level, and their Python helpers |
| `signoff/` | sign-off configurations and locked limits |
| `scripts/checks/` | the project's own checks |
| `doc/` | specification, interface manual, integration notes, design review, checks |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the implementation tools |
