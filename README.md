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

*slough_eq routed (release 1.2, run r24, commit 0c43a4b): the eight
partitions in one row, the west column with the APB register file, the
configuration crossing and the update engine, and the north and south
strips. The top's clock trunk and branches alone are in
runs/slough_eq_trunk.png, all its clock nets in runs/slough_eq_clock.png,
and the routed partition in runs/eq_part_final.png (the pictures are the
routed base run's, before the ECO stage).*

**Status: release 1.2 is commit 0c43a4b, built in run r24. Both levels end
SIGNOFF PASS and all 27 own checks pass, so the design is signed off as a
whole.** The build's `make signoff` ended `SIGNOFF PASS eq_part: 29
passed` and `SIGNOFF PASS slough_eq: 30 passed`, `signoff run --release`
passed on the partition and on the top (runs/r24_release.rst gives the
top's release run), and `make handoff` rebuilt the integration views from
the same build (`manifest: 131 files, commit 0c43a4b8f44c`). Release 1.2
cuts the partition's hold delay cells from 7,531 to 2,203 and its standard
cells from 46,138 to 40,847, at 51.95 mW against 52.11 mW; the whole block
draws 420.2 mW against 421.5 mW. The RTL is frozen at commit d399405
(specification, section 8).

Two points are plainly short of what the release set out to do:

* **The build is not one `make signoff` of one commit from an empty
  `build/`.** The clone was made at commit 3422540 with an empty `build/`,
  and the top's strip trunk was mended in four commits while the run went
  on (runs/r24_release.rst). Each make kept the stages whose inputs' content
  the new commit left unchanged, so every database was built by the code
  of commit 0c43a4b, but no single make of that commit started from an
  empty folder. The partition's four timing views are byte for byte those
  of development run r21.
* **The top's hold delay cells are 2,571, 10 over the target of at most
  2,561** (release 1.1's count, run r19). The hold passes on the new
  partition views placed 8 more HB4xp67 and 3 more BUFx2, and one other
  cell fewer, than release 1.1; the fast corner's derates would free 21 of the top's cells (`make
  hold-census` on r24), and the top's hold passes still use the slow
  corner's. One method was tried at the top, not three.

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
| Top trunk-layer share | 95.03% | at least 95%, margin reported | 95.3% (6,404.6 of 6,718.8 um on M6 and M7; 21.7 um or 0.3 points of margin) | met |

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
| Open | the top's trunk-layer share has no margin (95.0%); hold repaired with the slow corner's derates at the fast corner; near copies of the root-buffer code of `cts_before.tcl` and of `scan_stitch.tcl` between `flow/common` and `flow/slough_eq`, and of one corner's library reading in three scripts |
| Later commits | 4b0e778 and 7114867: run records, README, specification, design review and the emptied signoff/pending; no flow, constraint or RTL file. From f453d5b on, main holds release 1.2's work: the ECO stage split by pass (same database as release 1.1, run on r18's base), the partition's new hold repair (runs r20, r21), and the top's projected trunk-share gate (runs r22, r23); release 1.2 is 0c43a4b (run r24) |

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
measurement, with the commit and run that produced it. Run r24 is the
release build of release 1.2 (runs/r24_release.rst); release 1.1's figures
are in runs/r18_release.rst and release 1.0's in runs/r12_release.rst.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Latency, input port to output port | at most 18 cycles | 16 | 0c43a4b, r24 sign-off bench | met |
| Throughput | at least 4.0 samples a cycle | 4.00 | 0c43a4b, r24 sign-off bench | met |
| Full update pass, stream idle | at most 32,000 cycles | 24,655 | 0c43a4b, r24 sign-off bench | met |
| Bench runs under `signoff` | all pass | 16 of 16 items | 0c43a4b, r24 sign-off | met |
| Coverage, lines and branches | 90% | top 100.0% and 99.8%, partition 99.3% and 97.1% | 0c43a4b, r24 sign-off | met |
| Mutants caught | 26 of 30, 14 of 20 | top 28 of 30 and 20 of 20, partition 26 of 30 and 14 of 20 | 0c43a4b, r24 sign-off | met, survivors listed in tb/README.rst |
| eq_part sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | 0c43a4b, r24 | met |
| slough_eq sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | 0c43a4b, r24 | met |
| Setup and hold, eq_part, every mode and corner | met | setup +18.3 ps at SS, hold +5.8 ps at FF | 0c43a4b, r24 | met |
| Setup and hold, top, every mode and corner | met | setup +15.8 ps at SS, hold +4.1 ps (shift, FF) (sign-off) | 0c43a4b, r24 | met |
| Flat timing across the hierarchy, every mode and corner | met | SS func setup +15.8 ps, hold +22.4 ps; FF hold +4.9 ps (func), +4.1 ps (shift) | 0c43a4b, r24 own check | met |
| Maximum transition 90 ps data | no waiver | no pin over at any corner | 0c43a4b, r24 sign-off | met |
| Clock-pin slew, 60 ps | every clock pin, every corner | eq_part 59.8 ps, top 52.5 ps, both at SS (own check) | 0c43a4b, r24 | met |
| Static IR drop | 1.5% each level | eq_part 0.64%, top 0.96%, 1.60% together | 0c43a4b, r24 | met (estimate: SRAM power from typical views) |
| Skew through the hierarchy | at most 100 ps | 26.0 ps worst path at SS (own check, extracted) | 0c43a4b, r24 | met |
| Port registers within 50 ps of their mean | sign-off clocks | 35.9 ps (clk_core) | 0c43a4b, r24 | met |
| Insertion budgets | 420 ps to a partition pin, 270 ps inside (specification, section 6.1) | 323.9 to 335.2 ps to the pins, 232.5 to 234.8 ps mean and 259.2 ps worst inside | 0c43a4b, r24 own check | met |
| Clock trunks on trunk layers | at least 95% | eq_part 96.6% on M5 and M6; top 95.3% on M6 and M7 (102 nets above the leaf level; 95.0% in release 1.1, 71.1% in release 1.0) | 0c43a4b, r24 own check | met, the top with 0.3 points of margin |
| SLVT share | at most 35% of cells | eq_part 19.1%, top 17.9% | 0c43a4b, r24 own check | met |
| Partition cells | planned 25,000, ceiling 50,000 | 35,488 synthesized, 40,847 placed | 0c43a4b, r24 | within ceiling |
| Top cells of its own | planned 12,000, ceiling 24,000 | 19,297 synthesized, 25,225 placed | 0c43a4b, r24 | within ceiling (sign-off size) |
| Channels between partitions | at most 10 um | 6.0 um | 0c43a4b, r24 own check | met |
| Top die | 7:1, at most 113,900 um2 | 888.30 x 126.90 um | 0c43a4b, r24 | met |
| DRC and LVS | clean | both levels passed | 0c43a4b, r24 | met |
| Scan shift through every chain | all chains | 8 partition and 9 top chains pass | 0c43a4b, r24 own check | met |

Timing, power and IR figures that involve the SRAM macros rest on their
typical-only views (derated by 10% at every corner) and are estimates.

signoff/pending is empty since release 1.1: its last row, the top's
trunk-layer share, passed in run r18. What stays open without failing a
limit is listed in the release tables above and in runs/r24_release.rst.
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
