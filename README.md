# Bistort-DQE

Bistort-DQE is an eight-state dependent-quantization trellis engine for a video
encoder. For each transform block of up to 32x32 coefficients it chooses the
quantized levels along reverse scan with a trellis that switches between two
scalar quantizers by level parity, with rates taken from contexts that follow each
surviving path's neighbor template. The last position and the skipped 4x4 groups
are chosen inside the trellis. It is one flat block, `bistort_dqe`, on ASAP7 at
1.1 GHz (909 ps at SS, 0.63 V, 100 C, 5% OCV), with two trellis lanes
(`LANES = 2`) and eight SRAM macros.

![Placement by unit](doc/layout.png)

The picture shows the placement of the third whole sign-off run's layout (commit
6c17b4a), drawn by `make picture`: the L-shaped die of 232 x 232 um with the
116 x 116 um notch for the forward transform block in the north-east, cells
coloured by unit, and the eight SRAM macros labelled by role. Registers and clock
gates take their unit from their names. Unnamed logic cells take the unit of the
registers that they drive. The routed view is `doc/layout_routed.png`.

**Status: signed off, released as 1.0.** The third whole sign-off run printed
SIGNOFF PASS on the layout of commit 6c17b4a and wrote the record
(`runs/signoff_third_whole.rst`). A fresh-clone `make signoff` of commit fa18ccb and
the release run on commit 09256c7 printed SIGNOFF PASS as well, with every figure
equal to the record (Release 1.0 below).

## RTL freeze

The RTL was frozen at commit 8a97bf2 with the outline. One change was made after
freeze, with the clock gating report as its reason: the traceback units gained four
clock gates (`runs/closure_findings.rst`). The outline is fixed: a bounding box of
231.984 x 231.930 um (the locked goal of at most 53,805 um2), a notch of
115.992 x 116.100 um in the north-east corner, and an L-shaped core of 39,340 um2.

## Targets and results

Figures come from the third whole sign-off run (`runs/signoff_third_whole.rst`),
on the layout that `make finish views` built at commit 6c17b4a, unless the row
names another source.

| Target (specification) | Result | Status |
|---|---|---|
| Core clock 909 ps at SS with OCV, setup | +28.5 ps worst slack (func, SS) | met |
| Hold at FF and SS, 8 ps uncertainty | +4.5 ps (FF), +14.9 ps (SS) | met |
| Scan shift at 100 MHz, setup and hold, both clocks in phase | +4.88 ns setup (SS); chain 0's lockup step +4.90 ns hold (FF) | met |
| ACS loop in one cycle, no exception | +65.6 ps ACS, +43.5 ps template-to-rate at SS (`make loop_slack`) | met |
| Lane cycles a 32x32 block, at most 1,400 | 1,190 (`FIGURE lane_block_cycles`, workload run) | met |
| Static IR drop, at most 3% per rail | 1.80% VDD, 1.80% VSS (12.6 mV each) | met |
| Router DRC | 0 | met |
| DRC and LVS decks | passed (no class beyond a stock block's) | met |
| SLVT at most 32% of cells | 16.1% of 119,879 cells (`make vt_mix_report`, taps and macros left out) | met |
| 16 balanced scan chains | 16 chains of 1,323 and 1,324 flops, shift simulation passes | met |
| About 80,000 placed instances | 119,879 placed cells at the smallest accepted lane count | see below |
| Starting utilization 62% of the L | 62.0% at the start of placement, 65.7% after routing (`make utilization`) | met |
| Die area, at most 53,805 um2 | 53,804 um2 | met |
| Coverage, 90% of lines and branches | 100% and 100% | met |
| Mutants, 26 of 30 and 14 of 20 | 96.7% and 90.0% caught | met |
| Equivalence of the last netlist | proved (sign-off and `make equivalence`) | met |
| Power at the workload | 70.4 mW at TT (macros 57.7 mW, clock tree 3.2 mW) (macros from their typical view, an estimate) | reported |

The lane count is the specification's sizing parameter (2 to 5). One lane
synthesizes to about 50,000 cells, so two lanes are the nearest to 80,000 placed
instances and the largest count that one sign-off run fits
(`runs/synth_four_lanes_first.rst`). The macro count follows as 3 x LANES + 2 = 8.

`.ci/run` (`make ci`) passed from a fresh clone of commit 09256c7 with a private
empty home in 16.3 minutes. The commits after it change only this README and the
release record.

The sign-off groups that do not apply, with the report's reasons: `antenna` (the
kit has no antenna rules), `frozen` (the configuration freezes nothing, since no
ECO was made) and `levels` (no macro is a hardened block, the block is one flat
level).

## Release 1.0

Release 1.0 is tagged `v1.0`. The release run was made on commit 09256c7, and the
tagged commit adds only this section and the release record to it.

From a fresh clone of commit fa18ccb with an empty `build/`, `make signoff`
rebuilt every result, ran the project's own checks and the whole sign-off
(`runs/release_1_0.rst`):

    SIGNOFF PASS bistort_dqe: 30 passed; not applicable: lock, frozen, antenna, levels

On commit 09256c7, on the build of the third whole run (whose final DEF and views
are byte-equal to the fresh clone's), `signoff run signoff/bistort_dqe.toml
--release` printed:

    SIGNOFF PASS bistort_dqe: 31 passed; not applicable: frozen, antenna, levels

The targets table above gives the third whole run's figures, which the fresh
clone's run repeated exactly (record check 16 of 16). The fresh clone has no locked
folder beside it, so its lock check did not apply; the third whole run and the
release run compared the lock.

| Hand-off item | Where it is |
|---|---|
| GDS, with the kit's cell layouts merged (the SRAMs are empty cells, as the kit provides them) | `build/final/bistort_dqe.gds`, by `make finish` |
| Abstract (LEF), obstructions cut back to the L | `views/bistort_dqe.lef` (committed), `build/views/bistort_dqe.lef` |
| Liberty timing models at SS and FF | `views/bistort_dqe_SS.lib`, `views/bistort_dqe_FF.lib` (committed), `build/views/` |
| Final netlist, SPEF | `build/views/bistort_dqe.v`, `build/views/bistort_dqe.spef`, by `make views` |
| Constraints of each mode, every value resolved | `build/views/bistort_dqe_func.sdc`, `build/views/bistort_dqe_shift.sdc` |
| Vt mix report | `build/reports/vt_mix.txt`, by `make vt_mix_report` |
| ACS loop slack report | `build/reports/loop_slack.txt`, by `make loop_slack` |
| Clock gating and power split | `build/reports/clock_gating.txt`, by `make clock_gating_report` |
| Integration notes and pin table | `doc/integration.rst`, `doc/pins.rst` |

GDS, netlist and SPEF stay out of the repository. Their sizes and SHA-256 sums
from the release build are in `runs/release_1_0.rst`.

What stays open is listed under Known limits.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage groups,
the flow through detailed routing with its checks, the floorplan check, the early
sign-off on the placed design, and the project's own checks (`make own_checks`).

| Target | What it does |
|---|---|
| `make place`, `make route`, `make finish`, `make views` | Synthesis to placement, routing, GDS, hand-off views in `build/` |
| `make release_views` | Copies the LEF and both Liberty views to `views/`, which sign-off compares with fresh ones |
| `make own_checks` | Four-state reset simulation on RTL and final netlist, equivalence, scan shift through all chains, shift-mode hold exceptions, clamp constant, lane and traceback unit benches, Vt mix |
| `make check_floorplan`, `make utilization` | Floorplan and chain check, utilization at the start of placement and after routing |
| `make clock_tree`, `make loop_slack`, `make shift_holds` | Skew against the plan's budgets, ACS loop slack by lane and state at SS and FF, proof of the shift-mode hold exceptions |
| `make vt_mix_report`, `make clock_gating_report` | Vt mix by unit, clock gating by unit and the workload's power split (after a sign-off run, whose activity it reads), in `build/reports/` |
| `make picture`, `make pin_table` | The layout pictures and the integration notes' pin table, from the final DEF |
| `make signoff` | Everything from a clean checkout, then the whole sign-off run |
| `make -f tests/tb/Makefile run` | The top-level testbench, all eleven runs in Verilator |
| `tests/unit/run_lane.sh`, `tests/unit/run_traceback.sh` | The lane's and the traceback's unit benches |
| `python3 model/test_model.py`, `python3 model/bounds.py` | Reference model checks and the compare-window bounds |

The project needs the `signoff` command, which is the sign-off of record, and the
synthesis, layout, simulation and equivalence programs named in
`tools/README.rst`. Everything that names them is in `tools/`. Verilator, Python 3
and KLayout are used as installed. `build/` can be a link to a folder elsewhere.

## Contents

| Path | Contents |
|---|---|
| `doc/plan.rst` | The specification: function bit for bit, widths and compare bounds, clocking, floorplan |
| `doc/interface.rst` | Ports, header and summary layouts, registers, request ordering, resets |
| `doc/design_review.rst` | Review findings with their fixes and covering tests |
| `doc/integration.rst`, `doc/pins.rst` | Integration notes for the chip team, with the generated pin table |
| `views/` | Committed abstract and timing views (generated by `make views`, copied by `make release_views`) |
| `rtl/` | Verilog, one module per file (`rtl/files.f`) |
| `model/` | Bit-exact reference model and case generator |
| `tests/` | Testbench, unit benches, generated cases, SRAM overwrite models, reset, scan and floorplan checks, planted faults (`tests/faults/`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/`, `Makefile` | Layout scripts by stage and the project's checks |
| `signoff/` | Sign-off configuration, locked limits, planted faults |
| `runs/` | Table of runs and a record of each run that decided something |

## Known limits

- The SRAM timing views are typical only, so paths through the macros and their
  power are estimates, and the macros have no layout in the kit, so DRC and LVS
  take them as their LEF pins.
- The clamp of the start and skip candidates has faults that no result can show
  (an under-clamp, a reference one position off, or a K of 2^21, since every
  ordinary candidate lies within 786,429 of the reference). The RTL's assertions,
  the model's bound checks and `tests/test_clamp_constant.py` cover them.
- Two mutants survive within the bars; `runs/signoff_first_whole.rst` gives why.
- The global skew of `clk` at SS is 97.7 ps against the flow's limit of 100 ps.
  Every local budget holds with margin (`runs/closure_findings.rst`).
- Hold at FF is +4.5 ps, on paths with no logic (ports, SRAM write data, scan links).
