# slough-eq

slough-eq is the depth-adaptive harmonic tissue equalizer of a 128-channel
ultrasound receive ASIC. It filters 128 channels at 31.25 MS/s with a 16-tap
FIR filter per channel, whose taps are interpolated in depth between eight
stored zones and adapted once per frame from the measured spectral centroid.
It is built on ASAP7 at 1.0 GHz to the long-life grade as eight identical
hardened partitions (`eq_part`, 16 channels and 8 SRAM macros each) and a top
(`slough_eq`) with the APB register file, the depth-zone timing and the
frame-update engine.

![slough_eq routed](runs/slough_eq_final.png)

*slough_eq routed (release 1.4, run r31, commit 4801205): the eight
partitions in one row, the west column with the APB register file, the
configuration crossing and the update engine, and the north and south
strips. The top's clock trunk and branches alone are in
runs/slough_eq_trunk.png, all its clock nets in runs/slough_eq_clock.png,
and the routed partition in runs/eq_part_final.png (the pictures are the
routed base run's, before the ECO stage).*

**Status: release 1.4 is commit 4801205, built in run r31 from a clean
clone of commit 880f0f1 with an empty build folder, and signed off at
both levels: `SIGNOFF PASS eq_part: 29 passed` and `SIGNOFF PASS
slough_eq: 30 passed`. All 27 own checks pass.** `make handoff` ran on the
same build. Release 1.4 repairs two faults of the top's status events at
the first edge of a core reset (section below). Commit 4801205 is 880f0f1
with runs/signoff.csv renewed: the first `make signoff` of r31, at
880f0f1, passed every check but the top's record, whose setup slack had
moved from the recorded +15.8 ps to +43.2 ps; the second, at 4801205 on
the same build, kept every layout stage and signed off both levels
(runs/r31_release.rst).

Release 1.3 (commit e4624f9, run r30) is described below and in
runs/r30_release.rst; runs r26 to r29 are its earlier builds.

## Release 1.4

Release 1.4 repairs the faults below in the top's RTL (`eq_update`,
`eq_cfg_sync`, `slough_eq`); the partition's RTL is unchanged. Each has
a check in the bench that fails on the RTL before its repair and passes
on release 1.4's (tb/README.rst), and the change is listed with its
reason in the specification, section 8.

| Fault | Repair | Bench check |
|---|---|---|
| With the core flops reset from the edge after a strobe that overran a pass, OVERRUN was never set | `eq_update` gives the event straight from the strobe's port register, so the first edge of the reset takes it into the flops that a core reset does not clear | `resets`: `event_overrun_edge` and its `_window` check |
| With the core flops reset from the edge that ends a pass, PASS_DONE came with the previous pass's PASS_CYCLES and SKIP_COUNT | the figures are taken at the edge that ends the pass, the edge at which the PASS_DONE request rises | `resets`: `event_pass_edge_figures`, `event_pass_edge` |

Latency stays 16 cycles, throughput 4 samples a cycle and a regular pass
with the stream idle 24,655 cycles (sign-off bench, run r31).

| Item | State |
|---|---|
| Commit and run | 4801205, run r31 (runs/r31_release.rst): a clone of 880f0f1 with an empty `build/`, `make signoff`, the top's record renewed (commit 4801205, runs/signoff.csv alone), `make signoff` again at 4801205 on the same build with every layout stage kept, then `make handoff` |
| eq_part sign-off | `SIGNOFF PASS eq_part: 29 passed`; setup +6.3 ps at SS, hold +5.2 ps at FF, 51.92 mW (estimate: SRAM power from typical views), the figures of r30 |
| slough_eq sign-off | `SIGNOFF PASS slough_eq: 30 passed` |
| Top timing at sign-off | setup +43.2 ps (func) and +108.4 ps (shift) at SS; hold +7.5 ps (func) and +9.8 ps (shift) at FF; 25,372 placed cells, 420.1 mW (estimate), 0.96% static drop |
| Own checks | 27 of 27 pass: clock pin slew at most 52.8 ps (top, SS) and 60.0 ps (partition, SS), trunk share 97.9% (top) and 95.5% (partition); flat timing at every corner and mode (worst setup +34.3 ps at SS in func, worst hold +5.2 ps at FF in shift); partition insertion inside the top 252.3 to 253.1 ps against 270 ps |
| Hand-off | `make handoff` on the r31 build at 4801205 (`manifest: 131 files, commit 4801205ac67f`, both verdicts PASS); insertion to the port registers clk_core 553.6, 438.5 and 383.6 ps, clk_apb 124.4, 94.8 and 80.8 ps at SS, TT and FF |
| ECO passes out of the build | the scan-port net renames, the hold cells given back their master, the tree buffers on clock nets and the timing passes (off since run r16) acted on nothing in r31 and ran in its ECO stage at 4801205; commit 191b076 moves them to `flow/slough_eq/retired`, outside the build and CI. Run r31e ran that ECO stage on r31's routed base: the same `6_final.odb` and netlist, bit for bit |
| Open | the top's hold passes with the slow corner's derates; three surviving top mutants and the partition's survivors (tb/README.rst); near copies of the root-buffer code of `cts_before.tcl` and of `scan_stitch.tcl` between `flow/common` and `flow/slough_eq`; the clock-net walk of `flow/common/clock_nets.tcl` repeats that of `flow/slough_eq/eco_nets.tcl`, and that of `flow/common/delay_chains.tcl` repeats that of `flow/common/clock_split.tcl`; the bench's runs took 59 and 68 s together in r31's two sign-offs and 60 s in CI, over the 40 s that `signoff` asks for (release 1.3's bench took 51 s on the same machine) |

Later commits: c541e0b corrects the interface specification's sections
4.1 and 4.2 (an event that waits for the end of an APB reset is dropped
when the core flops are reset before the APB side leaves reset); d8226d8
and later add documents and run records; d1cffa6 gives three trials of
`test=resets` one strobe task (the bench passes, 16 of 16); 191b076 takes
the ECO passes above out of the build (run r31e), and e9713c1 turns one
comment of `flow/slough_eq/eco_slew.tcl` into a label. No later commit changes
RTL or constraints, and none was laid out again by `make signoff`.

## Release 1.3

Release 1.3 repairs the faults below. Each has a check in the bench that
fails on the RTL before its repair and passes on release 1.3's
(tb/README.rst), and every RTL change is listed with its reason in the
specification, section 8.

| Fault | Repair | Bench check |
|---|---|---|
| An energy command replaced one still pending in its partition, so an ENERGY_RD during a pass could hang the pass, or an S was lost | the engine sends a partition its next energy command only after the last one's read data or energy credit is back | `limits`: `energy_reads_in_pass`; `update`: `skips_in_traffic` |
| Two samples of one slot two cycles apart: the first one's terms were lost | write-to-read bypass in the energy unit | `limits`: `late_strobe_energy`, `long_strobe_energy` |
| After an APB reset the next indirect access ended on the cut access's completion and was never done | a cut access ends with no acknowledge, and the next request starts after it | `resets`: `apb_reset_next_tap_read`, `apb_reset_next_tap_write` |
| A beat one cycle before the starting frame_strobe was not in the first channel-zone's sums | an engine operation also waits for an accumulation at stage E7 | `update`: `beat_before_strobe` |
| A term used the old rounding offset with the new ESHIFT | ESHIFT travels with each term | `limits`: `eshift_change` |
| A load during a line gave period d + 1 the zone of one layout and the fraction of the other | FSTEP is registered at the edge of the zone compares | `depth`: `load_next_period`, `load_after_next_period` |
| A core reset less than one clk_apb cycle after an OVERRUN strobe or the end of a pass could drop the OVERRUN or PASS_DONE report | the core side keeps a raised request and a waiting event through a core reset until the APB side takes it; the PASS_DONE request rises at the edge that ends the pass | `resets`: `event_overrun`, `event_pass_done` and their `_window` checks |

Release 1.3 also changes, without a fault behind them: the engine's wait
for a partition's energy command no longer enters the enable of the
target pipeline (setup at SS), and the stream output registers take their
reset from a second reset stage of their own (setup of the reset path
across the die). In the layout, the partition's clock tree delay chains
are cut back for the insertion inside the top; global-route runs of the
top's clock nets under M6 or M7 strap pairs move into gaps between straps,
and a net above the leaf level that the detailed router bends is routed
again; the ECO stage repairs slew on extracted nets to 10% under the
limit; and clock taps stand in the nearest M7 gap whose rows reach them.
Latency stays 16 cycles, throughput 4 samples a cycle and a regular pass
with the stream idle 24,655 cycles (sign-off bench, run r30).

| Item | State |
|---|---|
| Commit and run | e4624f9, run r30 (runs/r30_release.rst): a clone of e4624f9 with an empty `build/`, one `make signoff` and then `make handoff`, no commit pulled during the run |
| eq_part sign-off | `SIGNOFF PASS eq_part: 29 passed`; setup +6.3 ps at SS, hold +5.2 ps at FF, 51.92 mW (estimate: SRAM power from typical views) |
| slough_eq sign-off | `SIGNOFF PASS slough_eq: 30 passed` (record within 2% of runs/signoff.csv, unchanged) |
| Top timing at sign-off | setup +8.6 ps (func) and +73.7 ps (shift) at SS; hold +6.1 ps (func) and +10.1 ps (shift) at FF; 25,602 placed cells, 420.1 mW (estimate), 0.96% static drop |
| Own checks | 27 of 27 pass: clock pin slew at most 57.3 ps (top, SS) and 60.0 ps (partition, SS), trunk share 97.6% (top) and 95.5% (partition); flat timing at every corner and mode (worst setup +6.8 ps at SS in func, worst hold +5.2 ps at FF in shift); partition insertion inside the top 252.3 to 252.9 ps against 270 ps |
| Hand-off | `make handoff` on the r30 build (`manifest: 131 files, commit e4624f985061`); insertion to the port registers clk_core 556.0, 440.3 and 385.3 ps, clk_apb 120.9, 92.0 and 78.3 ps at SS, TT and FF |
| Open | the top's hold passes with the slow corner's derates; three surviving top mutants and the partition's survivors (tb/README.rst); the ECO stage still sources passes that acted on nothing in r30 (scan-port renames, hold cells given back, clock-net buffers) and its timing passes, off since run r16 (`EQ_ECO_TIMING`), all at commit e4624f9; near copies of the root-buffer code of `cts_before.tcl`, of `scan_stitch.tcl` between `flow/common` and `flow/slough_eq`, and of the two slew loops in `flow/slough_eq/eco_slew.tcl`; the clock-net walk of `flow/common/clock_nets.tcl` repeats that of `flow/slough_eq/eco_nets.tcl`, and that of `flow/common/delay_chains.tcl` repeats that of `flow/common/clock_split.tcl`; the bench's OVERRUN and PASS_DONE trials before a core reset share a six-line strobe prelude |

Later commits change no logic, flow or constraint: 147ce69, 966b55c and
8dedaae add run records and documents; 8a5212e corrects one comment line
of `rtl/eq_update.sv` (the edge at which `pass_last` is high) and the
matching specification text. The bench passes on 8a5212e (16 of 16, a
development checkout); its layout was not rebuilt, and its synthesis
input hash differs from e4624f9's by that comment.

## Release 1.2

Targets of the hold-cell recovery against release 1.1, measured on run
r24 (commit 0c43a4b) unless named otherwise.

| Figure | Release 1.1 (r18) | Release 1.2 target | Release 1.2 (r24) | State |
|---|---|---|---|---|
| Hold delay cells per partition | 7,531 | at most 3,000 | 2,203 (1,932 HB4xp67, 269 BUFx2, 2 other; `make hold-census`) | met |
| Placed standard cells per partition | 46,138 | at most 42,000 | 40,847 | met |
| Hold delay cells at the top | 2,561 (r19, from r18) | not above 2,561 | 2,571 (2,302 HB4xp67, 242 BUFx2, 27 other) | missed by 10 |
| Power at the workload (sign-off) | 52.11 mW a partition, 421.5 mW in all | not above release 1.1, change reported | 51.95 mW a partition (-0.16 mW), 420.2 mW in all (-1.3 mW) | met (estimate: SRAM power from typical views) |
| Sign-off and own checks | SIGNOFF PASS both levels, 27 of 27 | the same | `SIGNOFF PASS eq_part: 29 passed`, `SIGNOFF PASS slough_eq: 30 passed`, 27 of 27 own checks | met |
| Top trunk-layer share, under the earlier leaf rule (every load a clock buffer) | 95.03% | at least 95%, margin reported | 95.3% (6,404.6 of 6,718.8 um on M6 and M7; 21.7 um or 0.3 points of margin) | met under the earlier leaf rule; not measured under the rule of the specification's section 6 |

The partition's hold passes now use the kit's delay cells, the fast
corner's clock derate and a 12 ps margin derived from release 1.1's fall
from the global-route estimate to the extraction (specification, section
4.5). The top keeps the slow corner's derates. The top's strip trunk
needed three changes to route as release 1.1's did on the new views
(specification, section 6.1; design review DR-22): the spine stands five
rows north of the tree, the strip nets' global guides are cut into short
pieces before the ECO stage's router, and a strip net that a router bends
is routed again or fails the stage.

| Item | State |
|---|---|
| Commit and run | 0c43a4b, run r24 (runs/r24_release.rst); clone of 3422540 with an empty `build/`, stages kept by content hash across four later commits (above) |
| eq_part sign-off | `SIGNOFF PASS eq_part: 29 passed`, also with `--release` |
| slough_eq sign-off | `SIGNOFF PASS slough_eq: 30 passed`, also with `--release` |
| Own checks | 27 of 27 pass |
| Hand-off | `make handoff` on the r24 build |
| Open | the top's hold cells 10 over target; the top's hold passes with the slow corner's derates; no single clean make of the release commit; the DR-20 trunk margin items (channel 4's fork leg on M5, the west column's tree nets on M4 and M5) not changed; near copies of the root-buffer code of `cts_before.tcl`, of `scan_stitch.tcl` between `flow/common` and `flow/slough_eq`, and of the two slew loops in `flow/slough_eq/eco_slew.tcl` |

## Release 1.1

| Item | State |
|---|---|
| Commit and run | 861dd14, run r18 (runs/r18_release.rst), `make signoff` from a clean checkout |
| eq_part sign-off | `SIGNOFF PASS eq_part: 29 passed`, also with `--release` |
| slough_eq sign-off | `SIGNOFF PASS slough_eq: 30 passed`, also with `--release` |
| Own checks | 27 of 27 pass |
| Hand-off | `make handoff` on the r18 build (section below) |
| Open | the top's trunk-layer share has no margin (95.0% under the earlier leaf rule, every load a clock buffer); hold repaired with the slow corner's derates at the fast corner; near copies of the root-buffer code of `cts_before.tcl` and of `scan_stitch.tcl` between `flow/common` and `flow/slough_eq`, and of one corner's library reading in three scripts |
| Later commits | 4b0e778 and 7114867: run records, README, specification, design review and the emptied signoff/pending; no flow, constraint or RTL file. From f453d5b on, main holds release 1.2's work: the ECO stage split by pass (same database as release 1.1, run on r18's base), the partition's new hold repair (runs r20, r21), and the top's projected trunk-share gate (runs r22, r23); release 1.2 is 0c43a4b (run r24) |

## Release 1.0

| Item | State |
|---|---|
| Commit and run | 1da8bb9, run r12 (runs/r12_release.rst), `make signoff` from a clean checkout |
| eq_part sign-off | `SIGNOFF PASS eq_part: 29 passed`, also with `--release` |
| slough_eq sign-off | `SIGNOFF PASS slough_eq: 30 passed`, also with `--release` |
| Own checks | 21 of 27 pass; the top's trunk-layer share fails at every corner and mode |
| Hand-off | `make handoff` on the r12 build (section below) |
| Open | trunk-layer share at the top (71.1%; met in release 1.1; both under the earlier leaf rule, every load a clock buffer); hold repaired with the slow corner's derates at the fast corner; near copies of the root-buffer code of `cts_before.tcl` and of `scan_stitch.tcl` between `flow/common` and `flow/slough_eq` |
| Later commits | 6c98fc5, 8a245d6 and 861dd14 rebuild the top's clock below the trunk and keep it through the ECO stage (runs r13 to r17, release 1.1). 143f484 tightens the bench (the figure pass must take the specified 24,655 cycles), which catches one more mutant; its bench and mutant runs were made in a development checkout, not in r12. 6661ab4 makes the partition's clock tree stage source the shared clock-net split; the partition rebuilt from its clock tree stage in a development checkout gave the same databases and views as r12, bit for bit |

The r12 databases are bit for bit those of runs r06 (partition) and r11
(top), so the earlier records of those runs describe them too. No row in
signoff/pending is a fault of the sign-off command.

## Targets and measured results

The table gives each target of the specification against release 1.4's
build, run r31 (runs/r31_release.rst): a clean checkout with an empty
build folder, signed off by `make signoff` at commit 4801205. Release
1.3's figures are in runs/r30_release.rst, release 1.2's in
runs/r24_release.rst, release 1.1's in
runs/r18_release.rst and release 1.0's in runs/r12_release.rst.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Latency, input port to output port | at most 18 cycles | 16 | 4801205, r31 sign-off bench | met |
| Throughput | at least 4.0 samples a cycle | 4.00 | 4801205, r31 sign-off bench | met |
| Full update pass, stream idle | at most 32,000 cycles | 24,655 | 4801205, r31 sign-off bench | met |
| Bench runs under `signoff` | all pass | 16 of 16 items | 4801205, r31 sign-off | met |
| Coverage, lines and branches | 90% | top 100.0% and 99.8%, partition 99.4% and 97.2% | 4801205, r31 sign-off | met |
| Mutants caught | 26 of 30, 14 of 20 | top 27 of 30 and 20 of 20, partition 26 of 30 and 14 of 20 | 4801205, r31 sign-off | met, survivors listed in tb/README.rst |
| eq_part sign-off | SIGNOFF PASS | `SIGNOFF PASS eq_part: 29 passed` | 4801205, r31 | met |
| slough_eq sign-off | SIGNOFF PASS | `SIGNOFF PASS slough_eq: 30 passed` | 4801205, r31 | met |
| Setup and hold, eq_part, every mode and corner | met | setup +6.3 ps at SS, hold +5.2 ps at FF | 4801205, r31 | met |
| Setup and hold, top, every mode and corner | met | setup +43.2 ps (func) and +108.4 ps (shift) at SS, hold +7.5 ps (func) and +9.8 ps (shift) at FF | 4801205, r31 | met |
| Flat timing across the hierarchy, every mode and corner | met | worst setup +34.3 ps at SS in func, worst hold +5.2 ps at FF in shift | 4801205, r31 own check | met |
| Maximum transition 90 ps data | no waiver | no pin over at any corner (sign-off electrical, both levels) | 4801205, r31 sign-off | met |
| Clock-pin slew, 60 ps | every clock pin, every corner | eq_part 60.0 ps, top 52.8 ps (`clock_branch_4_north_1/A`), both at SS (own check) | 4801205, r31 | met |
| Static IR drop | 1.5% each level | eq_part 0.64%, top 0.96% (6.74 mV) | 4801205, r31 | met (estimate: SRAM power from typical views) |
| Skew through the hierarchy | at most 100 ps | 33.2 ps worst pair at SS (own check, extracted) | 4801205, r31 | met |
| Port registers within 50 ps of their mean | sign-off clocks | 40.7 ps (clk_core) | 4801205, r31 | met |
| Insertion budgets | 420 ps to a partition pin, 270 ps inside (specification, section 6.1) | 321.5 to 327.4 ps to the pins, 236.6 to 237.4 ps mean and 252.3 to 253.1 ps worst inside | 4801205, r31 own check | met |
| Clock trunks on trunk layers | at least 95% | eq_part 95.5% on M5 and M6 (55 nets); top 97.9% on M6 and M7 (115 nets), both under the leaf-level rule of the specification's section 6 | 4801205, r31 own check | met |
| SLVT share | at most 35% of cells | eq_part 18.7%, top 18.4% | 4801205, r31 own check | met |
| Partition cells | planned 25,000, ceiling 50,000 | 34,775 synthesized, 39,794 placed | 4801205, r31 | within ceiling |
| Top cells of its own | planned 12,000, ceiling 24,000 | 19,664 synthesized, 25,372 placed | 4801205, r31 | within ceiling (sign-off size) |
| Channels between partitions | at most 10 um | 6.0 um | 4801205, r31 own check | met |
| Top die | 7:1, at most 113,900 um2 | 888.30 x 126.90 um (112,725 um2) | 4801205, r31 | met |
| DRC and LVS | clean | both levels passed | 4801205, r31 | met |
| Scan shift through every chain | all chains | 8 partition and 9 top chains pass | 4801205, r31 own check | met |

Timing, power and IR figures that involve the SRAM macros rest on their
typical-only views (derated by 10% at every corner) and are estimates.

signoff/pending is empty: run r31 failed no limit. What stays open
without failing a limit is listed in the release table above and in
runs/r31_release.rst. No item is a fault of the sign-off command.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `models/` | simulation models of the three platform SRAM macros |
| `model/` | bit-exact Python reference model and its unit tests |
| `tb/`, `tests/` | top-level testbench, generated cases and their generator, four-state simulation |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and hooks by level; `flow/slough_eq/retired` holds ECO passes that no build sources (release 1.4 table) |
| `scripts/` | grade script, flow checks, CI script |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off,
version 1.6d), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and
Python 3.11 with pytest. Only `SIGNOFF PASS` from `signoff` counts as signed
off.

## Building and testing

`build/` holds every output and may be a link to a cache folder.

| Command | What it does |
|---|---|
| `scripts/ci.sh` | the test command: model tests, bench, coverage and mutants under `signoff`, the four-state simulation, the partition flow through placement with its checks, top synthesis, and `signoff --early` on both levels |
| `make eq_part-views` | partition to GDS and its timing views, one corner a session |
| `make slough_eq-eco` | top to GDS, then the ECO stage on the routed database |
| `make own-checks` | the project's own checks: flat timing, hierarchy skew and insertion, clock slew and trunk layers, SLVT share, floorplan figures, scan-enable proof, scan shift simulation, four-state simulation |
| `make hold-census` | hold delay cells of both routed levels by end point, mode, corner and cell, and FF hold with either corner's derates (scripts/hold_census.mk; `CENSUS_BUILD` names another build) |
| `make hold-margin` | fall of the partition's FF hold slack from the global-route estimate to sign-off's extraction |
| `make signoff` | both levels from a clean checkout to GDS, the top's ECO stage, both sign-off runs and the own checks (hours) |
| `make handoff` | the chip-integration views and reports in `build/handoff/`, from the routed results and the sign-off reports (section below) |
| `python3 tests/gen_cases.py` | regenerates `tests/cases/` from the reference model |
| `signoff run signoff/eq_part.toml` | whole sign-off of the partition (needs the routed database) |
| `signoff run signoff/slough_eq.toml` | whole sign-off of the top (needs the routed top and the partition's views and GDS) |

## Hand-off

`make handoff` writes the chip-integration views and reports into
`build/handoff/` from the routed results of both levels (the top's ECO
results once they exist, else its base run) and the sign-off reports in
`build/signoff/`. It starts no flow stage, and it fails when an input, a
view or a report is missing or empty. A run takes about six minutes.

| Path | Contents |
|---|---|
| `gds/` | GDS of `eq_part`, and of `slough_eq` with the partitions merged |
| `netlist/` | final netlists, and `.pg.v` netlists with VDD and VSS for the chip's LVS |
| `lef/`, `lib/` | abstracts, and timing views at SS, TT and FF, each written in a session of its own |
| `spef/` | parasitics at SS, TT and FF |
| `constraints/`, `scripts/grade.py` | the SDC of each mode as signed off, the grade's SDC and script |
| `reports/` | `summary.txt` first, then sign-off, timing, power, IR drop, DRC and LVS, clock layers, skew, SLVT share, floorplan, cells by kind, scan chains and the GDS check |
| `MANIFEST.tsv` | every file with its SHA-256 and source, and the commit it was built from |

Check failures printed during the run are results of the design, given in
the reports, not failures of the hand-off.
