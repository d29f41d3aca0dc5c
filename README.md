# Bistort-DQE

Bistort-DQE is an eight-state dependent-quantization trellis engine for a video
encoder. For each transform block of up to 32x32 coefficients it chooses the
quantized levels along reverse scan with a trellis that switches between two
scalar quantizers by level parity, with rates taken from contexts that follow each
surviving path's neighbor template. The last position and the skipped 4x4 groups
are chosen inside the trellis. It is one flat block, `bistort_dqe`, on ASAP7 at
1.1 GHz (909 ps at SS, 0.63 V, 100 C, 5% OCV), with two trellis lanes
(`LANES = 2`) and eight SRAM macros.

![Routed layout](doc/layout.png)

The picture shows the final layout of the second whole sign-off run (commit 4c233ef): the L-shaped die of
232 x 232 um with the 116 x 116 um notch for the forward transform block in the
north-east, and the eight SRAM macros standing on the south edge.

**Status: every check passes, but no run has yet printed SIGNOFF PASS.** The
second whole sign-off run passed all 28 groups that apply and failed only on a
pending row (`bistort_dqe:record`) that had become stale once that same run wrote
`runs/signoff.csv`. The row and the pending file were then removed. A whole run
after that removal has not been made, so the block is not declared signed off.

## RTL freeze

The RTL is frozen at this commit. After freeze an RTL change needs a reason from a
report, a review or a failing test. The outline is fixed with it: a bounding box of
231.984 x 231.930 um, a notch of 115.992 x 116.100 um in the north-east corner, an
L-shaped core of 39,340 um2, and 65.5% utilization of that core after routing
(`make check_floorplan`). The open misses are in the layout, not in the RTL.

## Targets and results

Figures come from the second whole sign-off run (`runs/signoff_second_whole.rst`),
on the layout built by `make finish views` at commit 4c233ef, unless the row names
another source.

| Target (specification) | Result | Status |
|---|---|---|
| Core clock 909 ps at SS with OCV, setup | +27.3 ps worst slack (func, SS) | met |
| Hold at FF and SS, 8 ps uncertainty | +5.0 ps (FF), +14.2 ps (SS) | met |
| Scan shift at 100 MHz, setup and hold | +4.91 ns setup (SS), hold met at every corner | met |
| ACS loop in one cycle, no exception | +73.7 ps ACS path, +38.8 ps template-to-rate path at SS (`make loop_slack`, `runs/route_clean.rst`, earlier layout) | met |
| Lane cycles a 32x32 block, at most 1,400 | 1,190 (`FIGURE lane_block_cycles`, workload run) | met |
| Static IR drop, at most 3% per rail | 1.80% VDD, 1.85% VSS | met |
| Router DRC | 0 | met |
| DRC and LVS decks | passed (no class beyond a stock block's) | met |
| SLVT at most 32% of cells | 16.8% (`scripts/check_vt_mix.py` on the final netlist, clean CI run) | met |
| 16 balanced scan chains | 16 chains of 1,323 and 1,324 flops, shift simulation passes | met |
| About 80,000 placed instances | 118,901 placed cells at the smallest accepted lane count | see below |
| Coverage, 90% of lines and branches | 100% and 100% | met |
| Mutants, 26 of 30 and 14 of 20 | 96.7% and 95.0% caught | met |
| Equivalence of the last netlist | proved (sign-off run and `make equivalence`) | met |
| Starting utilization 62% of the L | 65.5% of the L-shaped core after routing | within the flow's tolerance |

`.ci/run` (`make ci`) passed from a clean clone of commit 4cef631 with an empty
home, in 12.7 minutes.

The lane count is the specification's sizing parameter (2 to 5). One lane
synthesizes to about 50,000 cells, so two lanes are the nearest to 80,000 placed
instances and the largest count that one sign-off run fits
(`runs/synth_four_lanes_first.rst`). The macro count follows as 3 x LANES + 2 = 8.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage groups,
the flow through detailed routing with its checks, the floorplan check, the early
sign-off on the placed design, and the project's own checks (`make own_checks`).

| Target | What it does |
|---|---|
| `make place`, `make route`, `make finish`, `make views` | Synthesis to placement, routing, GDS, hand-off views (LEF, Liberty at SS and FF, netlist, SPEF, SDC) in `build/` |
| `make own_checks` | Four-state reset simulation on RTL and final netlist, equivalence, scan shift through all chains, Vt mix |
| `make check_floorplan`, `make clock_tree`, `make loop_slack` | Floorplan and chain check, clock skew and insertion delay, ACS loop slack at SS and FF |
| `make signoff` | Everything from a clean checkout, then the whole sign-off run |
| `make -f tests/tb/Makefile run` | The top-level testbench, all eleven runs in Verilator |
| `tests/unit/run_lane.sh` | The lane's unit bench over every case |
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
| `rtl/` | Verilog, one module per file (`rtl/files.f`) |
| `model/` | Bit-exact reference model and case generator |
| `tests/` | Testbench, unit benches, generated cases, SRAM overwrite models, reset, scan and floorplan checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/`, `Makefile` | Layout scripts by stage and the project's checks |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `runs/` | Table of runs and a record of each run that decided something |

## Known limits

- No whole run has printed SIGNOFF PASS yet (above).
- The SRAM timing views are typical only, so paths through the macros are estimates,
  and the macros have no layout in the kit, so DRC and LVS take them as their LEF pins.
- The clamp of the start and skip candidates has faults that no result can show
  (an under-clamp or a reference one position off), which only the RTL's
  assertions and the model's bound checks cover (`tests/cases/README.rst`).
- Two mutants survive within the bars; `runs/signoff_first_whole.rst` gives why.
