Sign-off 7: the project checks added after sign-off 6
=====================================================

``make signoff PD_THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout
of commit ``8570663`` with an empty build folder, in 151 minutes (printed
by the target; a CI run shared the machine for its first 20 minutes). The
make target exited 0.

Since sign-off 6 the RTL, flow, constraints and sign-off limits are
unchanged. What changed is in the project checks and in release 2.0's
sign-off faults:

- release 1.1's final netlist is proved equal to the patched RTL inside
  ``make signoff`` (``equivalence_eco_final`` in the ECO's project checks);
- release 2.0's four-state reset check runs a copy of the reset bench with
  the core clock at 800 ps, written by ``make check_reset_x_1250``;
- release 2.0's project checks time a row of mixed grades (``make
  check_mixed_row`` and ``check_mixed_row_shift``, from the views that
  both builds wrote);
- ``signoff/cie_1250.toml`` has the fault ``mixed_row_hold_late``, which
  runs only in a release run (``release_3.rst``).

Verdicts
--------

::

   SIGNOFF PASS cie: 29 passed; not applicable: lock, frozen, antenna, levels, record
   SIGNOFF PASS cie_eco: 30 passed; not applicable: lock, antenna, levels, record
   SIGNOFF PASS cie_1250: 29 passed; not applicable: lock, frozen, antenna, levels, record

``--record`` rewrote ``runs/signoff.csv`` byte for byte as committed, the
layout pictures came out equal to the committed ones, and the checkout
stayed clean: every figure of sign-off 6 was reproduced.

New project checks
------------------

::

   equivalence_eco_final: EQUIVALENT (exit 0)     release 1.1's final netlist, registers free
   check_reset_x_1250: RESET PASS, RTL and netlist   core clock at 800 ps (copy of the reset bench)
   check_mixed_row, release 2.0 west:  coordinate hold +99.4 ps FF, setup +317.9 ps SS; ready setup +294.1 ps SS
   check_mixed_row, release 2.0 east:  coordinate hold +94.7 ps FF, setup +371.3 ps SS; ready setup +209.3 ps SS
   check_mixed_row_shift:              scan hold +86.6 ps (2.0 west), +80.8 ps (2.0 east) at FF
   PASS pair ss / ff: 0 faults in all eight mixed-row runs

Every other project check on releases 1.1 and 2.0 gave sign-off 6's
result: skew runs 288 of 288 on each, array bench 9 of 9, scan, Vt, clock
tree, floorplan (132 checks, 0 failed), pin order, footprint, model checks
A and B, shift views and integration SDCs. The handshake model's larger
runs gave their recorded results.

Figures that rest on the SRAMs' typical-only views (power, IR drop and
paths through an SRAM) are estimates.
