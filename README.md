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

*slough_eq routed (release 1.1, run r18, commit 861dd14; pixel for pixel
the picture of development run r13): the eight
partitions in one row, the west column with the APB register file, the
configuration crossing and the update engine, and the north and south
strips. The top's clock trunk and branches alone are in
runs/slough_eq_trunk.png, all its clock nets in runs/slough_eq_clock.png,
and the routed partition in runs/eq_part_final.png.*

**Status: release 1.1 is commit 861dd14, built in run r18. Both levels end
SIGNOFF PASS and all 27 own checks pass, so the design is signed off as a
whole.** One `make signoff` of that commit in a fresh clone with an empty
`build/` rebuilt both levels to GDS, the top's ECO stage included, and
ended `SIGNOFF PASS eq_part: 29 passed` and `SIGNOFF PASS slough_eq: 30
passed`. `signoff run --release` of both levels on the same build passed
too, and `make handoff` wrote the integration views. The top's clock below
the trunk is built as branches and taps (specification, section 6.1):
95.0% of its wire above the leaf level lies on M6 and M7, against the
specification's 95%, with no margin (runs/r13_top_clock.rst, run r17).
The release runs were started by hand beside the make once their inputs
stood (runs/r18_release.rst). The RTL is frozen at commit d399405
(specification, section 8).

**Release 1.2 is in progress and not signed off; main no longer builds
release 1.1's databases.** Its aim is to cut the hold delay cells. The
partition built from main (development run r21, commit 66cfdf9) ends
`SIGNOFF PASS eq_part: 28 passed` with 2,203 hold cells against 7,531 and
40,847 standard cells against 46,138 (runs/r20_part_hold.rst). The top
built on those views (run r23, commit 057724a) is not closed: its routed
strip trunk drives one clock pin at 64.0 ps at SS, and its ECO stage moved
four strip trunk nets from M6 to M4 (trunk share 77.7%, worst clock pin
86.5 ps, FF hold -1.9 ps; runs/r22_top_hold.rst). Release 1.1 (commit
861dd14) stays the signed-off design until release 1.2 ends SIGNOFF PASS
on both levels.

## Release 1.2 (in progress)

Targets of the hold-cell recovery against release 1.1. Development runs in
the development build; no clean-checkout run yet.

| Figure | Release 1.1 (r18) | Release 1.2 target | Measured | Commit, run | State |
|---|---|---|---|---|---|
| Hold delay cells per partition | 7,531 | at most 3,000 | 2,203 (2,137 and 66 BUFx2 after delay cells) | 66cfdf9, r21 (`make hold-census`) | met in development |
| Placed standard cells per partition | 46,138 | at most 42,000 | 40,847 | 66cfdf9, r21 own check | met in development |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS, 28 checks (setup +18.3 ps at SS, hold +5.8 ps at FF) | 66cfdf9, r21 | met in development |
| Partition power at the workload | 52.11 mW | not above release 1.1 | 51.95 mW (estimate: SRAM power from typical views) | 66cfdf9, r21 sign-off | met in development |
| Hold delay cells at the top | 2,561 (r19, from r18) | not above 2,561 | not measured: top not closed | 057724a, r23 | open |
| Top sign-off and own checks | SIGNOFF PASS, 27 of 27 | the same | not run: the ECO stage broke the trunk (77.7%, 86.5 ps) | 057724a, r23 | open |
| Top trunk-layer share | 95.03% | at least 95%, margin reported | 95.2% routed, 77.7% after the ECO stage | 057724a, r23 stage reports | open |

The hold census of release 1.1 (run r19, runs/r19_hold_census.rst) found
the partition's cells on scan inputs (4,782), SRAM inputs (1,367) and
register inputs (1,146), nearly all BUFx2 added for the 20 ps repair
margin: 1,191 of 5,249 end points would miss hold at FF without them. The
partition's hold passes now use the kit's delay cells, the fast corner's
clock derate and a 12 ps margin derived from release 1.1's fall from the
global-route estimate to the extraction (specification, section 4.5). The
fast corner's own derates would have freed 20 of the top's cells, so the
top keeps the slow corner's.

## Release 1.1

| Item | State |
|---|---|
| Commit and run | 861dd14, run r18 (runs/r18_release.rst), `make signoff` from a clean checkout |
| eq_part sign-off | `SIGNOFF PASS eq_part: 29 passed`, also with `--release` |
| slough_eq sign-off | `SIGNOFF PASS slough_eq: 30 passed`, also with `--release` |
| Own checks | 27 of 27 pass |
| Hand-off | `make handoff` on the r18 build (section below) |
| Open | the top's trunk-layer share has no margin (95.0%); hold repaired with the slow corner's derates at the fast corner; near copies of the root-buffer code of `cts_before.tcl` and of `scan_stitch.tcl` between `flow/common` and `flow/slough_eq`, and of one corner's library reading in three scripts |
| Later commits | 4b0e778 and 7114867: run records, README, specification, design review and the emptied signoff/pending; no flow, constraint or RTL file. From f453d5b on, main holds release 1.2's work: the ECO stage split by pass (same database as release 1.1, run on r18's base), the partition's new hold repair (runs r20, r21), and the top's projected trunk-share gate (runs r22, r23) |

## Release 1.0

| Item | State |
|---|---|
| Commit and run | 1da8bb9, run r12 (runs/r12_release.rst), `make signoff` from a clean checkout |
| eq_part sign-off | `SIGNOFF PASS eq_part: 29 passed`, also with `--release` |
| slough_eq sign-off | `SIGNOFF PASS slough_eq: 30 passed`, also with `--release` |
| Own checks | 21 of 27 pass; the top's trunk-layer share fails at every corner and mode |
| Hand-off | `make handoff` on the r12 build (section below) |
| Open | trunk-layer share at the top (71.1%; met in release 1.1); hold repaired with the slow corner's derates at the fast corner; near copies of the root-buffer code of `cts_before.tcl` and of `scan_stitch.tcl` between `flow/common` and `flow/slough_eq` |
| Later commits | 6c98fc5, 8a245d6 and 861dd14 rebuild the top's clock below the trunk and keep it through the ECO stage (runs r13 to r17, release 1.1). 143f484 tightens the bench (the figure pass must take the specified 24,655 cycles), which catches one more mutant; its bench and mutant runs were made in a development checkout, not in r12. 6661ab4 makes the partition's clock tree stage source the shared clock-net split; the partition rebuilt from its clock tree stage in a development checkout gave the same databases and views as r12, bit for bit |

The r12 databases are bit for bit those of runs r06 (partition) and r11
(top), so the earlier records of those runs describe them too. No row in
signoff/pending is a fault of the sign-off command.

## Targets and measured results

The table gives each target of the specification against the latest
measurement, with the commit and run that produced it. Run r18 is the
release build of commit 861dd14 (runs/r18_release.rst); release 1.0's
figures are in runs/r12_release.rst.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Latency, input port to output port | at most 18 cycles | 16 | 861dd14, r18 sign-off bench | met |
| Throughput | at least 4.0 samples a cycle | 4.00 | 861dd14, r18 sign-off bench | met |
| Full update pass, stream idle | at most 32,000 cycles | 24,655 | 861dd14, r18 sign-off bench | met |
| Bench runs under `signoff` | all pass | 16 of 16 items | 861dd14, r18 sign-off | met |
| Coverage, lines and branches | 90% | passed | 861dd14, r18 sign-off | met |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | 861dd14, r18 sign-off | met, survivors listed in tb/README.rst |
| eq_part sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | 861dd14, r18 | met |
| slough_eq sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | 861dd14, r18 | met |
| Setup and hold, eq_part, every mode and corner | met | setup +12.6 ps at SS, hold +16.9 ps at FF | 861dd14, r18 | met |
| Setup and hold, top, every mode and corner | met | setup +16.4 ps at SS, hold +4.0 ps (shift, FF) (sign-off) | 861dd14, r18 | met |
| Flat timing across the hierarchy, every mode and corner | met | SS func setup +16.4 ps, hold +35.4 ps; FF hold +6.0 ps (func), +4.0 ps (shift) | 861dd14, r18 own check | met |
| Maximum transition 90 ps data | no waiver | no pin over at any corner | 861dd14, r18 sign-off | met |
| Clock-pin slew, 60 ps | every clock pin, every corner | eq_part 59.8 ps, top 52.8 ps, both at SS (own check) | 861dd14, r18 | met |
| Static IR drop | 1.5% each level | eq_part 0.64%, top 0.97%, 1.61% together | 861dd14, r18 | met (estimate: SRAM power from typical views) |
| Skew through the hierarchy | at most 100 ps | 26.9 ps worst path at SS (own check, extracted) | 861dd14, r18 | met |
| Port registers within 50 ps of their mean | sign-off clocks | 36.8 ps (clk_core) | 861dd14, r18 | met |
| Insertion budgets | 420 ps to a partition pin, 270 ps inside (specification, section 6.1) | 332 to 349 ps to the pins, 235 ps mean and 260 ps worst inside | 861dd14, r18 own check | met |
| Clock trunks on trunk layers | at least 95% | eq_part 96.8% on M5 and M6; top 95.0% on M6 and M7 (102 nets above the leaf level; 71.1% in release 1.0) | 861dd14, r18 own check | met, the top with no margin |
| SLVT share | at most 35% of cells | eq_part 16.9%, top 17.9% | 861dd14, r18 own check | met |
| Partition cells | planned 25,000, ceiling 50,000 | 35,488 synthesized, 46,138 placed | 861dd14, r18 | within ceiling |
| Top cells of its own | planned 12,000, ceiling 24,000 | 19,297 synthesized, 25,210 placed | 861dd14, r18 | within ceiling (sign-off size) |
| Channels between partitions | at most 10 um | 6.0 um | 861dd14, r18 own check | met |
| Top die | 7:1, at most 113,900 um2 | 888.30 x 126.90 um | 861dd14, r18 | met |
| DRC and LVS | clean | both levels passed | 861dd14, r18 | met |
| Scan shift through every chain | all chains | 8 partition and 9 top chains pass | 861dd14, r18 own check | met |

Timing, power and IR figures that involve the SRAM macros rest on their
typical-only views (derated by 10% at every corner) and are estimates.

signoff/pending is empty since release 1.1: its last row, the top's
trunk-layer share, passed in run r18. What stays open without failing a
limit is listed in the release table above and in runs/r18_release.rst.
No item was ever a fault of the sign-off command: equiv and rtl pass since
the partitions' rewired scan_in pins are held under `[[inserted]]`.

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
