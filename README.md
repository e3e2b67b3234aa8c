# slough-eq

slough-eq is the depth-adaptive harmonic tissue equalizer of a 128-channel
ultrasound receive ASIC. It filters 128 channels at 31.25 MS/s with a 16-tap
FIR filter per channel, whose taps are interpolated in depth between eight
stored zones and adapted once per frame from the measured spectral centroid.
It is built on ASAP7 at 1.0 GHz to the long-life grade as eight identical
hardened partitions (`eq_part`, 16 channels and 8 SRAM macros each) and a top
(`slough_eq`) with the APB register file, the depth-zone timing and the
frame-update engine.

![eq_part routed](runs/eq_part_final.png)

*eq_part routed (run r04): even tap bank on the west edge, odd tap bank and
energy register file on the east edge, history register files at the north
edge. The placed top is in runs/slough_eq_place.png.*

**Status: not signed off.** The partition is routed to GDS, and its second
whole `signoff run` (commit 84ebdbe) ends SIGNOFF OPEN: 26 checks pass
(timing at every corner and mode, clocks, electrical, DRC, LVS, equivalence,
gate simulation, power) and only the IR drop is open, as listed in
signoff/pending (run record r04). The top is placed (r03) and has a clock
tree (r05); its routing, GDS and sign-off are open.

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
| Core clock at SS, derated, eq_part | 1.0 GHz | setup +5.9 ps routed, sign-off parasitics | 6ede880, r04 | met |
| Core clock at SS, derated, top's own paths | 1.0 GHz | WNS -11.3 ps after placement, ideal clocks | 8bc7f02, r03 | open |
| Hold at FF, eq_part | met | +2.7 ps routed, both modes | 6ede880, r04 | met, thin (a block loses 4 to 6 ps inside the top) |
| Hold, top | met at FF | -272.8 ps on 1,876 clk_apb scan inputs after placement; their func repair is still open | 8bc7f02 r03, 0b8fe07 r05 | open |
| Partition cells | planned 25,000, ceiling 50,000 | 35,645 synthesized | b18585a, r02 | within ceiling; plan corrected |
| Top cells of its own | planned 12,000, ceiling 24,000 | 20,296 synthesized, 22,713 placed | 8bc7f02, r03 | within ceiling |
| Starting utilization, partition | 54% | 54.0% | b18585a, r02 | met |
| SLVT share | at most 35% of cells | 19.5% eq_part routed, 17.4% top placed | 6ede880 r04, 8bc7f02 r03 | met so far |
| Setup and hold in every mode and corner, eq_part routed | met | func and shift at SS, TT, FF met | 6ede880, r04 | met |
| Maximum transition 90 ps data, 60 ps clock, eq_part | met, no waiver | electrical passed; clock pins 59.6 ps worst at SS | 6ede880, r04 | met |
| Partition skew and insertion | skew within budget, 200 ps insertion | 34.7 ps skew, 251 ps mean insertion at SS | 6ede880, r04 | insertion over budget |
| Core skew through the hierarchy | at most 100 ps | about 129 ps worst pair at SS after the top's tree, placement parasitics | 0b8fe07, r05 | open |
| Clock trunks on trunk layers, eq_part | at least 95% | 96.6% on M5 and M6 | 6ede880, r04 | met |
| Static IR drop, eq_part | 1.5% | 3.12% VDD, 3.21% VSS (macro power counted twice, see r04) | 6ede880, r04 | open |
| Channels between partitions | at most 10 um | 6.0 um | 8bc7f02 r03, 0b8fe07 r05 | met |
| Top die | 7:1 | 899.64 x 128.52 um | 0b8fe07, r05 | met |
| DRC and LVS, eq_part | clean | passed | 6ede880, r04 | met |
| DRC and LVS, top | clean | not run | | open |

Timing, power and IR figures that involve the SRAM macros rest on their
typical-only views (derated by 10% at every corner) and are estimates.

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
