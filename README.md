# Bistort-DQE

Bistort-DQE is an eight-state dependent-quantization trellis engine for a video
encoder. For each transform block of up to 32x32 coefficients it chooses the
quantized levels along reverse scan with a trellis that switches between two
scalar quantizers by level parity, with rates taken from contexts that follow each
surviving path's neighbor template. The last position and the skipped 4x4 groups
are chosen inside the trellis. It is one flat block, `bistort_dqe`, on ASAP7 at
1.1 GHz (909 ps at SS, 0.63 V, 100 C, 5% OCV), with two trellis lanes
(`LANES = 2`) and eight SRAM macros. Release 1.1 adds registers that turn single
lanes off for dispatch and show which lanes still hold blocks, as a functional ECO
on the 1.0 layout. Release 2.0 is the 1.2 GHz speed grade of 1.1 (833 ps at SS), laid
out anew as a drop-in on the 1.1 outline and pins. Release 2.1 adds a flag for
dropped stray beats and the coding lane in each summary, as a metal-only ECO on the
2.0 layout with its spare cells. Release 2.2 mends two faults of 2.1 (an access
repeated after a register-port reset answered the next access, and at four and five
lanes a 32x32 block could take more than 1,400 cycles), and is laid out anew on the
2.0 floorplan as a drop-in for 2.1.

![Placement by unit](doc/layout.png)

The picture shows the placement of the third whole sign-off run's layout (commit
6c17b4a), drawn by `make picture`: the L-shaped die of 232 x 232 um with the
116 x 116 um notch for the forward transform block in the north-east, cells
coloured by unit, and the eight SRAM macros labelled by role. Registers and clock
gates take their unit from their names. Unnamed logic cells take the unit of the
registers that they drive. The routed view is `doc/layout_routed.png`.

**Status: 2.2 is signed off at commit a6b4dbd by its release run**
(`runs/release_2_2.rst`, section Release 2.2 below):

    SIGNOFF PASS bistort_dqe_2_2: 32 passed; not applicable: antenna, levels

The 2.2 rows below come from that run, its recording run and `make v2_2_checks` on
the same layout. 2.2 misses two of the project's own targets (utilization over the L
and the global spread of `clk`), listed in `signoff/own_pending` and under Known
limits.

**2.1 is signed off at commit ca5ba85 by its release run**
(`runs/release_2_1.rst`, section Release 2.1 below):

    SIGNOFF PASS bistort_dqe_2_1: 32 passed; not applicable: antenna, levels

The 2.1 rows below come from that run and the runs they name. The five-level
`make signoff` of a fresh clone, which would rebuild and sign off 1.0, 1.1, 2.0, 2.1
and 2.2 in one run, has not been run yet, and is open.

**1.0 (commit edbfed9), 1.1 (commit bc14487) and 2.0 (commit 82faa73) are
signed off, and a fresh clone of commit 99d5a8f rebuilt and signed off all three in
one `make signoff SIGNOFF_FLAGS=--release`** (227.8 minutes, make exit 0,
`runs/release_2_0.rst`):

    SIGNOFF PASS bistort_dqe: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS bistort_dqe_1_1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS bistort_dqe_2_0: 32 passed; not applicable: antenna, levels

Its final DEFs and GDS of all three levels are byte-equal to the released ones.
Commit 99d5a8f differs from 82faa73 in documents, records and the Makefile's
`V2_SIGNOFF_JOBS ?= 3` only. The figures of the 2.0 rows below come from that run and
the runs they name. Nothing of the four releases is pending in sign-off; what stays
open is listed under Known limits.

For 1.0, the third whole sign-off run
printed SIGNOFF PASS on the layout of commit 6c17b4a and wrote the record
(`runs/signoff_third_whole.rst`), and a fresh-clone `make signoff` of commit fa18ccb
and the release run on commit 09256c7 printed SIGNOFF PASS as well (Release 1.0
below). For 1.1, the second whole run of `signoff/bistort_dqe_1_1.toml` printed
SIGNOFF PASS with `--record` on the ECO layout of commit a7808c3
(`runs/eco_1_1.rst`). A fresh clone of commit bc14487 with an empty `build/` then ran
`make signoff SIGNOFF_FLAGS=--release`, whose release runs of both configurations
printed SIGNOFF PASS with nothing pending (`runs/release_1_1.rst`, Release 1.1
below).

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
| Lane cycles a 32x32 block, at most 1,400 | 1,190, the mean over the workload run (`FIGURE lane_block_cycles`); worst block 1,352 at two lanes in the 2.2 bench's lane-time test run on the 2.1 RTL, whose lanes are those of 1.0 (`runs/faults_2_2.rst`) | met |
| Static IR drop, at most 3% per rail | 1.80% VDD, 1.80% VSS (12.6 mV each) | met |
| Router DRC | 0 | met |
| DRC and LVS decks | passed (no class beyond a stock block's) | met |
| SLVT at most 32% of cells | 16.1% of 119,879 cells (`make vt_mix_report`, taps and macros left out) | met |
| 16 balanced scan chains | 16 chains of 1,323 and 1,324 flops, shift simulation passes | met |
| About 80,000 placed instances | 119,879 placed cells at the smallest accepted lane count | see below |
| Starting utilization 62% of the L | 62.0% at the start of placement, 65.7% after routing (`make utilization`) | met |
| Die area, at most 53,805 um2 | 53,804 um2 | met |
| Coverage, 90% of lines and branches | 100% and 100% | met |
| Mutants, 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 caught (96.7% and 90.0%) | met |
| Equivalence of the last netlist | sign-off's `equiv` passed against the synthesized netlist, and its `rtl` comparison passed with 5,553 of 64,461 compare points resting on 20,000 random cycles; `make equivalence` proved the final netlist equal to the RTL | met |
| Power at the workload | 70.4 mW at TT (macros 57.7 mW, clock tree 3.2 mW) (macros from their typical view, an estimate) | reported |

The lane count is the specification's sizing parameter (2 to 5). One lane
synthesizes to about 50,000 cells, so two lanes are the nearest to 80,000 placed
instances and the largest count that one sign-off run fits
(`runs/synth_four_lanes_first.rst`). The macro count follows as 3 x LANES + 2 = 8.

`.ci/run` (`make ci`), with the 1.1 groups and the ECO stage, passed from a fresh
clone of commit a7808c3 with a private empty home in 13.2 minutes. With the 2.0 lock,
design and bench groups and the 2.0 flow through detailed routing and its route
check added, `.ci/run` passed from a fresh clone of commit 19b8a74 with an empty
home in 20.3 minutes (exit 0). With the 2.1 lock, design and bench groups, the 2.0
fill and the 2.1 ECO stage with its route check added, `.ci/run` passed from a fresh
clone of commit 2b8e339 with an empty environment in 19.0 minutes (exit 0), and its
ECO stage rebuilt the 2.1 final DEF byte-equal to the released one (`b5f9916c...`).

The sign-off groups that do not apply, with the report's reasons: `antenna` (the
kit has no antenna rules), `frozen` (the configuration freezes nothing, since no
ECO was made) and `levels` (no macro is a hardened block, the block is one flat
level).

## Release 1.0

Release 1.0 is commit edbfed9. The release run was made on commit 09256c7, and
edbfed9 adds only this section and the release record to it. The published
repository carries the branch only, so releases are named by commit.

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
from the release build are in `runs/release_1_0.rst`. The GDS is now streamed
without time stamps (`flow/gds.py`, the one 1.0 flow file changed since, with the
layout unchanged), so a rebuild repeats it byte for byte.

What stays open is listed under Known limits.

## Release 1.1

Release 1.1 adds `lane_off[l]` to CONTROL (bits 8+l), which keeps dispatch from
giving lane l new blocks, `lane_busy[l]` to STATUS (bits 16+l), which shows that
lane l holds a block, and version 0x02 to ID (`doc/interface.rst`, sections
Register port and Lane control). It is the specification's ECO: `rtl/`, the 1.0
testbench, `constraints/` and the 1.0 stage scripts are as in 1.0, and make applies
`eco/rtl.patch` and `eco/tb.patch` to a copy in `build/eco/src`, which is
synthesized only as the reference of the equivalence checks. The ECO stage
`flow/eco_1_1.tcl` (`make eco_route`) maps the change by hand onto the 1.0 routed
database, finds every object by query, places the new cells in free sites without
moving a 1.0 cell, stitches the eight new flops into the shortest scan chains,
repairs only the new and touched nets and routes them incrementally. The 1.0 fill,
GDS and view stages then run on `build/eco` (`make eco`). The plan's section
Change 1.1 gives the logic and the ECO, and `runs/eco_1_1.rst` the runs.

The design review's findings on the change (E-1 to E-3 in `doc/design_review.rst`)
each have a passing run: `+test=lane_off` (E-1 phase sweep and E-2 fill to five
blocks a lane) and `+test=reset_core` and `+test=reset_both` (E-3). The three
planted faults of the change (the E-1 race with its fix taken out, a two-bit busy
count, a new flop left out of its chain) are caught.

![Release 1.1 ECO cells](doc/layout_1_1.png)

The picture (`make eco_picture`) shows the ECO's final DEF with its 78 cells
marked: the register bank's decode, write and read corrections by the south pins,
the choice and header logic and the busy counts beside dispatch, the done decode by
the output merge, and the buffers on the long scan links to chains 13 to 15.

Release 1.1 is commit bc14487. From a fresh clone of it beside the locked folder,
with an empty `build/`, `make signoff SIGNOFF_FLAGS=--release` rebuilt both
releases, ran both sets of own checks and the release runs of both configurations
in 77 minutes (`runs/release_1_1.rst`):

    SIGNOFF PASS bistort_dqe: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS bistort_dqe_1_1: 32 passed; not applicable: antenna, levels

Both record checks passed (16 of 16), so every figure equals the record. A second
fresh clone of bc14487 ran plain `make signoff` in 82 minutes, and both levels
printed the same two SIGNOFF PASS lines. The
release build's final DEFs, views and 1.0 GDS equal the builds the records were
made on, and its sums are in `runs/release_1_1.rst`. The figures below come from
the second whole run of `signoff/bistort_dqe_1_1.toml`, with `--record`, on the ECO
layout that `make eco` built from the tree of commit a7808c3 (byte-equal to the
release build's final DEF), which printed:

    SIGNOFF PASS bistort_dqe_1_1: 31 passed; not applicable: antenna, levels, record

Its frozen group compared the final DEF with the 1.0 final DEF:

| Frozen figure | Result | Bound |
|---|---|---|
| Cells added | 78 (68 of the change, 5 slew and 5 hold buffers) | at most 100 |
| Cells removed | 0 | 0 |
| Cells resized | 0 | |
| Cells moved | 0 | 0 |
| Nets rerouted | 137 | |

| Target (specification) | Release 1.1 | Release 1.0 | Status |
|---|---|---|---|
| Core clock 909 ps at SS with OCV, setup | +28.6 ps (func, SS) | +28.5 ps | met |
| Hold at FF and SS | +4.3 ps (FF), +15.1 ps (SS) | +4.5 ps, +14.9 ps | met |
| Scan shift at 100 MHz, setup | +4.88 ns (SS) | +4.88 ns | met |
| ACS loop in one cycle, no exception | +65.5 ps ACS, +43.5 ps template-to-rate at SS, every loop path within 0.3 ps of 1.0's with the same cells | +65.6, +43.5 ps | met |
| Lane cycles a 32x32 block, at most 1,400 | 1,190, the mean over the workload run | 1,190 | met |
| Static IR drop, at most 3% per rail | 1.80% | 1.80% | met |
| Router DRC, DRC and LVS decks | 0, passed | 0, passed | met |
| SLVT at most 32% of cells | 16.1% of 119,957 cells | 16.1% of 119,879 | met |
| 16 balanced scan chains | 1,324 and 1,325 flops, shift simulation passes | 1,323 and 1,324 | met |
| Utilization after routing | 65.7% of the L | 65.7% | met |
| Die area, at most 53,805 um2 | 53,804 um2 (outline frozen) | 53,804 um2 | met |
| Coverage, 90% of lines and branches | 100% and 100% | 100% and 100% | met |
| Mutants, 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | 29 of 30 and 18 of 20 | met |
| Equivalence | `equiv` passed against the synthesis of the patched RTL; `rtl` passed with 5,514 of 64,485 compare points resting on 20,000 random cycles (5,505 in the release run) | see above | met |
| Power at the workload | 70.4 mW at TT | 70.4 mW | reported |

The loop comparison is `scripts/compare_loop_slack.py` in `make eco_checks`, which
also runs the route, floorplan and chain, utilization, clock tree, Vt mix, shift
hold, four-state reset (RTL and netlist) and scan shift checks on the ECO layout,
all passing. The one mutant that survives in 1.1 (number 94, a bit of the
traceback's coded-group count stuck at 1 on its hold path) changes a register only
on the forced clock edges of a reset, and every walk clears the count at its start,
so no port can show it. The first 1.1 run also left a coefficient buffer's write
enable (number 8) and the position unit's read enable (number 106) stuck at 1
surviving, since each word is read once a block. The usage checks of the 1.1
memory models fail both now.

What stays open in 1.1 is listed under Known limits.

## Release 2.0

Release 2.0 is the 1.1 function closed at 1.2 GHz: `clk` at 833 ps at SS, 0.63 V, 100
C, with 1.0's OCV and uncertainty. The coefficient and result port budgets stay at
360 and 455 ps in 2.0 and 2.1, and the 45% budgets of `clk` are 375 ps at 833 ps. It
keeps 1.1's outline, pins, pin order, supply and register map (ID reads 0x02), and is
synthesized again from the 1.1 copy of the RTL and laid out anew (`make v2_finish
v2_views`, into `build/v2_0`). No RTL change was needed. The plan's section Release
2.0 gives the floorplan, spares and clock budgets, `runs/v2_place_first.rst` and
`runs/v2_closure.rst` the runs, and `doc/design_review.rst` the findings S-1 to S-6.

![Release 2.0 placement by unit](doc/layout_2_0.png)

The picture (`make v2_picture`) shows each lane beside its own memories: lane 0 over
the south-east arm and the east side of the elbow, lane 1 over the north-west arm and
the north side of the elbow, the rate tables and shared units in the elbow's
south-west corner, and each traceback beside its survivor memory.

Release 2.0 is signed off at commit 82faa73, and a fresh clone of commit 99d5a8f
with an empty `build/` ran `make signoff SIGNOFF_FLAGS=--release`, which rebuilt and
signed off all three levels in one run (227.8 minutes, make exit 0):

    SIGNOFF PASS bistort_dqe: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS bistort_dqe_1_1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS bistort_dqe_2_0: 32 passed; not applicable: antenna, levels

In the 2.0 run frozen applied and passed (ports, pins, pin order and outline against
the 1.1 final DEF, 0 changes each), the record passed 16 of 16 and the faults group
4 of 4. The first fresh-clone run, of commit 02a47e5, had passed 1.0 and 1.1 but
failed 2.0's record check alone, on three area figures that the record did not yet
hold; a `--record` run of the placement group wrote them (commit 82faa73), and the
2.0 release run of 82faa73 on that build printed SIGNOFF PASS (`runs/release_2_0.rst`
has all three runs). Power at the workload is 77.8 mW (1.1: 70.4 mW at 909 ps).
What stays open in 2.0 is listed under Known limits.

| Target (specification) | Release 2.0 at 833 ps | Release 1.1 at 909 ps | Status |
|---|---|---|---|
| Core clock at SS with OCV, setup | +16.8 ps (func, SS) | +28.6 ps | met |
| Hold at FF and SS, 8 ps uncertainty | +6.2 ps (FF) | +4.3 ps (FF) | met |
| ACS loop in one cycle, no exception | +85.9 ps ACS, +45.4 ps template-to-rate at SS, no hold buffer on a loop path (`make v2_loop_slack`) | +65.5, +43.5 ps | met |
| Global skew of `clk` at SS, at most 60 ps (plan) | 57.0 ps, insertion 229.6 to 286.6 ps (`make v2_clock_tree`) | 97.7 ps against the flow's 100 ps | met |
| Loop registers' spread at SS, at most 10 ps (plan) | 3.7 ps (cost registers), 6.2 ps (template and edge-cost registers) | 8.2 ps against 30 ps | met |
| Port registers within 30 ps of the mean arrival | 25.1 ps (SS) | 27.9 ps | met |
| Lane cycles a 32x32 block, at most 1,400 | 1,190, the mean over the workload run | 1,190 | met |
| SLVT at most 32% of cells | 20.3% of 127,984 cells | 16.1% of 119,957 | met |
| 16 balanced scan chains, spares stitched | 16 chains of 1,332 flops, shift simulation passes | 1,324 and 1,325 | met |
| Spare cells, about 0.5% | 642 spares in 107 clusters, tied, in every region | none | met |
| Starting utilization (1.0: 62.0%) | 62.5% at the start of placement, 67.5% after routing | 62.0%, 65.7% | reported |
| Synthesized cells, at most about 110,000 for one sign-off run | 108,878 | 106,252 | met |
| Drop-in for 1.1: ports, pins, pin order, outline | sign-off's frozen group against the 1.1 final DEF | (1.1 against 1.0) | met |
| Equivalence of the final netlist | `make v2_equivalence` proved it equal to the 1.1 copy of the RTL (34 s) | not decided | met |
| Static IR drop, at most 3% per rail, scaled macro budgets | 2.10% VDD (14.7 mV), 1.62% VSS (11.3 mV) | 1.80%, 1.80% | met |
| DRC and LVS decks | 0 judged DRC violations, LVS 7 of 7 | passed | met |
| Coverage, 90% of lines and branches | 100% and 100% | 100% and 100% | met |
| Mutants | 30 of 30 and 19 of 20 caught (survivor 94) | 30 of 30 and 19 of 20 | met |
| Planted 2.0 faults | 4 of 4 caught by sign-off's faults group | 3 of 3 (1.1's) | met |

Timing rows come from the slack and electrical groups on the layout of commit
479e543 (`runs/v2_closure.rst`), which the release build repeats byte for byte, and
the fresh-clone `make signoff` of commit 99d5a8f gave the same setup and hold
figures. The IR, DRC, LVS, coverage, mutant and fault rows come from that run (the
same figures as the release runs of 02a47e5 and 82faa73), and the clock,
loop and scan rows from `make v2_checks` on that layout.

## Release 2.1

Release 2.1 adds a flag for dropped stray beats (`stray`, STATUS[2], write one to
clear), the lane that coded each block in its summary (`lane`, bits 60:58, bit 58 at
`LANES = 2`) and version 0x03, as a metal-only ECO on the 2.0 layout at 833 ps. Every
other bit is as in 2.0. The RTL and testbench changes are patches applied after the
1.1 patches (`v2_1/rtl.patch`, `v2_1/tb.patch`, `v2_1/xprop.patch`), and the patched
RTL is synthesized only as the equivalence reference. The ECO stage
(`v2_1/flow/eco.tcl`, `make v2_1_eco`) reads the 2.0 final database, fill included,
connects 15 spare cells by query from the spare table `v2_1/spares.tsv` and routes
the touched nets again. It adds, removes, moves and resizes no cell and runs no
repair. The plan's section Change 2.1 gives the logic, `runs/eco_2_1.rst` the ECO
run, and `doc/design_review.rst` the findings M-1 to M-3.

![Release 2.1 ECO on the 2.0 layout](doc/layout_2_1.png)

The picture (`make v2_1_picture`) shows the 15 spares used (red) and the wires of the
36 nets that the stage routed again (blue) over the 2.0 cells. Most of the new logic
sits beside dispatch in the middle of the die and in the register bank at the south
edge. The long blue wires are the tie net that summary bit 58's flop left, which
spans both lanes, and the run from the merge's `head[0]` to that flop at the west
edge.

Release 2.1 is signed off at commit ca5ba85: its release run
(`signoff run signoff/bistort_dqe_2_1.toml --release -j 3`, 116 minutes,
`runs/release_2_1.rst`) printed

    SIGNOFF PASS bistort_dqe_2_1: 32 passed; not applicable: antenna, levels

with frozen applying and passing (0 changes in base layers, clock tree, ports, pins,
pin order and outline against the 2.0 final DEF; 0 cells added, removed, resized or
moved, 38 nets rerouted), the record 16 of 16 and the faults group 4 of 4. The run
was made on a build of 1.1, 2.0 and 2.1 that `make` had made from the committed
files. The five-level `make signoff` from a fresh clone has not been run
(Known limits). The first release run, of commit 6c6f0c4, failed its design group on
fourteen bench runs against sign-off's twelve and was stopped; the 2.1 checks then
moved into two 1.1 runs.

| Target (specification) | Release 2.1 | Release 2.0 | Status |
|---|---|---|---|
| Core clock at SS with OCV, setup | +16.8 ps (func, SS) | +16.8 ps | met |
| Hold at FF and SS | +6.2 ps (FF) | +6.2 ps | met |
| New paths, setup at SS and hold at FF | worst +155.5 ps setup, +30.6 ps hold (`make v2_1_eco_paths`) | | met |
| ACS loop in one cycle, no exception | +85.9 ps ACS, +45.4 ps template-to-rate at SS, within 0.5 ps of 2.0 on all 32 paths (`make v2_1_loop_slack`) | +85.9, +45.4 ps | met |
| Port registers within 30 ps of the mean arrival | 25.1 ps (SS), summary bit 58 on its 2.0 flop | 25.1 ps | met |
| Metal-only: base layers, clock tree, ports, pins, pin order, outline | sign-off's frozen group against the 2.0 final DEF, 0 changes each; 0 cells added, removed, resized or moved, 38 nets rerouted | | met |
| Masks to make again | M2 to M7 and V1 to V6 (`make v2_1_masks`), no base layer | | met |
| 16 balanced scan chains | 16 chains of 1,332 flops, shift simulation passes | 1,332 | met |
| Equivalence of the ECO netlist | sign-off's `equiv` and `rtl`; `make v2_1_equivalence` proves it equal to the 2.1 RTL (30 s) | `make v2_equivalence` | met |
| Static IR drop, at most 3% per rail | 2.10% VDD, 1.62% VSS | 2.10%, 1.62% | met |
| DRC and LVS decks | 0 judged DRC violations, LVS 7 of 7 | 0, 7 of 7 | met |
| Coverage, 90% of lines and branches | 100% and 100% (nothing in `uncovered.txt`) | 100% and 100% | met |
| Mutants | 30 of 30 and 19 of 20 caught (survivor 94, as in 2.0) | 30 of 30 and 19 of 20 | met |
| Planted 2.1 faults | 4 of 4 caught by sign-off's faults group (spare moved, buffer added: frozen; lane without the forced gate: equiv; clear over a drop: bench) | 4 of 4 (2.0's) | met |
| Power at the workload | 77.76 mW | 77.76 mW | reported |

The timing, power and area figures come from the 2.1 recording run of commit
5e3da73 and the release run of commit ca5ba85, which gave the same figures. The
new-path, loop, port-register, scan and mask rows come from `make v2_1_checks` on
the same layout (final DEF SHA-256 `b5f9916c...`).

## Release 2.2

Release 2.2 is the 2.1 function with two faults mended, ID version 0x04, synthesized
again and laid out anew by the 2.0 flow scripts as a drop-in for 2.1 (same ports,
pins, pin order, outline, supply and register map). No ECO was made for it. The RTL
and testbench changes are patches applied after the 2.1 patches (`v2_2/rtl.patch`,
`v2_2/tb.patch`, `v2_2/xprop.patch`), and `v2_2/flow/settings.tcl` holds the few
layout settings that differ from 2.0's. The plan's section Change 2.2 gives the
logic, the interface's sections Register port and Resets what you see at the
ports, `runs/faults_2_2.rst` the tests of both faults before and after the mend, and
`runs/v2_2_layout.rst` the layout runs.

* Register port: a request that falls while its access crosses (an access repeated
  after a register-port reset, which its requester may have seen acknowledged) gets
  no `reg_ack`, and the next request waits until the repeated access has been
  performed and is then acknowledged for itself.
* Lane time: each lane has next-rate flops that the rate loader fills as soon as
  the next block's header is accepted, copied into the rate flops in one cycle when
  the pass before it ends, and the loader serves 32x32 blocks first. A 32x32 block's
  load is then hidden behind its own 256-cycle arrival at every lane count.

![Release 2.2 placement by unit](doc/layout_2_2.png)

The picture (`make v2_2_picture`) shows the 2.2 placement by unit on the 2.0
floorplan: each lane beside its own memories, the shared units and the rate tables
in the south-west corner of the elbow.

| Target (specification) | Release 2.2 | Release 2.1 | Status |
|---|---|---|---|
| Core clock 833 ps at SS with OCV, setup | +16.2 ps (func, SS) | +16.8 ps | met |
| Hold at FF and SS | +5.2 ps | +6.2 ps | met |
| ACS loop in one cycle, no exception | +84.3 ps ACS, +39.5 ps template-to-rate at SS, no exception on a loop path (`make v2_2_loop_slack`, `doc/reports/loop_slack_2_2.txt`) | +85.9, +45.4 ps | met |
| Lane cycles a 32x32 block, at most 1,400 | 1,189, the mean over the workload run; worst block 1,316 at two, four and five lanes in the lane-time test (`make v2_2_lane_time`, three seeds of 12 mixes at five lanes) | 1,190; worst 1,424 to 1,452 at five lanes | met |
| A request held through a register-port reset | 0 of 80 cases answered wrongly (`+test=reset_reg`) | 27 of 80 | met |
| Drop-in: ports, pins, pin order, outline | the floorplan check's pins against 2.0's (382 of 382 kept); sign-off's frozen group against the 2.1 final DEF | | met |
| 16 balanced scan chains | 16 chains of 1,569 and 1,570 flops, shift simulation passes | 1,332 | met |
| SLVT at most 32% of cells | 18.5% of 141,551 cells | 20.3% | met |
| Equivalence of the final netlist | `make v2_2_equivalence`: equivalent to the 2.2 RTL | | met |
| Starting utilization 62% of the L (fixed outline) | 66.6% at the start of placement, 73.0% routed | 62.5%, 67.5% | not met, listed |
| Global spread of `clk` at SS, at most 60 ps (plan) | 65.4 ps; loops' local skew at most 7.8 ps (limit 10), port registers within 27.2 ps (limit 30) | 57.0 ps | not met, listed |

Release 2.2 is signed off at commit a6b4dbd: its release run
(`signoff run signoff/bistort_dqe_2_2.toml --release -j 2`, 144.5 minutes, at most
33.8 GB in use in one-minute samples, `runs/release_2_2.rst`) printed

    SIGNOFF PASS bistort_dqe_2_2: 32 passed; not applicable: antenna, levels

with frozen passing (ports, pins, pin order and outline against the 2.1 final DEF),
the record 16 of 16, the faults group 3 of 3 (a repeated access acknowledged: bench;
the next block's rates loaded with the running block's class: bench; a pin moved:
frozen), coverage and mutants passing (survivor 93, Known limits), static
IR drop 2.11% (14.8 mV), 0 judged DRC violations, LVS 7 of 7 and 78.03 mW at the
workload. The recording run of commit f54106e had written the record.

The setup and hold rows come from sign-off's `slack` group on the kept layout
(final DEF SHA-256 `453900b5...`), and the other rows from `make v2_2_checks` on the
same layout. The two open rows are the project's own targets, listed in
`signoff/own_pending`: the 3,840 next-rate flops do not fit the outline that was
fixed at RTL freeze within 62% and 6 points, and the larger tree spreads further.
The 2.2 checks print them as FAIL and pass otherwise.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It synthesizes every level, then runs the layouts and their checks beside the
sign-off groups, one sign-off run at a time. For 1.0 it runs the lock, design and
bench groups, the flow through detailed routing with its route check, the floorplan
and chain check on the stitched and the routed DEF, the early sign-off on the
stitched DEF and the project's own checks (`make own_checks`). For 1.1, 2.0 and 2.1
it runs the lock, design and bench groups and each layout stage (the 1.1 ECO, the
2.0 flow through detailed routing, the 2.0 fill and the 2.1 ECO) with its route
check. For 2.2, the newest level, it runs the lock, design, bench, mutants and
coverage groups, the flow through the hold repair after routing with its route
check, the floorplan and chain check on the stitched and the routed DEF with the
2.0 rules and its test, and the early sign-off on the stitched DEF. The 1.0 mutants
and coverage groups are left to the whole sign-off run, since with the 2.2 ones CI
would take longer than its 30 minutes. A fresh clone of commit 5a7e940 with an empty
environment ran `.ci/run` in 24.2 minutes (1,454 s, exit 0).

| Target | What it does |
|---|---|
| `make place`, `make route`, `make finish`, `make views` | Synthesis to placement, routing, GDS, hand-off views in `build/` |
| `make release_views` | Copies the LEF and both Liberty views to `views/`, which sign-off compares with fresh ones |
| `make own_checks` | Four-state reset simulation on RTL and final netlist, equivalence, scan shift through all chains, shift-mode hold exceptions, clamp constant, lane and traceback unit benches, Vt mix |
| `make check_floorplan`, `make utilization` | Floorplan and chain check, utilization at the start of placement and after routing |
| `make clock_tree`, `make loop_slack`, `make shift_holds` | Skew against the plan's budgets, ACS loop slack by lane and state at SS and FF, proof of the shift-mode hold exceptions |
| `make vt_mix_report`, `make clock_gating_report` | Vt mix by unit, clock gating by unit and the workload's power split (after a sign-off run, whose activity it reads), in `build/reports/` |
| `make picture`, `make pin_table` | The layout pictures and the integration notes' pin table, from the final DEF |
| `make signoff` | Everything from a clean checkout, then the whole sign-off of 1.0, 1.1, 2.0, 2.1 and 2.2, each after its own checks, with each level's layout and checks beside the sign-off of the level before (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make eco`, `make eco_route` | The 1.1 patched copy, its reference synthesis, the ECO stage, fill, GDS and views in `build/eco` |
| `make eco_checks`, `make eco_scan_shift` | The project's checks on the ECO layout, the loop slack compared with 1.0's |
| `make eco_release_views`, `make eco_compare_views`, `make eco_picture` | The committed 1.1 views, the 1.1 port timing and pin table against 1.0's, the ECO picture |
| `make v2_finish`, `make v2_views`, `make v2_release_views` | The 2.0 synthesis, layout, GDS and hand-off views in `build/v2_0`, and the committed 2.0 views |
| `make v2_checks` | The project's checks on the 2.0 layout: route, floorplan and chain with the 2.0 rules, utilization, clock tree, loop slack, Vt mix, shift holds, four-state reset on RTL and netlist, scan shift, equivalence, clamp constant, lane-link checker |
| `make v2_handoff_reports`, `make v2_spare_cells`, `make v2_picture` | The 2.0 Vt mix and loop slack reports, the spare-cell table and the picture by unit, into `doc/` |
| `make v2_1_eco`, `make v2_1_finish`, `make v2_1_views`, `make v2_1_release_views` | The 2.1 patched copy, its reference synthesis, the metal-only ECO on the 2.0 final database, GDS and hand-off views in `build/v2_1`, and the committed 2.1 views |
| `make v2_1_checks` | The project's checks on the 2.1 layout: route, floorplan and chain with the spares in use, clock tree, loop slack against 2.0's, setup and hold through every touched net against 2.0, Vt mix, shift holds, four-state reset on RTL and netlist, scan shift, equivalence with the 2.1 RTL, the mask list and its test |
| `make v2_1_handoff_reports`, `make v2_1_spare_cells`, `make v2_1_picture` | The 2.1 Vt mix, loop slack and mask reports, the spare-cell table with the cells in use and the ECO picture, into `doc/` |
| `make v2_2_finish`, `make v2_2_views`, `make v2_2_release_views` | The 2.2 patched copy, synthesis, layout with the hold repair after routing, GDS and hand-off views in `build/v2_2`, and the committed 2.2 views |
| `make v2_2_checks` | The project's checks on the 2.2 layout: route, floorplan and chain with the 2.0 rules and the pins of 2.0, utilization, clock tree, loop slack, Vt mix, shift holds, four-state reset on RTL and netlist, scan shift, equivalence, clamp constant, lane-link checker, and the lane-time test at five lanes (`make v2_2_lane_time`) |
| `make v2_2_handoff_reports`, `make v2_2_spare_cells`, `make v2_2_picture` | The 2.2 Vt mix and loop slack reports, the spare-cell table and the picture by unit, into `doc/` |
| `make -f tests/tb/Makefile run` | The 1.0 top-level testbench, all eleven runs in Verilator (1.1, 2.0, 2.1 and 2.2 have twelve, in their `design.json`) |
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
| `rtl/` | Verilog of 1.0, one module per file (`rtl/files.f`) |
| `eco/` | The 1.1 RTL and testbench patches and the 1.1 design description |
| `v2_0/` | Release 2.0: design description, constraints of both modes, flow settings and stage scripts, make rules |
| `v2_1/` | Release 2.1: RTL, testbench and four-state bench patches, design description, spare table, ECO stage, make rules |
| `v2_2/` | Release 2.2: RTL, testbench and four-state bench patches, design description, flow settings over 2.0's, the hold repair after routing, make rules with the lane-time test |
| `model/` | Bit-exact reference model and case generator |
| `tests/` | Testbench, unit benches, generated cases, SRAM overwrite models, reset, scan and floorplan checks, planted faults (`tests/faults/`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/`, `Makefile` | Layout scripts by stage and the project's checks |
| `signoff/` | Sign-off configurations of 1.0, 1.1, 2.0, 2.1 and 2.2, locked limits, modes, planted faults, and the project's own open items (`signoff/own_pending`) |
| `runs/` | Table of runs and a record of each run that decided something |

## Known limits

- The SRAM timing views are typical only, so paths through the macros and their
  power are estimates, and the macros have no layout in the kit, so DRC and LVS
  take them as their LEF pins.
- The clamp of the start and skip candidates has faults that no result can show
  (an under-clamp, a reference one position off, or a K of 2^21, since every
  ordinary candidate lies within 786,429 of the reference). The RTL's assertions,
  the model's bound checks and `tests/test_clamp_constant.py` cover them.
- In 1.0, three mutants survive within the bars (29 of 30 and 18 of 20): a
  coefficient buffer's write enable stuck at 1 (number 8), a bit of the traceback's
  coded-group count stuck at 1 on its hold path (94) and the position unit's read
  enable stuck at 1 (106), as the 1.0 release run lists them. Numbers 8 and 106
  change only how often a macro is written or read, since each word is read once a
  block, and the 1.0 bench is frozen, so they stay in 1.0. In 1.1 the memory
  models' usage checks catch both, and only 94 survives (section Release 1.1).
- The equivalence program did not decide the 1.1 ECO netlist against the patched
  RTL (no answer, exit 2, with the 1.0 or the 1.1 synthesis hints, with registers
  paired, and from reset), so `make equivalence` is not among the 1.1 checks.
  Sign-off's `equiv` and `rtl` checks passed on it.
- A CONTROL write let finish while the ports close (the guard taken out of 1.1)
  gives only outcomes that the interface allows, so no run can see it.
- The global skew of `clk` at SS is 97.7 ps against the flow's limit of 100 ps.
  Every local budget holds with margin (`runs/closure_findings.rst`).
- Hold at FF is +4.5 ps in 1.0 and +4.3 ps in 1.1, on paths with no logic (ports,
  SRAM write data, scan links).
- The 1.1 flops stitched into chains 13 to 15 sit 146 to 185 um from them, since
  only those chains were short, so those scan links are long and buffered.
- In 2.0 the loops' worst launch and capture pairs lose 14 to 16 ps at SS after
  common-path pessimism removal (`make v2_clock_tree`), most of it the 5% derate on
  the two tree levels below the trellis clock gate that a pair does not share. It is
  reported beside the 10 ps spread budget and not judged; the loops keep +85.9 ps
  (ACS) and +45.4 ps (template-to-rate) with it.
- In 2.0 mutant 94 survives as in 1.1 (19 of 20 caught), and sign-off's `rtl`
  comparison rests 5,739 of 64,637 compare points on 20,000 random cycles;
  `make v2_equivalence` proves the final netlist equal to the RTL.
- The five-level `make signoff` (1.0, 1.1, 2.0, 2.1 and 2.2 from a clean checkout,
  with each level's layout and checks beside the sign-off of the level before) has
  not been run, so its time, its peak memory and the overlapped steps are
  unmeasured (about seven hours of sign-off runs one after another). 2.1 and 2.2
  were signed off by their own runs on builds that `make` had made from the
  committed files.
- 2.2 synthesizes to 116,341 cells, above the about 110,000 that the specification
  says one sign-off run fits on this machine, so its sign-off runs take two jobs
  (`-j 2`).
- 2.2's starting utilization (66.6% of the L, 73.0% routed) and the global spread of
  `clk` at SS (65.4 ps against the plan's 60 ps) miss the project's own targets and
  are listed in `signoff/own_pending` (section Release 2.2).
- The 2.2 hold repair after routing adds 1,552 hold buffers and resizes 136 cells,
  because detailed routing takes about 8 ps of hold from long nets that the global
  route estimated longer (`runs/v2_2_layout.rst`).
- In 2.2 mutant 93 (a bit of the traceback's coded-group count stuck at 1) survives
  the release run as 94 did in 2.0 and 2.1. In the CI run of commit 5a7e940 mutant
  105 (`busy` stuck at 0 in the next-rate copy's condition) survived too, and no test
  can kill it: a lane is busy only while its rate flops are marked ready, so the term
  is redundant. The mutants group passed in both runs.
- The 2.2 register-port test runs one `reg_clk` phase in each run, the least reset
  length and following accesses of RATE and ID only, and checks that a write was
  performed by a later read. The lane-time test uses rate classes 0 and 4 at one
  clock period, checks its blocks for consistency and not against the reference
  model, leaves out about a quarter of the 32x32 blocks at five lanes because their
  output waited for an earlier block, and was not run at three lanes.
- One rate loader serves every lane at about 34 cycles a load, so blocks of any size
  are taken at most one every 34 cycles, whatever the lane count. The
  specification's 1,400 cycles are met for 32x32 blocks only.
- The 2.1 bench runs its new checks inside two 1.1 runs (`+test=regs` and
  `+test=reset_core`), since sign-off takes twelve runs at most and 1.1 already had
  twelve.
- In the 2.1 bench a stray beat while a rate-table access waits is not covered.
  Outside the first 2 x LANES headers after a core reset and outside lanes turned off
  or idle, the bench checks `lane` only for its range.
- `make v2_1_equivalence` proves the ECO netlist against the 2.1 RTL only with the
  synthesis hints fitted to it (49 rows of the register list, `tools/fit_hints.py`),
  since the ECO netlist keeps the 2.0 synthesis's subset of unread traceback bits.
  ECO netlists with a wrong read term or summary bit end undecided, not with a
  counterexample.
- In the 2.1 FF view two pins (`sum_data[36]`, `sum_data[39]`) have tables on other
  axes than in 2.0, so the port timing comparison leaves them out.
