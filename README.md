# slough-eq

slough-eq is the depth-adaptive harmonic tissue equalizer of a 128-channel
ultrasound receive ASIC. It filters 128 channels at 31.25 MS/s with a 16-tap
FIR filter per channel, whose taps are interpolated in depth between eight
stored zones and adapted once per frame from the measured spectral centroid.
It is built on ASAP7 at 1.0 GHz to the long-life grade as eight identical
hardened partitions (`eq_part`, 16 channels and 8 SRAM macros each) and a top
(`slough_eq`) with the APB register file, the depth-zone timing and the
frame-update engine.

![eq_part after placement](runs/eq_part_place.png)

*eq_part after detailed placement (run r02): even tap bank on the west edge,
odd tap bank and energy register file on the east edge, history register
files at the north edge.*

**Status: not signed off.** Both levels have RTL, a passing testbench and a
floorplan; the partition is placed with setup met at SS. Clock trees,
routing, GDS and the whole `signoff run` of either level are still open.

## Targets and measured results

The table gives each target of the specification against the latest
measurement, with the commit and run that produced it.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Latency, input port to output port | at most 18 cycles | 16 | b4520be, bench `test=workload` | met |
| Throughput | at least 4.0 samples a cycle | 4.00 | b4520be, bench `test=workload` | met |
| Full update pass, stream idle | at most 32,000 cycles | 24,655 | b4520be, bench `test=update` | met |
| Bench runs under `signoff` | all pass | 11 of 11 | b4520be, `--only lock,design,bench` | met |
| Coverage, lines and branches | 90% | passed | b4520be, `--only mutants,coverage` | met |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | b4520be, `--only mutants` | met, 3 survivors listed in tb/README.rst |
| Core clock at SS, derated, eq_part | 1.0 GHz | WNS +116.9 ps after placement, ideal clocks | b18585a, r02 | open until routed |
| Core clock at SS, derated, top's own paths | 1.0 GHz | not yet placed | | open |
| Hold at FF | met | +8.2 ps at placement, ideal clocks, slow derates | b18585a, r02 | open until routed |
| Partition cells | planned 25,000, ceiling 50,000 | 35,645 synthesized | b18585a, r02 | within ceiling; plan corrected |
| Top cells of its own | planned 12,000, ceiling 24,000 | 13,181 in a trial mapping | c25c205 | estimate |
| Starting utilization, partition | 54% | 54.0% | b18585a, r02 | met |
| SLVT share | at most 35% of cells | 21.5% (eq_part placed) | b18585a, r02 | met so far |
| Setup and hold in every mode and corner, routed | met | not run | | open |
| Maximum transition 90 ps data, 60 ps clock | met, no waiver | 0 violations at placement (data only) | b18585a, r02 | open until routed |
| Core skew through the hierarchy | at most 100 ps | not run | | open |
| Clock trunks on trunk layers | at least 95% | not run | | open |
| Static IR drop | 1.5% + 1.5% | not run | | open |
| Channels between partitions | at most 10 um | planned 6 um | | open |
| DRC and LVS | clean | not run | | open |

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
| `make eq_part-place` | partition through detailed placement |
| `make eq_part-check` | partition flow checks and floorplan check |
| `python3 tests/gen_cases.py` | regenerates `tests/cases/` from the reference model |
| `signoff run signoff/eq_part.toml` | whole sign-off of the partition (needs the routed database) |
