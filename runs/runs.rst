Run Table
=========

Every run that decided something is listed below, oldest first, with the
stage it reached. Timing is at the SS corner in mode ``func`` with 30 ps setup
uncertainty and 5% derates (10% on the fake macros), with ideal clocks up to
placement and propagated clocks from the clock tree on. Hold is at FF from
the clock tree on, and at SS before. Area is the standard-cell area without
taps and macros. The record named in the last column holds the tool's lines,
the diagnosis and the fix.

======  ======  ==========================================  ============  ==========  ============  ========  ========  ==========  ==========================
Run     Level   Change                                      Stage         WNS ps      TNS ps        Hold ps   Overflow  Area um2    Record
======  ======  ==========================================  ============  ==========  ============  ========  ========  ==========  ==========================
S1      slice   First RTL, 64 tags, 144 x 111 um core       placement     -82.1       -76,743.7     11.6      n/a       3,021.2     slice_trial_place
S2      slice   ``slice_id`` registered on entry            placement     +106.9      0             11.7      n/a       n/a         slice_trial_place
S3      slice   48 tags, core 101.8 x 92.3 um               global route  +77.2       0             12.0      0         n/a         slice_outline
S4      slice   Core 129.2 x 102.1 um, 54% utilization      global route  +55.9       0             12.0      0         2,634.1     slice_outline
T1      top     First RTL, 64 tags, placeholder slice       placement     -1,764.6    -874,401.8    12.1      n/a       16,199.7    top_synthesis
T2      top     ECRC matrix, one-hot egress selects         placement     -74.1       -512.1        11.8      n/a       n/a         top_synthesis
T3      top     Slice abstract of S3, 558 x 278 um die      placement     -15.4       -23.7         11.8      n/a       n/a         top_trial_place
T4      top     Slice of S4, 597 x 298 um die, 64 tags      global route  -313.5      -18,760.5     12.4      0         15,680.4    top_spine_route
T5      top     48 tags, two repair rounds                  global route  -146.8      -994.5        12.4      0         n/a         top_trial_place
T6      top     SLVT cells with 150 ps slack moved to LVT   placement     +4.9        0             11.9      n/a       n/a         runs (this table)
S5      slice   Scan chains, clock tree, route, GDS         final         +70.1       0             1.2       0         n/a         slice_signoff
S6      slice   Macro M5 straps, patches kept, margins      sign-off      +45.3       0             3.2       0         2,890.0     slice_signoff
S7      slice   Bench test for a queue-count mutant         sign-off      +45.3       0             3.2       0         2,890.0     slice_signoff
T7      top     Spine stages, chains, tool's own tree       clock tree    -130.6      -381.0        -50.9     n/a       n/a         top_route
T8      top     Gates and slices balanced, chains by leaf   clock tree    -115.8      -385.1        0.2       n/a       n/a         top_route
T9      top     Clock rules off, eight congestion rounds    global route  -190.4      -12,864.3     -27.2     710       n/a         top_route
T10     top     Spine tracks derated 15%, no electrical     global route  -178.0      -3,534.0      -27.6     231       n/a         top_route
                repair at global route
T11     top     90 um spine, chain ports beside slices      sign-off      -19.5       -490          -8.5      0         16,014.3    top_route, top_signoff
T12     top     Finer tree balance, slew repair at global   sign-off      -27.6       -295          -22.5     0         16,189.1    top_route, top_signoff
                route, corrected chain reordering
S8      slice   HB hold cells, SRAM clocks one level up,    sign-off      +14.3       0             3.5       0         2,844.3     slice_signoff
                views without the doubled output load
S9      slice   Chains by clock leaf, media write ready     sign-off      +6.4        0             13.2      0         2,754.7     slice_signoff
                repaired 80 ps early
S9-1G   slice   1.0 GHz, ECO round 1: six inverters on the  sign-off      +10.3       0             13.2      0         2,754.7     eco
                return data outputs in SLVT
T13     top     From synthesis on S9 views, register names  sign-off      -33.0       -845.3        -3.5      0         16,294.2    top_route, top_signoff
                kept, 40% slew margin at global route
T14     top     T13 repaired after detailed route: clock    sign-off      -42.0       -593.9        +0.4      0         16,309.1    top_route, top_signoff
                window trimmed, setup, slew and hold; 140
                new nets left unrouted, not usable
T15a    top     T13 trimmed in a round of its own; stopped  route         n/a         n/a           n/a       0         n/a         top_route
                on 39 new nets without guides
T15     top     T13 trimmed (85 ps window) and repaired in  sign-off      +12.8       0             +3.5      0         16,306.5    top_route, top_signoff
                one round, then 15 SLVT swaps for setup in
                a second round that routes nothing;
                SIGNOFF PASS
T16     top     T15's repair round, the setup round again   sign-off      +1.7        0             +0.9      0         16,306.5    top_signoff
                on the derated slice views: 23 SLVT swaps,
                one hold swap to RVT; SIGNOFF PASS
S10-1G  slice   1.0 GHz, ECO round 2: 28 cells behind the   sign-off      +10.3       0             13.2      0         2,754.7     eco
                media inputs in SLVT; SIGNOFF PASS
T16-1G  top     1.0 GHz on S10-1G's derated views, ECO      sign-off      -17.9       -44.5         +0.9      0         16,306.5    eco
                round 1: 96 SLVT swaps, 2 hold swaps;
                SIGNOFF FAIL on slack alone
T17     top     T16's database with the closed slice S11    sign-off      +12.8       0             +0.9      0         16,306.5    top_signoff
                (views and GDS); SIGNOFF PASS
T17-1G  top     T16-1G with ECO rounds 2 (9 cells one       sign-off      +3.2        0             +1.6      0         16,306.9    eco
                drive step up, routed) and 3 (4 SLVT
                swaps); SIGNOFF PASS
S11     slice   S9 with a closing round: 5 cells behind     sign-off      +6.4        0             13.2      0         2,754.7     slice_signoff
                the media ready inputs in SLVT; SIGNOFF
                PASS
R1      both    Clean-checkout ``RELEASE=1 make signoff``   release       +12.8       0             +0.9      0         16,306.5    release
                at ``1ea5607``: every layout equals the
                recorded one; four SIGNOFF PASS (the base
                top's figures shown)
F1      top     Latency run behind same-channel writes, on  function      n/a         n/a           n/a       n/a       n/a         rtl_repair
                the release 1.0 RTL: read_to_cmd_cycles
                278
F2      both    Repaired RTL (write-data queue of           function      n/a         n/a           n/a       n/a       n/a         rtl_repair
                ``NUM_TAGS``, registered cross-domain
                resets): bench passes, read_to_cmd_cycles
                9
S12     slice   Repaired RTL from synthesis, release 1.0    sign-off      +10.1       0             13.3      0         3,139.0     rtl_repair
                flow; closing round of 95 SLVT swaps;
                SIGNOFF FAIL on IR drop (0.594%)
S13     slice   S12 with the core grid's M5 straps 2.7 um   sign-off      +6.4        0             12.4      0         3,132.8     rtl_repair
                apart; IR drop 0.472%; SIGNOFF PASS
S13-1G  slice   1.0 GHz, rounds 1 and 2 on S13: 11 and 13   sign-off      +10.7       0             12.4      0         3,132.8     rtl_repair
                SLVT swaps; IR drop 0.486%; SIGNOFF PASS
T18     top     Repaired RTL on S12's closed views; setup   route         -2.8        -5.3          -3.9      n/a       16,317.3    rtl_repair
                and hold at global route, stopped in
                detailed route when S12 was replaced
T19     top     Repaired RTL on S13's closed views; the     global route  -41.8       -381.2        -42.5     0         n/a         rtl_repair
                root's delay buffers stacked at the clock
                pin, 405 ps of slew at the tree's root;
                stopped in detailed route
T20     top     T19 with the root's delay buffers spread    final         +6.1        0             -22.0     0         16,357.7    rtl_repair
                along the run to the tree's root; routed
                with 0 violations, repair round and 42
                SLVT swaps; hold misses at the media
                inputs of slices 4, 6 and 7; not signed
                off
S14     slice   S13's closed slice with window rounds 1     sign-off      +6.3        0             12.8      0         3,133.7     rtl_repair
                and 2 at the media ready inputs: 23 SLVT
                swaps, 12 delay buffers; SIGNOFF PASS
S14-1G  slice   1.0 GHz, rounds 1 to 4 on the routed        sign-off      +10.2       0             12.8      0         3,133.8     rtl_repair
                slice: 11, 13 and 104 SLVT swaps, 13
                delay buffers; SIGNOFF PASS
T21     top     T20's layout up to the repair round;        sign-off      +8.7        0             1.2       0         16,357.7    rtl_repair
                closing round (30 swaps) and final stage
                on S14's views; SIGNOFF PASS
T21-1G  top     1.0 GHz round 1 on T21 (110 SLVT swaps);    ECO round 2   -31.0       -245.5        -11.5     n/a       n/a         rtl_repair
                round 2's route stopped by the
                out-of-memory killer
F3      both    Write command records in staging rows,      function      n/a         n/a           n/a       n/a       n/a         rtl_repair
                write flag in the tag context: bench
                passes, read_to_cmd_cycles 9
S15     slice   F3's RTL from synthesis, closing round      sign-off      +4.6        0             12.8      0         2,704.5     rtl_repair
                (102 SLVT swaps), window rounds (169
                swaps, 2 delay buffers); utilization
                54.66%; SIGNOFF PASS
S15-1G  slice   1.0 GHz, rounds 1 to 4 on S15: 14, 191      sign-off      +10.6       0             12.8      0         2,704.5     rtl_repair
                and 167 SLVT swaps, 2 delay buffers;
                SIGNOFF PASS
T22     top     F3's RTL on S15's views from placement;     final         +12.2       0             -37.0     0         n/a         rtl_repair
                clock lifts judged again at the tree,
                slice SRAM clocks in the trim window;
                hold misses at mc4 and mc7_cmd_ready
S16     slice   S15 with window round 2 to 62 / 75 ps of    sign-off      +4.6        0             12.8      0         2,704.9     rtl_repair
                hold at the ready pins (7 delay buffers);
                utilization 54.67%; SIGNOFF PASS
S16-1G  slice   S15-1G with round 4 to the same targets     sign-off      +10.5       0             12.8      0         2,704.8     rtl_repair
                (6 delay buffers); SIGNOFF PASS
T23     top     T22's repaired top: closing round, hold     sign-off      +12.2       0             3.7       0         16,553.0    rtl_repair
                stage (5 delay buffers) and final on
                S16's views; SIGNOFF PASS
T23-1G  top     1.0 GHz rounds 1 to 4 on T23: 69 SLVT       sign-off      +3.8        0             3.4       0         16,553.0    rtl_repair
                swaps, 6 cells sized, 1 delay buffer;
                SIGNOFF FAIL: clk_core port skew 51.2
                ps at SS against 50 ps
======  ======  ==========================================  ============  ==========  ============  ========  ========  ==========  ==========================

R1, the clean-checkout build of the release, and the release runs of the
recorded layouts are in the Release Build Record; the record name
``release`` in the table stands for it. R1's last start, at commit
``1ea5607`` with every build stage up to date, ran the four sign-off runs
with ``--release`` (SIGNOFF PASS, record 17 of 17 at each slice, 18 of 18
at each top) and every own check of both revisions in 3 h 46 min, ending
with exit status 0.

T6 moved 2,125 of 21,844 SLVT cells with at least 150 ps of slack to the LVT
cell of the same footprint, which took the SLVT share from 25.5% to 23.0%
with the placement slack unchanged (``recover_slvt: 2125 of 21844 SLVT cells
moved to LVT, SLVT now 23.0% of 85739 cells``).

T5 and T6 reached +4.9 ps at placement with TNS 0, which meets the trial bar of
-52 ps (5% of the period). Its global-route slack is held back by the
write-data broadcast to the far slices (two logic levels over about 450 um),
which needs a transport register for each half of the spine.
