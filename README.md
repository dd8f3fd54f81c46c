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

![Routed top, run T16](runs/top_routed.png)

**Status.** Not signed off as a whole, and release 1.0 has not been made.
At 962 MHz both levels pass the sign-off tool: the slice `crowfoot_slice`
(run S9) and the top `crowfoot` (run T16, pictured), both SIGNOFF PASS. T16
is T13's routed top after the repair round and a closing round of threshold
swaps, now timed on slice views whose input checks carry the slice's own
derates: the plain views left them out and were 29.5 ps optimistic at the
media ready inputs (Top Sign-off Record, Section 10). On those views T16 has
setup +1.7 ps at SS and hold +0.9 ps at FF, both on the media ready inputs of
slice 7, whose window between setup and hold the slice leaves at a few ps.
Flat timing across both levels, an own check, still misses setup there by
5.3 ps at SS; it counts the port budgets from the mean over both levels'
registers, 4.3 ps later than the sign-off's mean over the top's. At 1.0 GHz the slice
signs off (run S10-1G, two ECO rounds: six return data inverters and 28
cells behind the media inputs in SLVT). The top's first ECO round (98
threshold swaps) leaves setup at -17.9 ps on six readout and return buffer
endpoints (run T16-1G, SIGNOFF FAIL on slack alone), and flat timing fails on
the same paths; a sizing round and a closing swap round, run after these
records, read setup +3.2 ps and hold +0.2 ps in their session and are not
yet signed off (Timing ECO Record, Section 10). These
runs were made stage by stage, not by one `make signoff` from a clean
checkout. Their layouts were built with the flow scripts of commit
`88cbb65`, T16-1G with top round 1 alone, as the round list of the present
commit has it; the later commits changed records, that list and one script
whose re-runs wrote the same databases byte for byte. Every miss is listed in
`signoff/pending` and the run records under `runs/`. The RTL is frozen at
commit `edc9be0` (Crowfoot-RSP Specification, Section 12). Each figure below
names the run that made it; runs are listed in `runs/runs.rst`.

## Targets and measured results

The table gives every target with its measured figure for both revisions.

| Target | Specification | 962 MHz | 1.0 GHz |
|---|---|---|---|
| Egress payload share, 256-byte reads, random 16-byte alignment | at least 85% | 85.85% (bench test=workload, NUM_TAGS 48, S9) | same RTL |
| Same, 64-byte alignment | (recorded) | 85.87% (bench test=aligned64, S9) | same RTL |
| Read request to first media command | at most 10 cycles | 9 (bench test=latency, S9) | same RTL |
| Bench runs | all pass | 14 of 14 items (S9, T16) | 13 of 13 (S10-1G); top passes (T16-1G) |
| Mutants, top draw: all / control | 26 of 30 / 14 of 20 | 27 / 20 (T16: 90%, control 100%) | passes (T16-1G) |
| Mutants, slice draw: all / control | 26 of 30 / 14 of 20 | 26 / 19 (S9) | passes (S10-1G) |
| Survivors proved unobservable at the ports | (own check) | 9 of 9, slice 103 under the hub's return word limit, assumed (`tests/formal/run_proofs.sh`) | same RTL |
| Line and branch coverage, both levels | 90% | 100% / 100% (S9, T13) | same RTL |
| Slice setup / hold slack, extracted, all corners | at least 0 | +6.4 ps (SS) / +13.2 ps (FF) (S9) | +10.3 ps / +13.2 ps, SIGNOFF PASS (S10-1G, ECO rounds 1 and 2, 34 cells resized) |
| Slice IR drop, fed under the top's M7 straps | at most 0.5% | 0.47% (S9) | ir passes (S10-1G; 0.486% in S9-1G) |
| Slice DRC and router violations | 0 | 0 / 0 (S9) | 0 / 0 (S10-1G) |
| Slice clock latency / skew | 250 ps / 100 ps | 206 ps / 27 ps at SS (S9) | unchanged tree (S10-1G) |
| Slice utilization | 54% (check allows 2 points) | 55.05% (S9) | 55.05% (S10-1G) |
| SLVT share, slice / top | at most 25% | 20.3% / 21.36% (S9 / T16) | 20.50% / 21.46% (S10-1G / T16-1G) |
| Top setup / hold slack, extracted, all corners, on the derated slice views | at least 0 | +1.7 ps (SS) / +0.9 ps (FF) (T16; T15 on plain views +12.8 / +3.5) | -17.9 ps (SS, 6 endpoints) / +0.9 ps (FF) (T16-1G, round 1); -26.7 ps before the rounds |
| Top slew, max transition 320 ps | no violation | none (electrical PASS, T16) | none (T16-1G) |
| Top clock pin slew at TT | at most 60 ps | 58.7 ps, clocks pass (T16; T13: 153.2 ps on 6 pins) | 58.7 ps, clocks pass (T16-1G) |
| Top final netlist against synthesis / RTL | equal | equal / equal (T16) | equal / equal, frozen passes (T16-1G) |
| Top gate-level bench on the final netlist | all pass | pass (T16) | pass (T16-1G) |
| Top global-route overflow / busiest spine cut | 0 / 73% planned | 0 / 75.3% of usable tracks (T13) | frozen |
| Top detailed-route violations | 0 | 0 (T16) | 0 (T16-1G) |
| Top routing / DRC / LVS checks | pass | pass / pass, 0 violations / pass (T16) | pass / pass, 0 violations / pass (T16-1G) |
| Top logic cells | 74,000 planned (limit 148,000) | 74,495 (T16, size PASS) | 74,495 (T16-1G) |
| Placed cells, whole design | about 193,000 (first estimate) | 8 x 17,977 slice (S9) + 94,793 top (T16) = 238,609 (estimate in Specification, Section 10.6) | the same; 98 top and 34 slice cells resized |
| Top die | at most 190,900 um2, 2:1 | 617.8 x 308.9 um (T16) | frozen |
| Top IR drop, VDD / VSS | at most 2.5% (3% with the slice) | 2.15% / 1.89%, with the slice 2.62% / 2.36% (T15; T16 2.15%) | 2.19%, ir passes (T16-1G) |
| Flat timing, both levels, all corners and modes | at least 0 | setup -5.3 ps (SS, func, media ready inputs into slices 7 and 4), hold +2.7 ps (FF); TT, FF and shift pass (T16 with S9) | setup -17.9 ps (SS, func, the readout paths of the top's slack miss; the media inputs pass), hold +2.7 ps (FF); TT, FF and shift pass (T16-1G with S10-1G) |
| Clock insertion / skew across both levels | 600 ps / 100 ps | 574.3 ps / 87.9 ps at SS, 74.4 at TT, 72.4 at FF (T16 with S9) | 574.3 ps / 87.9 ps at SS, 74.4 at TT, 72.4 at FF (T16-1G with S10-1G) |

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
| `make ci` | the test command: bench, coverage, mutants, both levels through placement, early sign-off of both levels, the floorplan check, and the scan shift and X-after-reset checks with their bad inputs (`.ci/run` on a clean clone with an empty HOME at commit `774d696`: 9 of 9 steps passed in 35.8 min, niced beside other runs) |
| `make signoff` | both levels of both revisions from synthesis to GDS, then `signoff run` of all four configurations and the own checks of both revisions (`tests/run_signoff.sh`) |
| `make slice-abstract` | slice from synthesis to GDS and its LEF and Liberty views for the top, plain and derated (`abstract/derated`, whose input checks carry the slice's derates) |
| `make slice-close` | the slice's closing round (`eco/slice_close.tcl`) on a copy of the routed slice, then fill, extraction, GDS and views in `build/crowfoot_slice_closed`: the slice that the base signs off and the top's GDS holds |
| `make top-final` | top from synthesis to GDS on the slice's views, with the repair on the extracted routed top (`make top-repair`) ahead of fill; its closing round and final stage read the derated views |
| `make slice-1g-abstract` | 1.0 GHz slice: a copy of the routed base slice, the ECO rounds with their counts, fill, extraction, GDS and views |
| `make top-1g-final` | 1.0 GHz top, the same on the 1.0 GHz slice's derated views (round 1 run, T16-1G) |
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
committed. They were built from T16 with S9 and from T16-1G with S10-1G; a
top's Liberty view took 33 to 42 min a corner on two threads beside other
runs; its derating searches the worst path of each input eight
times (rise and fall, setup and hold, with and without the derates).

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

See `signoff/pending`, the Crowfoot-RSP Specification, Section 13, and the
closure findings C-1 to C-9 of the design review.

- Flat timing of the base misses setup by 5.3 ps at SS on the media ready
  inputs. The top's sign-off on the derated views passes them by 1.7 ps, and
  hold by 0.9 ps: the base slice's path behind these pins leaves the top a
  window of a few ps, and the slice alone has 64.8 ps of setup there that the
  top almost all takes. The 1.0 GHz slice's round 2 widens it by SLVT swaps
  behind the media inputs; the base slice was not given that round, since a
  changed base slice rebuilds the top from its floorplan.
- Flat timing counts the port budgets from the mean clock arrival over both
  levels' registers, the sign-off over the top's alone (4.3 ps apart at SS
  on T16). The specification's wording does not settle which is meant.
- The top was placed, clocked, routed and repaired on the plain slice views,
  whose input checks lack the slice's derates; only its closing round, final
  stage and sign-off read the derated views.
- The top's 1.0 GHz revision misses setup by 17.9 ps after round 1 (T16-1G).
  The resizer could not run on the ECO database (RSZ-0074 with the
  incremental global route started first, a crash in the global router's
  callback without it); a sizing round by the project's own swap loop
  (`eco/top_round2.tcl`) and a closing swap round (`eco/top_round3.tcl`)
  were run (9 resizes, then 4 SLVT swaps; +3.2 ps setup and +0.2 ps hold in
  the session) but not signed off, and are not yet in the rounds that
  `make top-1g-final` runs.
- No clean-checkout `make signoff` was made. `signoff run --release` was run
  on the two slice configurations only, into folders of their own: SIGNOFF
  PASS for `crowfoot_slice` (28 passed) and `crowfoot_slice_1g` (30 passed,
  its record check comparing 17 figures with S10-1G), about 42 min each on
  three cores. The top configurations were not run with `--release`: the
  1.0 GHz top fails, and the base's own flat check is open, so release 1.0
  is not signed off.
- The slice meets its utilization check at 55.05% but not 54%.
- `NUM_TAGS` is 48, the smallest count that keeps the payload target.
