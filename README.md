# Crowfoot-RSP

Crowfoot-RSP is an eight-slice Gen-Z memory-semantic responder for a
fabric-attached memory controller, in ASAP7. Request packets arrive from the
fabric link layer as 256-bit beats, are checked for ECRC and access key, and are
split into 64-byte sub-requests for eight media channels. Read data returns out
of order by tag, leaves as response packets in address order, oldest complete
tag first, and is held in replay memories until the link layer acknowledges it.
The top level `crowfoot` holds the hub in a spine between two rows of four
copies of the hardened slice `crowfoot_slice`, each with four SRAM macros. The
base revision targets 962 MHz (1039.5 ps); a 1.0 GHz revision follows by timing
ECO.

![Routed top, run T16 (the layout of T17 and the start of T17-1G)](runs/top_routed.png)

**Status.** The design is not signed off. Release 1.0, at commit
`1bf4dad`, was signed off on its RTL, which has since been repaired for
three faults (RTL Repair Record): write commands waited for write-data
room, so a read behind writes to its own channel missed the 10-cycle limit
(278 cycles, run F1) and more write commands waited for data than the
interface allowed, and two reset synchronizers were read by several flops
of the other clock at once. The repaired RTL passes the testbench at both
levels with 9 cycles (run F2). Its layouts are being built again from
synthesis, and `signoff/pending` lists what is not yet built or signed off.
The rest of this section describes release 1.0. `RELEASE=1 make signoff` from a
clean checkout, with `build/` linked to an empty cache folder (run R1,
Release Build Record; the command was started six times on the one build
folder, see below), built both levels of both revisions from synthesis to
GDS, each layout equal to the recorded one apart from dates. Its four
sign-off runs, each with `--release`, gave SIGNOFF PASS, and their record
checks passed (17 of 17 figures at each slice and 18 of 18 at each top
within 2% of `runs/signoff.csv`; the slack figures the same to 0.1 ps).
Every own check passed. R1 finished at commit `1ea5607`; the figures below
come from the runs named beside them, whose layouts R1 built again.

- 962 MHz slice: SIGNOFF PASS (run S11). S11 is the routed slice of run S9
  after a closing round of five SLVT swaps behind the media ready inputs
  (`make slice-close`), which keeps its pins, wires and LEF.
- 962 MHz top: SIGNOFF PASS (run T17, pictured): T16's layout (T13's routed top after the repair round and a closing round of threshold swaps, timed
  on slice views whose input checks carry the slice's own derates) with the
  closed slice. Setup +12.8 ps at SS, hold +0.9 ps at FF.
- 1.0 GHz slice: SIGNOFF PASS (run S10-1G, ECO rounds 1 and 2: six return
  data inverters and 28 cells behind the media inputs in SLVT).
- 1.0 GHz top: SIGNOFF PASS (run T17-1G, ECO rounds 1 to 3: 96 SLVT swaps
  and 2 hold swaps, 9 cells one drive step up, 4 SLVT swaps). Setup +3.2 ps
  at SS on the readout's reservation registers, hold +1.6 ps at FF on
  slice 7's media write ready input.
- Own checks: all pass at both rates, flat timing included (base, T17 with
  S11: setup +9.3 ps, hold +2.7 ps; 1.0 GHz, T17-1G with S10-1G: setup
  +2.6 ps, hold +2.6 ps).

The recorded runs were made stage by stage through make. R1 made them
again with the one command, started six times on the same build folder: it
began in a clone at another path and, for the top, went on with the clone
mounted at the recorded checkout's path (see Open items). The run records
are under `runs/`. The RTL is frozen at commit `edc9be0` (Crowfoot-RSP
Specification, Section 12). Each figure below names the run that made it; runs are listed
in `runs/runs.rst`.

## Targets and measured results

The table gives every target with its measured figure for both revisions.

| Target | Specification | 962 MHz | 1.0 GHz |
|---|---|---|---|
| Egress payload share, 256-byte reads, random 16-byte alignment | at least 85% | 85.85% (bench test=workload, NUM_TAGS 48, S9) | same RTL |
| Same, 64-byte alignment | (recorded) | 85.87% (bench test=aligned64, S9) | same RTL |
| Read request to first media command | at most 10 cycles | 9, also behind 4, 12 and 40 back-to-back 64-byte writes to the read's channel and behind 12 writes whose data is held off (bench test=latency, run F2 on the repaired RTL; 278 on the release 1.0 RTL, run F1) | same RTL |
| Bench runs | all pass | 14 of 14 items (S11, T17) | 13 of 13 (S10-1G); top passes (T17-1G) |
| Mutants, top draw: all / control | 26 of 30 / 14 of 20 | 27 / 20 (T16: 90%, control 100%) | passes (T17-1G: 90%, control 100%) |
| Mutants, slice draw: all / control | 26 of 30 / 14 of 20 | 26 / 19 (S11) | passes (S10-1G) |
| Survivors proved unobservable at the ports | (own check) | 9 of 9, slice 103 under the hub's return word limit, assumed (`tests/formal/run_proofs.sh`) | same RTL |
| Line and branch coverage, both levels | 90% | 100% / 100% (S9, T13) | same RTL |
| Slice setup / hold slack, extracted, all corners | at least 0 | +6.4 ps (SS) / +13.2 ps (FF) (S11; S9 the same) | +10.3 ps / +13.2 ps, SIGNOFF PASS (S10-1G, ECO rounds 1 and 2, 34 cells resized) |
| Slice IR drop, fed under the top's M7 straps | at most 0.5% | 0.47% (S11) | ir passes (S10-1G; 0.486% in S9-1G) |
| Slice DRC and router violations | 0 | 0 / 0 (S11) | 0 / 0 (S10-1G) |
| Slice clock latency / skew | 250 ps / 100 ps | 206 ps / 27 ps at SS (S11) | unchanged tree (S10-1G) |
| Slice utilization | 54% (check allows 2 points) | 55.05% (S11) | 55.05% (S10-1G) |
| SLVT share, slice / top | at most 25% | 20.34% / 21.36% (S11 / T17) | 20.50% / 21.46% (S10-1G / T17-1G) |
| Top setup / hold slack, extracted, all corners, on the derated slice views | at least 0 | +12.8 ps (SS) / +0.9 ps (FF) (T17; T16 on S9 +1.7 / +0.9) | +3.2 ps (SS) / +1.6 ps (FF) (T17-1G, rounds 1 to 3); -26.7 ps before the rounds, -17.9 ps after round 1 (T16-1G) |
| Top slew, max transition 320 ps | no violation | none (electrical PASS, T17) | none, worst 287 ps at SS (T17-1G) |
| Top clock pin slew at TT | at most 60 ps | 58.7 ps, clocks pass (T17; T13: 153.2 ps on 6 pins) | 58.9 ps, clocks pass (T17-1G) |
| Top final netlist against synthesis / RTL | equal | equal / equal (T17) | equal / equal, frozen passes (T17-1G) |
| Top gate-level bench on the final netlist | all pass | pass (T17) | pass (T17-1G) |
| Top global-route overflow / busiest spine cut | 0 / 73% planned | 0 / 75.3% of usable tracks (T13) | frozen |
| Top detailed-route violations | 0 | 0 (T16; T17 the same database) | 0 (T17-1G) |
| Top routing / DRC / LVS checks | pass | pass / pass, 0 violations / pass (T17) | pass / pass, 0 violations / pass (T17-1G) |
| Top logic cells | 74,000 planned (limit 148,000) | 74,495 (T17, size PASS) | 74,495 (T17-1G) |
| Placed cells, whole design | about 193,000 (first estimate) | 8 x 17,977 slice (S11) + 94,793 top (T17) = 238,609 (estimate in Specification, Section 10.6) | the same; 111 top and 34 slice cells resized |
| Top die | at most 190,900 um2, 2:1 | 617.8 x 308.9 um (T17) | frozen |
| Top IR drop, VDD / VSS | at most 2.5% (3% with the slice) | 2.15% / 1.89%, 365.2 mW (T17), with the slice's 0.47% at most 2.62% / 2.36% (T15 and S9) | 2.19% / 1.93% (T17-1G) |
| Flat timing, both levels, all corners and modes | at least 0 | setup +9.3 ps (SS, func, `mc4_wdata_ready` into slice 4), hold +2.7 ps (FF); all corners and modes pass (T17 with S11; T16 with S9: -5.3 ps) | setup +2.6 ps (SS, func, `mc4_wdata_ready` into slice 4; the readout paths +3.2 ps), hold +2.6 ps (FF); all corners and modes pass (T17-1G with S10-1G) |
| Clock insertion / skew across both levels | 600 ps / 100 ps | 574.3 ps / 87.9 ps at SS, 74.4 at TT, 72.4 at FF (T17 with S11) | 574.5 ps / 87.8 ps at SS, 74.4 at TT, 72.7 at FF (T17-1G with S10-1G) |

![Top level after the clock tree (run T8)](runs/top_clock_tree.png)

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` project models of both fake macros |
| `tb/` | self-checking top-level testbench and reference model |
| `model/` | Murphi models of the link protocol and the hub pipeline (`make model`) |
| `constraints/` | SDC of each level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `signoff/` | locked limits, sign-off configuration of each level, open items |
| `designs/` | design descriptions read by the sign-off tool |
| `doc/` | specification, interface specification and review table |
| `runs/` | run records, report excerpts and layout pictures |
| `eco/` | timing ECO rounds of the 1.0 GHz revision and the script that runs a round |
| `tests/` | own checks (floorplan, scan shift, X after reset, ECO count, formal proofs) and their bad inputs |

## Tools

The project needs the installed `signoff` command (the sign-off tool; only
its SIGNOFF PASS is sign-off), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD and OpenSTA (`sta`), Yosys with `read_slang`,
Verilator 5, Icarus Verilog (the four-state check after reset), KLayout with
its Python module (GDS), `xvfb-run` (layout pictures), and rumur for the
protocol models (`apt-get install rumur`, outside CI).

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants, both levels through placement, early sign-off of both levels, the floorplan check, and the scan shift and X-after-reset checks with their bad inputs (`.ci/run` on a clean clone with an empty HOME at commit `b28ab70`: 9 of 9 steps passed in 15.6 min, niced, with nothing else running) |
| `make signoff` | both levels of both revisions from synthesis to GDS, then `signoff run` of all four configurations and the own checks of both revisions (`tests/run_signoff.sh`); `RECORD=1` writes the runs' figures to `runs/signoff.csv`; `RELEASE=1` applies the release bars, which compare the figures with that record (the tool refuses both in one run, so the two are not combined) |
| `make slice-abstract` | slice from synthesis to GDS and its LEF and Liberty views for the top, plain and derated (`abstract/derated`, whose input checks carry the slice's derates) |
| `make slice-close` | the slice's closing round (`eco/slice_close.tcl`) on a copy of the routed slice, then fill, extraction, GDS and views in `build/crowfoot_slice_closed`: the slice that the base signs off and the top's GDS holds |
| `make top-final` | top from synthesis to GDS on the slice's views, with the repair on the extracted routed top (`make top-repair`) ahead of fill; its closing round and final stage read the derated views |
| `make slice-1g-abstract` | 1.0 GHz slice: a copy of the routed base slice, the ECO rounds with their counts, fill, extraction, GDS and views |
| `make top-1g-final` | 1.0 GHz top, the same on the 1.0 GHz slice's derated views (rounds 1 to 3, T17-1G) |
| `make eco-count-test` | a bad round that moves a flop, which the ECO count must fail (about 40 min on three threads) |
| `make views` | hand-off views of both revisions and levels (below) |
| `make model` | protocol models |

Every stage is rerun only when the content of its inputs changes; the build
folder `build/` may be a link to a cache folder. Thread counts are pinned in
the flow (4, and 12 for the top's detailed routing and its repair, 3 in a
slice ECO round and in the slice's closing round, 8 in a top ECO round), so a
rebuild repeats a layout.

The own checks that `make signoff` runs beside the sign-off tool are listed
below. Each was seen to fail on a bad input, kept as a self-test or under
`tests/cases/`.

| Check | Script |
|---|---|
| Scan shift through every chain of the final netlists | `tests/scan_shift/run.sh` |
| No control output unknown after reset, four-state, Icarus | `tests/x_after_reset/x_after_reset.py` |
| SLVT share of each level, at most 25% | `flow/common/check_vt_share.tcl` |
| Die outlines and slice utilization | `flow/common/check_outline.tcl` |
| Floorplan and scan structure | `tests/check_floorplan.tcl` |
| Flat timing across the hierarchy, every corner and mode | `flow/common/flat_timing.tcl` |
| Clock insertion and skew across both levels | `flow/common/clock_insertion.tcl` |
| Surviving mutants unobservable at the ports, SBY proofs with negative cases (in CI) | `tests/formal/run_proofs.sh` |
| Each ECO round: cells added, moved and resized at most 3%, no flop touched | `tests/eco_count.tcl` (bad round: `make eco-count-test`) |

## Hand-off views

`make views` builds the views of both levels from the routed databases into
`build/views/<revision>/<level>/`, with the revision `962mhz` or `1ghz`
(`make views-1ghz-crowfoot_slice` builds one part). They are built, not
committed. The 962 MHz views were built again from T17's database with the
closed slice S11 (the top's Liberty 60 to 67 min a corner); the 1.0 GHz views
from T17-1G's layout (rounds 1 to 3) with S10-1G, the top's three corners
side by side (61 min a corner). A top's Liberty view took 33 to 67 min a
corner on two threads beside other runs;
its derating searches the worst path of each input eight times (rise and
fall, setup and hold, with and without the derates).

| File | Contents |
|---|---|
| `<level>.gds` | layout, the top with the slice layout of its revision |
| `<level>.lef` | abstract with pins and obstructions |
| `<level>_<corner>.lib` | timing model at SS, TT and FF, mode `func`, one corner a session, its input checks carrying the level's own derates |
| `<level>.v` | final netlist |
| `<level>_<corner>.spef` | parasitics at SS, TT and FF (ASAP7 has one rule set, so they are equal) |
| `<level>.<mode>.<corner>.sdc` | stand-alone SDC of mode `func` and `shift`, port delays resolved to numbers |

The port budgets count from a register's clock arrival, which differs by
corner, so each mode has one stand-alone SDC per corner. The integration
notes (`doc/integration.rst`) describe the ports, clocks, resets, scan and
supply for chip integration.

## Open items

The repaired RTL is not yet laid out and signed off, which
`signoff/pending` lists. See the
Crowfoot-RSP Specification, Section 13, and the closure findings C-1 to C-9
of the design review for the narrow and unmet items below.

- R1 was started six times on the same build folder (Release Build
  Record, Section 2). At the clone's own path the top did not repeat, and
  was built again with the clone mounted at the recorded path. Two starts
  were stopped before they finished, one ended in sign-off runs that the tool
  refused with the record and release options combined, and one when the
  two tops' sign-off runs, side by side, ran out of memory. The last start,
  with every stage up to date, took 3 h 46 min for the four sign-off runs
  and the own checks.
- The top's layout repeats only from a checkout at the path that made the
  recorded runs: the synthesised netlist keeps the absolute path of
  `flow/top/flop_map.v` in source attributes, which OpenROAD stores, and a
  clone at another path placed one flop in another orientation (Release
  Build Record, Section 2). R1's top ran with its clone mounted at that
  path.
- Margins are thin at both rates: the media ready inputs (hold at FF,
  +0.9 ps at 962 MHz, +1.6 ps at 1.0 GHz) and the readout's
  reservation registers at 1.0 GHz (+3.2 ps setup).
- Flat timing counts the port budgets from the mean clock arrival over both
  levels' registers, the sign-off over the top's alone (4.3 ps apart at SS
  on T16). The specification's wording does not settle which is meant.
- The top was placed, clocked, routed and repaired on the plain views of the
  routed slice S9; its closing round read S9's derated views, and its
  sign-off reads those of the closed slice S11, whose threshold swaps change
  only the timing behind the media inputs.
- The 1.0 GHz top's ECO database could not be sized by the resizer
  (RSZ-0074 with the incremental global route started first, a crash in the
  global router's callback without it); round 2 sizes by the project's own
  swap loop instead.
- The slice meets its utilization check at 55.05% but not 54%.
- `NUM_TAGS` is 48, the smallest count that keeps the payload target.
