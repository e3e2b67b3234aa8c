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

*slough_eq routed (release 1.3, run r26, commit 01c49a0): the eight
partitions in one row, the west column with the APB register file, the
configuration crossing and the update engine, and the north and south
strips. The top's clock trunk and branches alone are in
runs/slough_eq_trunk.png, all its clock nets in runs/slough_eq_clock.png,
and the routed partition in runs/eq_part_final.png (the pictures are the
routed base run's, before the ECO stage).*

**Status: release 1.3 is commit 01c49a0, built in run r26. It is not
signed off: the top misses setup at SS in func by 15.2 ps at one endpoint,
and three own checks fail.** The build's `make signoff` ended `SIGNOFF
PASS eq_part: 29 passed` and `SIGNOFF FAIL slough_eq (not signed off): 27
passed; failed: slack, levels; open: record`. Each miss stands in
signoff/pending with its figure and cause. Release 1.3 repairs six faults
(seven cases) of the RTL of both levels that directed tests at the top
ports found (section below), and counts every clock net that drives no
register or SRAM clock pin as above the leaf level.

Main now holds a fix for every miss of r26, each shown on a preview build
but not yet in one release build:

* **Top setup.** The output registers take their reset from a register of
  their own (commit 17f8637). The ECO stage's slew repair, which hung 502
  buffers on r27's routed top and left 96 routing violations, now repairs
  nets with a routed wire to 10% under the limit (commit db3cd82). On r27's
  top it added 4 buffers, routed clean, and left setup +7.7 ps at SS and
  hold +4.5 ps at FF; the top's sign-off of that database passed every
  timing, layout and simulation check (run r28e, runs/r28_release.rst).
* **Clock pin slew and trunk share at the top.** Clock runs that the global
  router put under M6 or M7 strap pairs move into the gaps, and a net above
  the leaf level that the detailed router bends is routed again (commits
  db3cd82 and 2bae645). r27's clock tree database then routed with a worst
  clock pin of 58.4 ps at SS and a share of 97.9% (run r28r-2; r26: 66.1 ps
  and 95.4%).
* **Partition insertion inside the top.** The tree builder's delay chains
  each overshot by about a buffer; the partition now cuts them back
  (commit 1e906b9). The partition signs off with setup +6.3 ps and hold
  +5.2 ps (run r28p-1), and timed flat inside r27's top its insertion reads
  252.2 to 253.1 ps against 270 ps (run r28p-2, an estimate, since that top
  was balanced to the earlier partition).

Run r28, a release build of db3cd82, signed off its partition and was
stopped at the top's route stage, once r28r had shown that db3cd82 alone
leaves two clock nets bent. No release build has yet carried commits
1e906b9 and 2bae645 from a clean checkout, so the design is not signed off,
and no build is one `make signoff` of one commit.

## Release 1.3

Release 1.3 repairs the faults below. Each has a check in the bench that
fails on release 1.2's RTL and passes on release 1.3's (tb/README.rst),
and every RTL change is listed with its reason in the specification,
section 8.

| Fault | Repair | Bench check |
|---|---|---|
| An energy command replaced one still pending in its partition, so an ENERGY_RD during a pass could hang the pass, or an S was lost | the engine sends a partition its next energy command only after the last one's read data or energy credit is back | `limits`: `energy_reads_in_pass`; `update`: `skips_in_traffic` |
| Two samples of one slot two cycles apart: the first one's terms were lost | write-to-read bypass in the energy unit | `limits`: `late_strobe_energy`, `long_strobe_energy` |
| After an APB reset the next indirect access ended on the cut access's completion and was never done | a cut access ends with no acknowledge, and the next request starts after it | `resets`: `apb_reset_next_tap_read`, `apb_reset_next_tap_write` |
| A beat one cycle before the starting frame_strobe was not in the first channel-zone's sums | an engine operation also waits for an accumulation at stage E7 | `update`: `beat_before_strobe` |
| A term used the old rounding offset with the new ESHIFT | ESHIFT travels with each term | `limits`: `eshift_change` |
| A load during a line gave period d + 1 the zone of one layout and the fraction of the other | FSTEP is registered at the edge of the zone compares | `depth`: `load_next_period`, `load_after_next_period` |

The engine's wait for a partition's energy command no longer enters the
enable of the target pipeline (specification, section 8). Latency stays
16 cycles, throughput 4 samples a cycle and a regular pass with the stream
idle 24,655 cycles (sign-off bench, run r26). The new energy-credit logic
leaves one surviving mutant, listed in tb/README.rst with its reason. The
ECO stage ran its slew, hold-link and strip-trunk passes and its new swap
of delay cells on shift setup misses (two cells in r26); its timing passes
stay in the tree, off (`EQ_ECO_TIMING`, off since run r16).

| Item | State |
|---|---|
| Commit and run | 01c49a0, run r26 (runs/r26_release.rst); clone of 211b7eb with an empty `build/`, 01c49a0 pulled before any top stage began |
| eq_part sign-off | `SIGNOFF PASS eq_part: 29 passed` in `make signoff`; setup +3.0 ps at SS, hold +1.4 ps at FF, 51.98 mW (estimate: SRAM power from typical views) |
| slough_eq sign-off | `SIGNOFF FAIL slough_eq (not signed off): 27 passed; failed: slack, levels; open: record` (levels and three slack items on stale pending rows alone; record open on setup slack and wire length, +2.5%) |
| Top timing at sign-off | setup -15.2 ps at SS in func (one endpoint, reset path), +47.9 ps at SS in shift; hold +5.0 ps in func and +1.1 ps in shift at FF; 25,994 placed cells, 420.7 mW (estimate), 0.96% static drop |
| Own checks | 19 of 27 pass; `clock_check_slough_eq` (clock pin slew 66.1 ps; trunk share 95.4%, met) at every corner and mode, `flat_timing` at SS in func and `hier_skew` fail |
| Hand-off | `make handoff` on the r26 build (`manifest: 131 files, commit 01c49a07b87f`); insertion to the port registers clk_core 578.9, 461.5 and 405.0 ps, clk_apb 124.1, 94.5 and 80.4 ps at SS, TT and FF |
| Open | the reset path to `out_data[60]` (-15.2 ps); the clock pin slew at `clock_column_2/A` and the channel 2 and 4 fork loads; the partitions' insertion inside the top (274.3 ps against 270); no single clean make of one commit; one surviving mutant in the energy credit's logic; the top's hold passes with the slow corner's derates; near copies of the root-buffer code of `cts_before.tcl`, of `scan_stitch.tcl` between `flow/common` and `flow/slough_eq`, and of the two slew loops in `flow/slough_eq/eco_slew.tcl`; the clock-net walk of `flow/common/clock_nets.tcl` repeats that of `flow/slough_eq/eco_nets.tcl` |

Commit c2f145c tidies the comment of
`flow/slough_eq/eco_hold_trim.tcl` and writes one of its procedures
shorter, with the same result; it was not rebuilt. Later commits: 17f8637
(the output registers' own reset stage, its reset tree, and the move of
lifted clock runs into the gaps between M7 straps) and the ECO stage's
routing retries, built in run r27 with no top sign-off; db3cd82 (ECO slew
margins, bent clock nets routed again), built in run r28 to the top's
route stage; 1e906b9 (the partition's delay chains) and 2bae645 (runs
under strap pairs), shown on preview builds only (runs r28p-1, r28p-2,
r28r-2); 8e83b1d names the earlier leaf rule at the trunk-layer shares of
releases 1.0 to 1.2 (documents only). The walk of `flow/common/delay_chains.tcl`
from a clock cell to its output repeats that of `flow/common/clock_split.tcl`.

Run r25 (commit 05e664d, runs/r25_release.rst) built release 1.3 before
these changes and missed setup and hold at the top (-20.9 ps func and
-97.7 ps shift at SS, -0.9 ps at FF) and the trunk share (92.9%).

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

The table gives each target of the specification against the latest
measurement of a build whose sign-off ran to the end, with the commit and
run that produced it. Run r26 is the latest release build of release 1.3
(runs/r26_release.rst). Preview builds of the later commits (runs r28e,
r28r-2 and r28p-2, runs/r28_release.rst and runs/r28p_part_delay_chains.rst)
are named where they differ; none of them is a release build. Release 1.2's figures are in runs/r24_release.rst, release 1.1's
in runs/r18_release.rst and release 1.0's in runs/r12_release.rst.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Latency, input port to output port | at most 18 cycles | 16 | 01c49a0, r26 sign-off bench | met |
| Throughput | at least 4.0 samples a cycle | 4.00 | 01c49a0, r26 sign-off bench | met |
| Full update pass, stream idle | at most 32,000 cycles | 24,655 | 01c49a0, r26 sign-off bench | met |
| Bench runs under `signoff` | all pass | 16 of 16 items; 16 of 16 also on the RTL of commit 17f8637, in a development checkout | 01c49a0, r26 sign-off | met |
| Coverage, lines and branches | 90% | top 100.0% and 99.8%, partition 99.4% and 97.2% | 01c49a0, r26 sign-off | met |
| Mutants caught | 26 of 30, 14 of 20 | top 27 of 30 and 20 of 20, partition 26 of 30 and 14 of 20 | 01c49a0, r26 sign-off | met, survivors listed in tb/README.rst |
| eq_part sign-off | SIGNOFF PASS | `SIGNOFF PASS eq_part: 29 passed` (also in both makes of r27, same figures) | 01c49a0, r26 | met |
| slough_eq sign-off | SIGNOFF PASS | `SIGNOFF FAIL slough_eq (not signed off): 27 passed; failed: slack, levels; open: record`; r28e (r27's top after db3cd82's ECO stage, development checkout) passed every timing, layout and simulation check and failed only on that checkout's stale pending row, older partition sign-off and one excepted endpoint since recorded | 01c49a0, r26 | missed |
| Setup and hold, eq_part, every mode and corner | met | setup +3.0 ps at SS, hold +1.4 ps at FF | 01c49a0, r26 | met |
| Setup and hold, top, every mode and corner | met | setup -15.2 ps (func, the reset path to `out_data[60]`) and +47.9 ps (shift) at SS, hold +5.0 ps (func) and +1.1 ps (shift) at FF (sign-off); r28e: setup +7.7 ps (func) at SS, hold +4.5 ps (func) at FF | 01c49a0, r26 | missed |
| Flat timing across the hierarchy, every mode and corner | met | SS setup -15.5 ps (func, the same reset path); every other corner and mode passes; r28p-2 passes SS in func at +7.7 ps (other corners not run) | 01c49a0, r26 own check | missed |
| Maximum transition 90 ps data | no waiver | no pin over at any corner (sign-off electrical, both levels) | 01c49a0, r26 sign-off | met |
| Clock-pin slew, 60 ps | every clock pin, every corner | eq_part 60.0 ps, top 66.1 ps (`clock_column_2/A`), both at SS (own check); r28r-2's routed base 58.4 ps at SS (stage report, before an ECO stage) | 01c49a0, r26 | partition met, top missed |
| Static IR drop | 1.5% each level | eq_part 0.64%, top 0.96% (6.75 mV) | 01c49a0, r26 | met (estimate: SRAM power from typical views) |
| Skew through the hierarchy | at most 100 ps | 42.8 ps worst pair at SS (own check, extracted) | 01c49a0, r26 | met |
| Port registers within 50 ps of their mean | sign-off clocks | 43.3 ps (clk_core) | 01c49a0, r26 | met |
| Insertion budgets | 420 ps to a partition pin, 270 ps inside (specification, section 6.1) | 324.1 to 329.9 ps to the pins, 240.0 to 241.1 ps mean and 273.2 to 274.3 ps worst inside; r28p-2 252.2 to 253.1 ps worst inside (estimate, top balanced to the earlier partition) | 01c49a0, r26 own check | missed inside (4.3 ps) |
| Clock trunks on trunk layers | at least 95% | eq_part 95.9% on M5 and M6 (58 nets); top 95.4% on M6 and M7 (112 nets), both under the leaf-level rule of the specification's section 6; r28r-2's routed base 97.9% (115 nets) | 01c49a0, r26 own check | met |
| SLVT share | at most 35% of cells | eq_part 18.6%, top 16.4% | 01c49a0, r26 own check | met |
| Partition cells | planned 25,000, ceiling 50,000 | 34,775 synthesized, 40,078 placed | 01c49a0, r26 | within ceiling |
| Top cells of its own | planned 12,000, ceiling 24,000 | 19,627 synthesized, 25,994 placed | 01c49a0, r26 | within ceiling (sign-off size) |
| Channels between partitions | at most 10 um | 6.0 um | 01c49a0, r26 own check | met |
| Top die | 7:1, at most 113,900 um2 | 888.30 x 126.90 um | 01c49a0, r26 | met |
| DRC and LVS | clean | both levels passed | 01c49a0, r26 | met |
| Scan shift through every chain | all chains | 8 partition and 9 top chains pass | 01c49a0, r26 own check | met |

Timing, power and IR figures that involve the SRAM macros rest on their
typical-only views (derated by 10% at every corner) and are estimates.

signoff/pending lists every miss of run r26 that no later finished build
has cleared, with its figure and cause and the preview figures of the fix:
the top's clock check, the hierarchy skew's insertion and the flat timing.
What stays open without failing a limit is listed in the release tables
above and in runs/r26_release.rst. No item is a fault of the sign-off
command.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `models/` | simulation models of the three platform SRAM macros |
| `model/` | bit-exact Python reference model and its unit tests |
| `tb/`, `tests/` | top-level testbench, generated cases and their generator, four-state simulation |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and hooks by level |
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
