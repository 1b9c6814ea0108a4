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

Figures come from the layouts of commit 53b048b (top) and d063006 (tile), signed
off as recorded in commit 0fd28d6 (`runs/signoff.csv`), and from the project's
own checks named in the last column. `runs/` has the records of the runs. The SRAM model is typical-only and
derated by 10%, so figures that rest on it are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 941 ps (1.0625 GHz), setup 28 ps and hold 8 ps of uncertainty, 5% OCV | tile: setup +42.4 ps, hold +5.9 ps; top: setup +119.6 ps, hold +7.1 ps, in every mode at SS, TT and FF | sign-off `slack` of each level |
| timing across the hierarchy | met in every mode at SS and FF | setup +39.0 ps, hold +5.9 ps (func, bist and shift) | `make check-flat-timing` |
| modes | func, scan shift, memory BIST | tile func and shift, top func, bist and shift, all timed and met | sign-off `slack`, `sdc` |
| throughput | 32 UI per lane per cycle, 272 Gb/s | 32 UI per cycle (34.0 Gb/s) per tile; 256 UI per cycle, 272.05 Gb/s at the top | bench `test=workload`, sign-off `goals` |
| ADC input delay, CTLE output delay, APB | 330 ps, 380 ps, 5 ns each way | met with these budgets in func and bist | sign-off `sdc`, `slack` |
| skew in a tile | at most 80 ps | 24.4 ps (SS) | sign-off `clocks` on lane_tile |
| skew tile to top | at most 100 ps | 47.5 ps; tiles' mean arrival -2.8 to -13.3 ps (SS) and -0.6 to -5.1 ps (FF) from the top's registers, against 25 ps in the tile budgets | `make check-flat-timing` |
| SLVT share | at most 25% of cells | tile 10.1%, top 0.6% | `make check-layout-tile`, `check-layout-top` |
| static IR drop | 3% at 1.25 times virus power: 0.5% tile, 1.9% top at virus power | tile 0.22% (1.54 mV at 10.6 mW); top 1.30% (9.10 mV at 117 mW, SRAMs at 3 mW each, an estimate); 1.52% together, 1.90% at 1.25 times | sign-off `ir` of each level |
| tile outline | about 1:1.6 at 62% starting utilization | core 53.73 x 86.13 um (1:1.603), 61.8% at the start, 67.4% routed; die 55.89 x 88.29 um | `runs/01_first_synthesis.rst`, `make check-layout-tile` |
| top floorplan | tiles in one row, channels at most 10 um, SRAMs and APB north | one row at R0, 9.77 um empty channels, die 530.50 x 147.03 um, bumps 50 um in a checkerboard | `make check-layout-top` |
| routing layers | tile M1 to M6, top to M7, M8 and M9 mesh | met | sign-off `routing`, `make check-layout-*` |
| cells | about 23,000 a tile, 12,000 at the top | tile 17,856 synthesized (three taps, nearest the estimate), 20,630 placed; top 13,650 synthesized; 156,457 over both levels | sign-off `size`, `runs/01_first_synthesis.rst` |
| DRC, LVS | ASAP7: no class of error beyond a stock block's | pass at both levels | sign-off `drc`, `lvs` |
| function | benches, coverage, mutants, equivalence | pass at both levels; mutants caught: tile 29 of 30, top 28 of 30 (19 of 20 in control logic) | sign-off `bench`, `coverage`, `equiv`, `rtl`; `mutants` measured again at commit 5cd91b5 (`runs/06_final_signoff.rst`) |
| scan | every chain shifts | tile 4 chains of 868, top 16 chains through two tile chains each | `make check-scan` |
| reset | no control output unknown after reset | none, on RTL and final netlists | `make check-reset-x` |

## Status

Both levels are signed off: `signoff run` gave SIGNOFF PASS for `lane_tile`
(27 checks) and for `bert_top` (29 checks, including the tile's level), and the
project's own checks pass on the same layouts. no item is pending, so there is no `signoff/pending`.
The RTL is frozen (`doc/spec.rst`, "Tile outline").

What is still open or rests on an estimate:

- `fakeram_256x64` has a typical-only Liberty view, derated by 10%, and no
  layout in the kit, so the SRAM paths, the SRAMs' 3 mW and the top's drop are
  estimates, and the top's GDS holds the SRAMs as empty cells.
- The DRC deck ran on a sample of windows at each level (36 of 54 in the tile,
  162 of 810 at the top), and markers of the rules that stock blocks also break
  are not judged.
- Counter carries across bit 31 (design review R6) are not simulated, since
  they need 2^27 words. No test varies the synchronizers' settling time, so the
  bridge's reset ordering (design review C1) rests on its three-against-two
  stage construction and on the reset sweeps of the top bench.
- Surviving mutants: tile 1 of 30, top 2 of 30 and 1 of 20 in control
  logic, described with the reason no test reaches them in
  `runs/06_final_signoff.rst`.
- CI (`bash .ci/run`) took 12 minutes from a clean clone on an idle machine
  and 16 minutes on a loaded one, inside the 20-minute aim.

## Building

The flow needs the installed tools listed in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation, equivalence), the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, and the machine's `signoff` command,
which is the project's sign-off. `build/` is created by the flow and is never
committed.

| command | does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | model tests, sign-off's function checks (lock, design, bench, coverage, mutants) at both levels, both flows through global placement with their checks, equivalence of the placed tile with the RTL, and `signoff run --early` on both levels |
| `make tile`, `make tile-views` | the tile from RTL to GDS, and its LEF, Liberty (SS, TT, FF), netlist and SDC |
| `make top` | the top from RTL to GDS, with the tile's views and layout |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level and the project's own checks |
| `make checks` | the project's own checks (`doc/checks.rst`) |
| `make cases`, `make model-test` | regenerate `tests/cases/` from the model, and test the model |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the tile (`rtl/lane`), the top (`rtl/top`) and the wrappers of clock gates, synchronizers and clock muxes (`rtl/lib`) |
| `tb/` | testbenches of both levels, the SRAM model with fault injection, and the benches of the own checks |
| `model/`, `tests/cases/` | the word-level reference model and the cases it generates |
| `constraints/` | SDC of each level by mode (`func`, `bist`, `shift`) and the flow's own |
| `flow/`, `scripts/flow/` | the stage scripts and settings of each level, and their Python helpers |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `scripts/checks/` | the project's own checks |
| `doc/` | specification, interface manual, integration notes, design review, checks |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the implementation tools |
