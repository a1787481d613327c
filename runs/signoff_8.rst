Sign-off 8: four releases from a clean checkout
===============================================

``make signoff PD_THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout
of commit ``b6d43be`` with an empty build folder, in 129 minutes (printed
by the target; a CI run shared the machine for 21 of them). It rebuilt
releases 1.0 and 1.1 in one chain and releases 2.0 and 3.0 in another,
side by side, each sign-off run on 7 cores, then ran the project checks of
release 2.0 and the handshake model's larger runs.

A first attempt at commit ``802a034`` ran three chains, one a release,
with every sign-off run on all cores. When the three runs reached their
timing steps together (22 timing processes of 1 to 2.7 GB and three
drivers of 5.5 GB) the machine's 47 GB were full and the kernel stopped
all three drivers. The attempt was abandoned, and ``make signoff`` now
runs two chains with ``-j 7`` (review case C7).

Verdicts
--------

::

   SIGNOFF PASS cie: 29 passed; not applicable: lock, frozen, antenna, levels, record
   SIGNOFF PASS cie_eco: 30 passed; not applicable: lock, antenna, levels, record
   SIGNOFF PASS cie_1250: 29 passed; not applicable: lock, frozen, antenna, levels, record
   SIGNOFF FAIL cie_compact (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, record
           error run: rebuilt.built: there is no file build/cie_compact/pins/pin_order.csv
   signoff: 129 min, exit 1

Release 3.0's sign-off step ran ``make pins_compact`` only in its project
checks, after the sign-off run, so the run found no built pin file to
compare the committed one with; every other check of the run passed.
Commit ``42b56a4`` makes the step write the pin file first. In the same
checkout and build, the step was then repeated as the fixed target runs
it (``make pins_compact``, then ``signoff run -j 7
signoff/cie_compact.toml --record``), in 34 minutes:

::

   PASS  rebuilt      7 of 7 items passed
   SIGNOFF PASS cie_compact: 29 passed; not applicable: lock, frozen, antenna, levels, record

After both runs ``runs/signoff.csv`` was byte for byte the committed file,
so every recorded figure of releases 1.0, 1.1, 2.0 and 3.0 was
reproduced. Release 3.0's DEF equals the one of ``runs/compact.rst`` (same
SHA-256), and the committed pictures came out equal. In the clean
checkout the lock check has nothing to compare (``N/A``); it passes in the
working checkout.

Project checks
--------------

Every project check passed on the layouts of releases 1.1, 2.0 and 3.0:

- releases 1.1 and 3.0 (release 1.1's RTL): skew runs 288 of 288, array
  bench 9 of 9, and release 1.0's RTL failing its 113 skew runs as
  recorded; release 2.0 at 800 ps: the same counts;
- final netlists of releases 1.1, 2.0 and 3.0: EQUIVALENT to the patched
  RTL, registers free;
- scan, four-state reset (RTL and netlist), Vt, clock tree, floorplan (132
  checks, 0 failed, on each), pin order, release 2.0's footprint against
  release 1.1's LEF, release 3.0's pin file and pin plan, model checks A
  and B in both modes, shift views, integration SDCs, the mixed row (12
  pair runs, 0 faults), and release 3.0's SRAM clock window (8 of 8
  within 10 ps).

The handshake model's larger runs gave their recorded results (two writes
pass; three resets unrestricted and of 4 ring cycles fail on "status:
made-up snapshot transfer", of 10 cycles on "configuration: made-up
transfer", of 6 cycles pass).

Run time
--------

Sign-off 7 took 151 minutes for three releases one after the other.
Sign-off 8 took 129 minutes for four, and the repeated step of release 3.0
34 minutes more. A whole ``make signoff`` with the fix was not run again,
so its time is not measured; the fix adds only the pin file, a second's
work, ahead of release 3.0's sign-off run. Figures that rest
on the SRAMs' typical-only views (power, IR drop and paths through an
SRAM) are estimates.
