Release Build Record
====================

1. Release build
----------------

Release 1.0 is one ``make signoff`` from a clean checkout with ``build/``
linked to an empty cache folder, run as ``RELEASE=1 make signoff``.
``tests/run_signoff.sh`` then runs each of the four sign-off configurations
with ``--release``, which applies the release bars and compares each run's
figures with ``runs/signoff.csv``, the record that ``--record`` runs of the
recorded layouts wrote. So the sign-off runs of the build are also its
release runs, and they show whether the build repeats the recorded
figures. Then come the own checks of both revisions. The sign-off tool
writes the record only in a run of its own, so ``RECORD=1`` and
``RELEASE=1`` are not combined; ``tests/run_signoff.sh`` stops with an
error when both are set.

The serial build takes about 13 h: the slice with its closing round and its
1.0 GHz rounds about 1.5 h, the top from synthesis to GDS about 7 h (detailed
route and repair on 12 threads about 3.5 h of it), the 1.0 GHz top's rounds
about 3 h, and the four sign-off runs 8 to 195 min each. The sign-off runs
go in one order in a release and in a recording run: the slice on 14
cores, then the base top on ten with the 1.0 GHz slice beside it on four,
then the 1.0 GHz top on 14. Each top's levels check reads its slice's run,
and no two top runs go side by side, since a top's run holds up to 22 GB
(Section 2). A recording run so also keeps one writer of
``runs/signoff.csv`` at a time. A build that stops
is continued by running the same command again on the same build folder:
every stage is stamped by the content of its inputs and its command line,
with the checkout's folder taken out, so finished stages are kept.

2. Run R1
---------

R1 began in a fresh clone of commit ``f673d6e`` in a folder other than the
checkout that made the recorded runs, with an empty build folder, at
09:36 UTC on 27 December 2026. The slice (``make slice-abstract``) and the
top's synthesis ran side by side, then ``make signoff``.

Every database, netlist, view and parasitics file of the three slice builds
was compared with the recorded one (``cmp``; SPEF without its ``*DATE`` line;
GDS record by record without the dates of the library and its structures):

==========================  ==================  =====================================
Folder                      Files compared      Result
==========================  ==================  =====================================
``crowfoot_slice``          23                  equal (S9)
``crowfoot_slice_closed``   19                  equal (S11)
``crowfoot_slice_1g``       22                  equal (S10-1G)
==========================  ==================  =====================================

The top did not repeat. Its synthesised netlist differed in 160 source
attributes, which hold the absolute path of ``flow/top/flop_map.v``. The
floorplan's DEF was the same, but OpenROAD keeps the attribute in the
database. At placement the mirroring step then decided one flop differently
(``DPL-0020 Mirrored 35992 instances`` against 35,993 in the recorded run;
HPWL 1,125,126.8 um against 1,125,127.4 um):
``u_hub_egress/u_tracker/pick_select[33]`` was placed in orientation ``N``
instead of ``FN``. From the clock tree on the two layouts part (22,237 lines of
the clock-tree DEF differ).

To tell the path from a change of threads or of the run's folder, the
recorded floorplan database was placed again with ``flow/top/place.tcl`` on
four threads from a third clone at yet another path. It wrote the recorded
``3_place.odb`` byte for byte. So the path held in the database decides the
placement, not the folder that the run starts in or the threads.

R1 was then continued with the top's folder removed from the build folder and
the clone mounted at the recorded checkout's path (a bind mount in a private
mount namespace), from 12:26 UTC at commit ``8a5faf0``, which changes only
records against ``f673d6e``. The slice's stages were kept. Compared with the
recorded files byte for byte, the top's synthesised netlist and its
floorplan, placement, clock-tree and global-route databases are equal. The
detailed route (12 threads) took 11,742 s beside the release runs of
Section 3, against 7,932 s in the recorded run, and its database is equal
byte for byte; so is the extracted SPEF without its ``*DATE`` line.

The build was stopped during the repair. R1 was continued at
17:14 UTC with the same command on the same build folder, in the clone
brought to commit ``33e4928``, whose changes against ``8a5faf0`` are records
and the order of the sign-off runs in ``tests/run_signoff.sh``, none of them
an input of a stage. Every finished stage was kept, and the repair started
again from the routed database. Compared with the recorded files, the
repair (5,896 s), the closing round of threshold swaps (775 s), the final
stage, GDS and the layout picture wrote the recorded databases, SPEF,
netlist, DEF, GDS and picture, apart from dates; so R1's base top is T17's
layout. So did the 1.0 GHz top's three rounds (1,155 s, 6,964 s and 555 s)
and its final stage and GDS: R1's 1.0 GHz top is T17-1G's layout. The stamps
of the stages after extraction differ from the recorded ones, since each
hashes its input SPEF and that holds the date.

R1 was started as ``RECORD=1 RELEASE=1 make signoff``. Its build ended at
21:46 UTC, and each of its four sign-off runs then stopped at once with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``. The own checks that read only the build (outlines,
SLVT shares, floorplan, the slice's X after reset) passed before the run
was stopped. ``tests/run_signoff.sh`` had been tried on stub commands only,
which accepted both options. It now refuses the pair, and R1's sign-off
runs and own checks are left, to be run as ``RELEASE=1 make signoff`` on
the same build folder, where every stage is up to date.

R1 was continued as ``RELEASE=1 make signoff`` at 21:48 UTC, at commit
``c02fc33``, which changes only ``tests/run_signoff.sh`` and records against
``33e4928``. Every stage was up to date. Two release runs passed:

======================  ============  =========  ==========  =====================
Configuration           Verdict       Checks     Record      Time
======================  ============  =========  ==========  =====================
``crowfoot_slice``      SIGNOFF PASS  29 passed  17 of 17    about 8 min, 14 cores
``crowfoot_slice_1g``   SIGNOFF PASS  30 passed  17 of 17    about 28 min, 4 cores
======================  ============  =========  ==========  =====================

The base top's release run was then running on ten cores, with 19 checks
passed after 32 min (IR drop the last, at 1,916 s), when this record was
written; the build is stopped before it can finish, so it, the 1.0 GHz
top's run and the own checks are left. When R1 is continued, all four
sign-off runs are run again in full, since a sign-off run is not stamped.

R1 was continued at 23:04 UTC at commit ``2721542``, which ran the release
runs of the two revisions side by side on seven cores each, first the
slices, then the tops. Every stage was up to date. Both slices' release
runs passed again (29 and 30 passed, record 17 of 17), in about 12 min
each. About 23 min into the two tops' runs, the machine's 47 GB were used
up, and the kernel's OOM killer ended
the base top's run (its process held 19.7 GB resident; 18 checks had passed).
The side-by-side order had been tried on stub commands only, and the
figure of 13 to 16 GB a top run, from the recorded runs, was low. The build
was stopped, and ``tests/run_signoff.sh`` now runs the sign-off in one order
for both kinds of run (Section 1).

R1 was continued as ``RELEASE=1 make signoff`` at 23:41 UTC at commit
``1ea5607``, which changes only that order and records.
Every stage was up to date, and the four sign-off runs were run again in
full, each with ``--release``:

======================  ============  =========  ==========  =======================
Configuration           Verdict       Checks     Record      Time
======================  ============  =========  ==========  =======================
``crowfoot_slice``      SIGNOFF PASS  29 passed  17 of 17    7.6 min, 14 cores
``crowfoot_slice_1g``   SIGNOFF PASS  30 passed  17 of 17    about 19 min, 4 cores
``crowfoot``            SIGNOFF PASS  30 passed  18 of 18    76 min, 10 cores
``crowfoot_1g``         SIGNOFF PASS  31 passed  18 of 18    65.5 min, 14 cores
======================  ============  =========  ==========  =======================

Their slack figures are the recorded ones: setup +6.4 ps and hold +13.2 ps
(slice), +10.3 ps and +13.2 ps (1.0 GHz slice), +12.8 ps and +0.9 ps (top)
and +3.2 ps and +1.6 ps (1.0 GHz top), setup at SS and hold at FF. The
longest checks of the tops were DRC (4,567 s) and routing (3,902 s).
The own checks followed:

==============================  ============  ==============================================
Own check                       Result        Figure
==============================  ============  ==============================================
Outline and utilization, base   pass          top 617.760 x 308.880 um; slice 55.05%
Outline and utilization, 1 GHz  pass          the same
SLVT share, base                pass          slice 20.34%, top 21.36%
SLVT share, 1.0 GHz             pass          slice 20.50%, top 21.46%
Floorplan                       pass          both levels, 13 items
X after reset, slice            pass          no unknown control output in 300 cycles
X after reset, top              pass          no unknown control output in 300 cycles
Scan shift, slice and top       pass          2 slice chains, 21 top chains flushed
Flat timing, base               pass          setup +9.3 ps (SS), hold +2.7 ps (FF)
Clock insertion, base           pass          574.3 ps, skew 87.9 / 74.4 / 72.4 ps (SS/TT/FF)
Flat timing, 1.0 GHz            pass          setup +2.6 ps (SS), hold +2.6 ps (FF)
Clock insertion, 1.0 GHz        pass          574.5 ps, skew 87.8 / 74.4 / 72.7 ps (SS/TT/FF)
==============================  ============  ==============================================

``make signoff`` ended with exit status 0 at 03:27 UTC on 28 December 2026
(``17 passed, 0 failed`` from ``tests/run_signoff.sh``). The own checks took
77 min, from 02:11 to 03:27 UTC, of which flat timing took 18 to 20 min and
clock insertion 13 to 14 min a revision. The last start of R1 so took
3 h 46 min, sign-off runs and own checks together, with every build stage
up to date; its memory use, sampled every 30 s, peaked at 33.5 GB of 47, during the 1.0 GHz top's
run on 14 cores. With the build stages (about 13 h serial, Section 1), a
release build from an empty folder is estimated at about 17 h; R1's
build was not timed in one piece.

So R1 is one ``RELEASE=1 make signoff`` from a clean checkout, started six
times on the one build folder, whose every stage and run passed: release
1.0 is signed off. Its last start was at commit ``1ea5607``; the commit
that records it changes only records and documents against that commit.

3. Release runs of the recorded layouts
---------------------------------------

Beside R1, ``signoff run --release`` was run on the recorded layouts, each
with a folder of its own:

======  ========================  ============  =========  ============
Run     Configuration             Verdict       Checks     Time
======  ========================  ============  =========  ============
S9      ``crowfoot_slice``        SIGNOFF PASS  28 passed  about 42 min
S10-1G  ``crowfoot_slice_1g``     SIGNOFF PASS  30 passed  about 42 min
S11     ``crowfoot_slice``        SIGNOFF PASS  29 passed  65 min
T17-1G  ``crowfoot_1g``           SIGNOFF PASS  31 passed  195 min
======  ========================  ============  =========  ============

S9 and S10-1G were run in an earlier session. S11 ran on two cores and
T17-1G on six, beside R1 and the 1.0 GHz top's view runs; T17-1G's last
check to end was DRC, 11,677 s after the run's start.
Their record checks passed: 17 of 17 figures of S11 and 18 of 18 of T17-1G
within 2% of ``runs/signoff.csv`` (a slack within 2% of the period).

T17, the base top, was not run with ``--release`` beside R1: a top sign-off
run holds 13 to 16 GB, and R1's detailed route and repair of the top reach
27.5 and 33.8 GB (their peaks in the recorded runs), on a machine of 47 GB.
R1's own sign-off runs of both tops carry the release bars.

4. Weakness
-----------

The top's layout repeats only from a checkout at the path that made the
recorded runs, since the synthesised netlist carries the absolute path of
the flop map into the database. Taking the attribute out in the top's
synthesis stage would make the build independent of the path, but it changes
every top stage's input and, as R1 showed, may change the layout, so that
every top result would have to be made and signed off again. It was not done
for release 1.0.
