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

![Routed top on slice S16, run T23](runs/top_t23_routed.png)

**Status.** The slices of both revisions and the base top are signed off
(runs S16, S16-1G and T23, SIGNOFF PASS). The 1.0 GHz top, which its rounds
make from the base top, is laid out (run T23-1G) and fails one item of the
sign-off: the port skew of `clk_core` at SS, 51.2 ps against 50.0 ps. So
the design as a whole is not signed off. The RTL has changed since release 1.0 (commit `1bf4dad`); the changes
and their reasons are listed in the Crowfoot-RSP Specification, Section 12,
and their runs in the RTL Repair Record.

- 962 MHz slice (S16): setup +4.6 ps at SS, hold +12.8 ps at FF, IR drop
  0.47%, utilization 54.67%, 17,569 placed cells.
- 1.0 GHz slice (S16-1G, ECO rounds 1 to 4 on the routed slice): setup
  +10.5 ps, hold +12.8 ps, IR drop 0.49%.
- 962 MHz top (T23): setup +12.2 ps at SS, hold +3.7 ps at FF, IR drop
  2.14% VDD, 97,960 placed cells, so 238,512 in the design.
- 1.0 GHz top (T23-1G, ECO rounds 1 to 4 on T23): setup +3.8 ps, hold
  +3.4 ps, IR drop 2.18% VDD, 97,961 placed cells; SIGNOFF FAIL on the
  `clk_core` port skew (above), and flat timing -4.5 ps at SS on port paths.

`signoff/pending` lists every item that is not built or not met. The
figures below name their runs; runs are listed in `runs/runs.rst`, and the
release 1.0 runs (S9 to S11, T13 to T17, R1) are of the earlier RTL.

Release 1.0 was built by `RELEASE=1 make signoff` from a clean checkout
(run R1, Release Build Record), which gave SIGNOFF PASS for all four
configurations and passed every own check, with the layouts of S11, T17,
S10-1G and T17-1G.

## Targets and measured results

The table gives every target with its measured figure. Figures of the
repaired RTL come first. Where its layout is not yet built, the release 1.0
figure follows with its run, and it is not a figure of the present design.

| Target | Specification | 962 MHz | 1.0 GHz |
|---|---|---|---|
| Egress payload share, 256-byte reads, random 16-byte alignment | at least 85% | 85.85% (bench test=workload, NUM_TAGS 48, F3) | same RTL |
| Same, 64-byte alignment | (recorded) | 85.87% (bench test=aligned64, F3) | same RTL |
| Read request to first media command | at most 10 cycles | 9, also behind 4, 12 and 40 back-to-back 64-byte writes to the read's channel and behind 12 writes whose data is held off (bench test=latency, F3, S16) | same RTL |
| Write commands of a channel waiting for their data | at most `NUM_TAGS` (Interface, Section 5.3) | 28 at most (bench test=latency, F3) | same RTL |
| Bench runs | all pass | 14 of 14 top items (F3, T23), 13 of 13 slice items (S16) | same RTL |
| Mutants, top draw: all / control | 26 of 30 / 14 of 20 | 28 / 20 (F3) | same RTL |
| Mutants, slice draw: all / control | 26 of 30 / 14 of 20 | 27 / 19 (S16) | 27 / 19 (S16-1G) |
| Survivors proved unobservable at the ports | (own check) | top 5 and 8, slice 14 and 20, with three edits that earlier draws left alive: 9 of 9 proofs, the readout's under the hub's return word limit, assumed (`tests/formal/run_proofs.sh`, F3) | same RTL |
| Cross-domain reset synchronizers read by one register | (own check) | 2 of 2 (`tests/reset_crossing` on the repaired RTL; release 1.0: 30 and 3 flop bits) | same RTL |
| Line and branch coverage, both levels | 90% | 100% / 100% (F3, S16) | same RTL |
| Slice setup / hold slack, extracted, all corners | at least 0 | +4.6 ps (SS) / +12.8 ps (FF), SIGNOFF PASS (S16) | +10.5 ps / +12.8 ps, SIGNOFF PASS (S16-1G, 372 cells swapped, 6 buffers added) |
| Slice IR drop, fed under the top's M7 straps | at most 0.5% | 0.47% VDD, 0.45% VSS (S16) | 0.49% VDD, 0.46% VSS (S16-1G) |
| Slice DRC and router violations | 0 | 0 / 0 (S16) | 0 / 0 (S16-1G) |
| Slice clock latency / skew | 250 ps / 100 ps | 209.1 ps / 64.4 ps at SS, SRAM clocks included (S15's timing view; S16 has the same tree) | unchanged tree |
| Slice utilization | 54% (check allows 2 points) | 54.67%, passes (S16; release 1.0: 55.05%) | 54.67% (S16-1G) |
| SLVT share, slice / top | at most 25% | 18.06% (S16) / 20.72% (T23) | 18.64% (S16-1G) / 20.79% (T23-1G) |
| Top setup / hold slack, extracted, all corners, on the derated slice views | at least 0 | +12.2 ps (SS) / +3.7 ps (FF, `mc7_rdata[11]` into slice 7), SIGNOFF PASS (T23; release 1.0: +12.8 / +0.9 ps, T17) | +3.8 ps (SS, `fab_rsp_ready` into the packer) / +3.4 ps (FF), sign-off slack check passes; SIGNOFF FAIL on port skew (T23-1G) |
| Top slew, max transition 320 ps | no violation | 0 pins over, worst 311 ps at FF (T23) | 0 pins over (T23-1G) |
| Top clock pin slew at TT | at most 60 ps | 57.6 ps (T23; release 1.0: 58.7 ps, T17) | 57.6 ps (T23-1G) |
| Top final netlist against synthesis / RTL | equal | equal (T23) | equal (T23-1G) |
| Top gate-level bench on the final netlist | all pass | 20 of 20 (T23) | 20 of 20 (T23-1G) |
| Top global-route overflow | 0 | 0 (T22's route, which T23 keeps) | 0 (T22's route) |
| Top detailed-route violations, DRC, LVS | 0, pass | 0 router violations, DRC and LVS pass (T23) | 0 router violations, DRC and LVS pass (T23-1G) |
| Top logic cells | 74,000 planned (limit 148,000) | 74,499 at synthesis (T22, T23) | same netlist |
| Placed cells, whole design | about 193,000 (first estimate); at most release 1.0's 238,609 | 8 x 17,569 + 97,960 = 238,512, taps aside (S16, T23) | 8 x 17,568 + 97,961 = 238,505 (S16-1G, T23-1G) |
| Top die | at most 190,900 um2, 2:1 | 617.8 x 308.9 um, 190,814 um2 (as in release 1.0) | same |
| Top IR drop, VDD / VSS | at most 2.5% (3% with the slice) | 2.14% / 1.89% (T23; release 1.0: 2.15% / 1.89%, T17) | 2.18% / 1.92% (T23-1G) |
| Flat timing, both levels, all corners and modes | at least 0 | +12.2 ps setup at SS / +4.3 ps hold at FF, every corner and mode (T23 with S16; release 1.0: +9.3 / +2.7 ps) | -4.5 ps setup at SS on `fab_rsp_ready`, fails; +4.3 ps hold at FF; TT, FF and mode shift pass (T23-1G with S16-1G) |
| Clock insertion / skew across both levels | 600 ps / 100 ps | 566.0 ps / 94.5 ps at SS, 92.9 at TT, 93.0 at FF, modes func and shift, passes (T23 with S16; release 1.0: 574.3 ps / 87.9 ps) | 566.0 ps / 94.5 ps at SS, both modes, passes (T23-1G with S16-1G) |

![Top level after the clock tree, release 1.0 RTL (run T8)](runs/top_clock_tree.png)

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
| `eco/` | timing ECO rounds of the 1.0 GHz revision, the base slice's closing and window rounds, and the script that runs a round |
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
| `make ci` | the test command: bench, coverage, mutants, both levels through placement, early sign-off of both levels, the floorplan check, the scan shift, X-after-reset and reset crossing checks with their bad inputs (`.ci/run` on a clean clone with an empty HOME at commit `712eb92`: 10 of 10 steps passed in about 17 min, niced, beside a top route and two view runs) |
| `make signoff` | both levels of both revisions from synthesis to GDS, then `signoff run` of all four configurations and the own checks of both revisions (`tests/run_signoff.sh`); `RECORD=1` writes the runs' figures to `runs/signoff.csv`; `RELEASE=1` applies the release bars, which compare the figures with that record (the tool refuses both in one run, so the two are not combined) |
| `make slice-abstract` | slice from synthesis to GDS and its LEF and Liberty views for the top, plain and derated (`abstract/derated`, whose input checks carry the slice's derates) |
| `make slice-close` | the slice's closing round (`eco/slice_close.tcl`) on a copy of the routed slice, then fill, extraction and GDS in `build/crowfoot_slice_closed` |
| `make slice-window` | the slice's window rounds at the media ready inputs (`eco/slice_window1.tcl`, `eco/slice_window2.tcl`) on a copy of the closed slice, then fill, extraction, GDS and views in `build/crowfoot_slice_window`: the slice that the base signs off and the top's GDS holds |
| `make top-final` | top from synthesis to GDS on the routed slice's views, with the repair on the extracted routed top (`make top-repair`) ahead of fill; its closing round (`flow/top/setup_vt.tcl`), hold stage (`flow/top/hold.tcl`) and final stage read the window slice's derated views |
| `make slice-1g-abstract` | 1.0 GHz slice: a copy of the routed base slice, the ECO rounds 1 to 4 with their counts, fill, extraction, GDS and views |
| `make top-1g-final` | 1.0 GHz top: ECO rounds 1 to 4 on a copy of the routed base top, on the 1.0 GHz slice's derated views, then fill, extraction and GDS (a round's route needs the memory that a top sign-off run takes, so the two do not run side by side) |
| `make eco-count-test` | a bad round that moves a flop, which the ECO count must fail (about 40 min on three threads) |
| `make views` | hand-off views of both revisions and levels (below) |
| `make model` | protocol models |

Every stage is rerun only when the content of its inputs changes; the build
folder `build/` may be a link to a cache folder. Thread counts are pinned in
the flow (4, and 12 for the top's detailed routing and its repair, 3 in a
slice ECO round and in the slice's closing and window rounds, 8 in a top ECO round), so a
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
| Each reset synchronizer in the other domain's clock read by one register, on the elaborated RTL (in CI) | `tests/reset_crossing/run.sh` |
| Each ECO round: cells added, moved and resized at most 3%, no flop touched | `tests/eco_count.tcl` (bad round: `make eco-count-test`) |

## Hand-off views

`make views` builds the views of both levels from the routed databases into
`build/views/<revision>/<level>/`, with the revision `962mhz` or `1ghz`
(`make views-1ghz-crowfoot_slice` builds one part). They are built, not
committed. The views of both levels and revisions are built for the
repaired RTL (S16, S16-1G, T23, T23-1G); the 1.0 GHz top's come from a
layout that fails the sign-off's port skew item. For release 1.0 a top's Liberty view took 33 to 67
min a corner on two threads beside other runs, since its derating searches
the worst path of each input eight times (rise and fall, setup and hold,
with and without the derates).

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

`signoff/pending` lists what is not built or not met. See also the
Crowfoot-RSP Specification, Section 13, and the closure findings C-1 to C-9
of the design review.

- The 1.0 GHz top (rounds `eco/top_round1.tcl` to `eco/top_round4.tcl` on
  the routed base top, run T23-1G) fails the sign-off's port skew item:
  the `clk_core` port registers spread 51.2 ps at SS against 5% of 1.0 ns,
  with the packer's response data registers latest. The rounds change no
  clock cell; the base top's tree stage bounds that spread only to the
  base's 52.0 ps. Its flat timing fails at SS by 4.5 ps on `fab_rsp_ready`
  into the packer and 4.3 ps on `mc4_cmd_ready` into slice 4, port paths
  whose budgets flat timing counts from the mean over both levels (the
  sign-off reads +3.8 ps); the second passes through the base top's hold
  buffer on that input. Its clock insertion check passes (94.5 ps). A round's detailed route on
  the top takes up to 27 GB on eight threads, so it does not run beside a
  top sign-off run (about 22 GB) in 47 GB: the kernel stopped one that did.
- The 1.0 GHz top's hand-off views are built from T23-1G, which is not
  signed off.
- The base top's hold margin is +3.7 ps at FF on `mc7_rdata[11]` into
  slice 7, and its `clk_core` port skew at SS 51.2 ps against 52.0 ps
  (T23). The hold stage judges its 5 ps margin on the closing round's
  extraction, where that endpoint read more than 5 ps.
- The rounds' "extracted" figures in their logs (`eco/route.tcl`) read the
  SDC before the extraction, so their port budgets come from clock
  arrivals without wires (18.4 ps early at FF on the base top); the final
  stage and the rounds' own judgements read the SDC on the extracted wires.
- The top's placement, tree, routing and repair round are made on the
  routed slice's plain views, before the slice's closing and window rounds;
  only its closing round, final stage and sign-off read the window slice.
  The two differ only in the timing of the media inputs' arcs.
- Slice utilization is 54.67% against 54%, inside the check's 2-point band
  (S16), and slice IR drop 0.47% against 0.5%. The design's placed cells
  are 97 under release 1.0's count.
- The top's layout repeats only from a checkout at the path that made the
  recorded runs: the synthesised netlist keeps the absolute path of
  `flow/top/flop_map.v` in source attributes, which OpenROAD stores, and a
  clone at another path placed one flop in another orientation (Release
  Build Record, Section 2).
- Flat timing counts the port budgets from the mean clock arrival over both
  levels' registers, the sign-off over the top's alone (4.3 ps apart at SS
  on T16). The specification's wording does not settle which is meant.
- `NUM_TAGS` is 48, the smallest count that keeps the payload target.
