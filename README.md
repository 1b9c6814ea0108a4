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

## Release 1.1 (in progress, not signed off)

Release 1.1 adds the `CTLE_LIMIT` register at lane address 0x03, a window
(`code_min`, `code_max`) that adaptation keeps the CTLE code in
(`doc/interface.rst`, "Adaptation" and "Registers"). It is made as an
engineering change order on the routed 1.0 tile (`doc/integration.rst`,
"Release 1.1"), with the RTL change as a patch in `eco/` on the frozen
sources. Release 1.0 is unchanged, and every figure in this README is still
release 1.0's. The state at the latest commit:

- Done: the specification; the RTL patch (`eco/01_rtl_ctle_limit.patch`,
  8 new flops, comparisons with the window in place of 0 and 15); the change
  order stage (`make eco`), whose first run on the 1.0 tile added 196 cells,
  removed 114, routed the touched nets again and ended at +30.5 ps setup in
  the flow's SS check against +31.0 ps for release 1.0 at the same stage; the
  design descriptions and sign-off configurations of the 1.1 tile and of the
  top with it (`signoff/lane_tile_eco.toml`, `signoff/bert_top_eco.toml`), which
  include the locked limits. The rules for the 1.1 tile's views
  (`make eco-views`) and for the top's 1.0 layout with the 1.1 tile merged
  (`make eco-top`) are written but have not been run. A first `frozen` check of the 1.1 tile (sign-off run with
  `--only frozen`) found pins, pin order and outline unchanged, and 114 removed
  and 3 moved 1.0 cells, and 8 new flops on the clock tree; the stage now keeps
  the 1.0 cells locked through its repair, which has not been run again.
- Open: the model, case and testbench patches of the change (the 1.0 bench
  fails the patched RTL only where it expects 0x03 to read 0: tile
  `test=regs` and `test=reset`, top `test=lanes`); the `except` list and
  goals of the `frozen` tables; equivalence of the 1.1 netlist with the
  patched RTL; the views of the 1.1 tile and the check that its LEF equals
  1.0's; `signoff run` of both 1.1 configurations, the own checks on them,
  the top's DRC with `--seed 2` and `--seed 3`, CI's function checks of the
  patched RTL, and the release 1.1 record. The sign-off `rtl` check of the
  1.0 tile leaves 87 of 10,504 compare points (25 in `u_lms_adapt.count`,
  62 in `u_prbs_check`) on 20,000 random cycles. `make tile-equiv-routed`
  proves the routed 1.0 netlist equal to the RTL with every register point
  compared, those 87 included (`doc/checks.rst`, "Equivalence of the routed
  tile"); it was run on the 1.0 layout, and is not yet part of
  `make signoff` or CI.

## Targets and results

Every figure comes from one `make signoff` of commit 5f79cc9 from an empty
build folder (`runs/08_final_signoff.rst`): the sign-off runs of both levels,
whose figures are in `runs/signoff.csv`, and the project's own checks named in
the last column. The SRAM model is typical-only and derated by 10%, so figures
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

Both levels are signed off: one `make signoff` of commit 5f79cc9 from an
empty build folder gave SIGNOFF PASS for `lane_tile` and for `bert_top`
(including the tile's level), and every one of the project's own checks
passed. `signoff run --release` (`make release`) gave SIGNOFF PASS at both levels on
the same layouts. No item is pending, so
there is no `signoff/pending`. The RTL is frozen (`doc/spec.rst`, "Tile
outline").

What is still open or rests on an estimate:

- `fakeram_256x64` has a typical-only Liberty view, derated by 10%, and no
  layout in the PDK, so the SRAM paths, the SRAMs' 3 mW and the top's drop
  near them are estimates, and the top's GDS holds the SRAMs as empty cells.
- The DRC deck ran on a sample of windows at each level (36 of the tile's 54,
  162 of the top's 810), and markers of the rules that stock blocks also break
  are not judged. The tile was also checked with two other draws of windows
  (`--seed 2` and `--seed 3`), which passed.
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
| `make ci` | model tests, counter proofs, settling sweeps, sign-off's function checks (lock, design, bench, coverage, mutants) at both levels, both flows through global placement with their checks, equivalence of the placed tile with the RTL, and `signoff run --early` on both levels |
| `make tile`, `make tile-views` | the tile from RTL to GDS, and its LEF and Liberty (SS, TT, FF) |
| `make top` | the top from RTL to GDS, with the tile's views and layout |
| `make signoff` | every level from a clean checkout to GDS, `signoff run --record` on each level, the project's own checks, the hand-off simulations and the views |
| `make views` | the hand-off views of both levels under `build/views` |
| `make release` | `signoff run --release` on both levels |
| `make checks` | the project's own checks (`doc/checks.rst`) |
| `make handoff-sims` | memory BIST and scan on the routed netlists |
| `make formal`, `make formal-faults` | the counter proofs, and the same on planted faults, which must fail |
| `make sim-settling`, `make sim-settling-fault` | the bridge's reset sweeps with late-settling synchronizers, and on a bridge with two-stage toggles, which must fail |
| `make ir-images` | the committed drop maps, on one scale |
| `make cases`, `make model-test` | regenerate `tests/cases/` from the model, and test the model |

CI (`bash .ci/run`) took 10.5 minutes on commit 5f79cc9, from a clean clone
with an empty HOME, on a machine that ran `make signoff` at the same time.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the tile (`rtl/lane`), the top (`rtl/top`) and the wrappers of clock gates, synchronizers and clock muxes (`rtl/lib`) |
| `tb/` | testbenches of both levels, the SRAM model with fault injection, the settling synchronizer model, the counter proofs (`tb/formal`) and the benches of the own checks |
| `model/`, `tests/cases/` | the word-level reference model and the cases it generates, and the planted faults of the counter proofs |
| `constraints/` | SDC of each level by mode (`func`, `bist`, `shift`) and the flow's own |
| `flow/`, `scripts/flow/` | the stage scripts and settings of each level, and their Python helpers |
| `signoff/` | sign-off configurations and locked limits |
| `scripts/checks/` | the project's own checks |
| `doc/` | specification, interface manual, integration notes, design review, checks |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the implementation tools |
