Sign-off 9: five releases and the dry run from a clean checkout
===============================================================

``make signoff PD_THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout
of commit ``5606ba9`` with an empty build folder, in a folder beside the
lock, so that every sign-off run's lock check ran (``PASS lock 3 of 3``).
After the shared synthesis runs and RTL copies, two chains ran side by
side, each sign-off run on 7 cores (``Makefile``, "WHOLE SIGN-OFF"):

- chain A: release 1.0 to GDS, views and sign-off, the handshake ECO on
  that layout (release 1.1) and its sign-off, then the project checks on
  releases 1.1, 3.0 and 3.1;
- chain B: releases 2.0, 3.0 and 3.1, each to GDS, views and sign-off, the
  metal-only ECO dry run on release 3.1's layout with its sign-off, then
  the project checks on release 2.0.

CI ran on the machine for the first 29 minutes (``.ci/run`` at
``6b87b5d``, which passed). At minute 75 the checkout was moved from
``5606ba9`` to ``95adb88``, between the steps that read the changed
files: the commits between them change documents, run records, the CI
target list and release 1.1's fault entry below, none of which a later
step of the run reads.

Verdicts
--------

::

   SIGNOFF PASS cie: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF FAIL cie_eco (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record
           error status_load_without_toggle: the command fails without the fault: make[2]: *** [eco/reset_handshake/bench.mk:78: eco_bench_skew] Error 1
   SIGNOFF PASS cie_1250: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS cie_compact: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS cie_spare: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS cie_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: 188 min, exit 1

Release 1.1's fault ``status_load_without_toggle`` runs the skew step with
one reset run at one seed, and the step's new count check (review case
S10) stopped it before any run: "1 runs at 1 skew seeds are not the 288
planned". The fault now gives its planned count (``95adb88``), and
``signoff run signoff/cie_eco.toml --only faults`` passes 2 of 2, in the
working checkout and in this one on its build. Every other check of
``cie_eco`` passed.

``runs/signoff.csv`` came out byte for byte the committed file, so every
recorded figure of releases 1.0 to 3.1 and of the dry run was reproduced.
The DEFs of releases 3.0 and 3.1 equal those of ``runs/compact.rst`` and
``runs/spare.rst`` (same SHA-256).

Project checks
--------------

Every project check passed on the layouts of releases 1.1, 2.0, 3.0 and
3.1:

- skew runs 288 of 288 and array bench 9 of 9 for each release, each in
  its own folder, with the count check (``check_skew_summary ...: 288
  runs of 288 planned: 288 PASS, 0 FAIL, 0 ERROR``), and release 1.0's RTL
  failing 113 of its 288 skew runs as recorded (175 PASS, 113 FAIL, 0
  ERROR);
- final netlists of releases 1.1, 2.0, 3.0 and 3.1 and of the dry run:
  EQUIVALENT to their RTL, registers free;
- scan, four-state reset (RTL and netlist), Vt, clock tree, floorplan (132
  checks, 0 failed, on each), pin order, release 2.0's footprint and mixed
  row, release 3.0's pin file and pin plan, release 3.1's LEF against
  release 3.0's, model checks A and B in both modes, shift views,
  integration SDCs, and the SRAM clock window of releases 3.0 and 3.1 (8
  of 8 within 10 ps);
- release 3.1's spare check (``check_spares: PASS: 605 planned spares in
  55 groups``) and its two faults;
- the dry run: ECO report (11 spares, 24 nets rerouted, no cell added,
  moved, resized or removed), views with the LEF equal to release 3.0's,
  and the GDS comparison (M1 to M6 and V1 to V5 changed, base layers and
  cells equal).

The handshake model's larger runs gave their recorded results (two writes
pass; three resets unrestricted and of 4 ring cycles fail on "status:
made-up snapshot transfer", of 10 cycles on "configuration: made-up
transfer", of 6 cycles pass).

Run time
--------

The target printed 188 minutes, within the 3.5 hours planned. The first
29 minutes shared the machine with a CI run, and from minute 127 release
3.1's hand-off and release run (``runs/release_5.rst``, 55 minutes, 4
cores) ran beside the chains, so the figure is above what the two chains
take alone. The markers show where the chains stood:

===========================================  ==============
Step done                                    Minute
===========================================  ==============
Release 1.1's layout and views (chain A)     38
Release 1.1's sign-off (chain A)             71
Release 3.0's sign-off (chain B)             82
Release 3.1's sign-off (chain B)             121
Chain A's last project checks (release 3.1)  149
Dry run's sign-off (chain B)                 161
Release 2.0's project checks (chain B)       182
Model runs, end                              188
===========================================  ==============

Against sign-off 8's 129 minutes for four releases, release 3.1's layout,
views and sign-off took 39 minutes in chain B, its project checks 28 in
chain A, and the dry run with its sign-off and proof 42. A whole ``make
signoff`` with the fixed fault entry was not run again; the fix changes
only that entry's command line.
