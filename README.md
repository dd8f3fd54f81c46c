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

**Status.** The slice `crowfoot_slice` is signed off: its whole sign-off run
(S7) gives SIGNOFF PASS with all 27 checks. The top `crowfoot` is routed to
GDS (run T11) and its whole sign-off run is recorded, but it is not signed
off. The chain reordering after the top's clock tree moved two functional
loads onto other flops, which the gate-level bench and the equivalence check
found. The flow is fixed, and the top's layout is to be rebuilt with it.
Setup (-19.5 ps), hold (-8.5 ps), slew and the top's size are missed as well.
Every miss is listed in `signoff/pending` and in `runs/top_signoff.rst`. The
RTL is frozen at commit `edc9be0` (Crowfoot-RSP Specification, Section 12).
The figures below name the run that made them; runs are listed in
`runs/runs.rst`.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Egress payload share, 256-byte reads, random 16-byte alignment | at least 85% | 85.85% | bench test=workload, NUM_TAGS 48 (S7) |
| Same, 64-byte alignment | (recorded) | 85.87% | bench test=aligned64 (S7) |
| Read request to first media command | at most 10 cycles | 9 | bench test=latency, incl. same-channel writes (S7) |
| Bench runs | all pass | 10 of 10 | sign-off bench check (S7) |
| Mutants, top draw: all / control | 26 of 30 / 14 of 20 | 27 / 20 | `signoff --only mutants`, top |
| Mutants, slice draw: all / control | 26 of 30 / 14 of 20 | 26 / 19 | S7 |
| Line and branch coverage, both levels | 90% | 100% / 100% | S7, top function checks |
| Slice setup / hold slack, extracted, all corners | at least 0 | +45.3 ps (SS) / +3.2 ps (FF) | S7 |
| Slice IR drop, fed under the top's M7 straps | at most 0.5% | 0.47% | S7 |
| Slice DRC and router violations | 0 | 0 / 0 | S7 |
| Slice clock latency / skew | 250 ps / 100 ps | 203 ps / 27 ps | S7 (SS) |
| Slice utilization | 54% | 56.1% | S7 (hold buffers at the SRAM inputs) |
| SLVT share, slice / top | at most 25% | 18.1% / 21.3% | S7 / T11 final databases |
| Top setup / hold slack, extracted, all corners | at least 0 | -19.5 ps (SS) / -8.5 ps (FF) | T11 sign-off run |
| Top slew, max transition 320 ps | no violation | 330 pins over at SS, up to 530 ps | T11 sign-off run |
| Top clock pin slew at TT | at most 60 ps | 73.2 ps on 7 pins | T11 sign-off run |
| Top final netlist against synthesis | equal | 20 registers differ (chain reordering defect, fixed in the flow) | T11 sign-off run |
| Top global-route overflow / busiest spine cut | 0 / 73% planned | 0 / 76% of usable tracks | T11 (runs/top_route.rst) |
| Top detailed-route violations | 0 | 0 | T11 |
| Top routing / DRC / LVS checks | pass | pass / pass on 385 of 1,922 windows / pass | T11 sign-off run |
| Top cells (sign-off size bar) | at most 51,000 | 73,836 | T11 sign-off run (open) |
| Placed cells, whole design | about 193,000 | 8 x 20,141 slice + 93,702 top = 254,830 | S7 and T11 cell reports |
| Top die | 2:1, 12 um channels | 617.8 x 308.9 um | T11 floorplan |
| Top IR drop | at most 2.5% | not measured (the workload fails on the final netlist) | T11 sign-off run |
| Flat timing, both levels, all corners and modes | at least 0 | setup -27.5 ps (SS), hold -8.7 ps (FF, slice to top) | T11 and S7 sign-off runs |
| Clock insertion / skew across both levels | 600 ps / 100 ps | 591.5 ps / 155.4 ps (SS), skew within the top | T11 and S7 sign-off runs |

![Routed top (run T11)](runs/top_routed.png)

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
| `tests/` | floorplan and scan check of the placed databases, and its bad inputs |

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
| `make ci` | the test command: bench, coverage, mutants, both levels through placement, early sign-off of both levels, the floorplan check, and the scan shift and X-after-reset checks with their bad inputs |
| `make signoff` | both levels from synthesis to GDS, then `signoff run` of each level and the own checks (`tests/run_signoff.sh`) |
| `make slice-abstract` | slice from synthesis to GDS and its LEF and Liberty views for the top |
| `make top-final` | top from synthesis to GDS on the slice's views |
| `make model` | protocol models |

Every stage is rerun only when the content of its inputs changes; the build
folder `build/` may be a link to a cache folder. Thread counts are pinned in
the flow (4, and for detailed routing 8 in the slice and 12 at the top), so a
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

## Open items

See `signoff/pending` and the Crowfoot-RSP Specification, Section 13. The
top's layout is to be rebuilt from the clock tree on with the corrected chain
reordering, and a repair stage on the routed database is needed for its
setup, hold and slew misses. The top misses its planned size (73,836 cells
against a sign-off bar of 51,000), mainly because of the eight hub return
buffers, and the whole design is about 254,830 placed cells against the
specified 193,000. `NUM_TAGS` is 48, the smallest count that keeps the
payload target.
