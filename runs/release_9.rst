Release 3.5: hand-off and release runs
======================================

Release 3.5's sign-off runs were recorded in a clean clone of commit
``797ef3f`` with a build folder of its own (``runs/stream_pairing.rst``,
"Recorded sign-off"), and the figures committed in ``5228a79``. In a
second clean clone, of ``5228a79`` beside the lock, with its build folder
linked to the first clone's build, ``make grades_src`` and ``make
handoff_grades HANDOFF_RUN='release 3.5 sign-off'`` ran, then ``signoff run
-j 8 signoff/cie_grades_1250.toml --release --out
build/signoff/cie_grades_1250_release`` and the same for
``cie_grades_1125``, one after the other. No commit landed in either clone
during its runs; the working checkout shared the machine with them for
documents, and one CI run and the power runs of ``make power_grades`` and
``make idle_power_grades`` ran beside them.

Hand-off
--------

``make handoff_grades`` wrote one folder for each grade. Both compared the
LEF with release 3.0's committed one and the pin order with
``flow/compact/pin_order.csv``, byte for byte. From the 1,250 MHz manifest:

::

   Hand-off of cie_grades_1250
   Commit    5228a7944cbc9cefa33b964b6f80fc6fa1607455, clean
   Run       release 3.5 sign-off
   Sign-off  PASS (signoff 1.6d, 30 checks passed, 0 failed), report build/signoff/cie_grades_1250/report.json sha256 6d3ff955c9247247d8d5d39cf0b780df9a900c8bf361ac62dd679dbaf5871366
   Record    20 figures of runs/signoff.csv match the report

   File                    Bytes  SHA-256
   cie.gds              67293078  a0a54940b3f51a4d1c72ca88f166712da29f32c9167d377d57a5bd06cc17260c
   cie.lef                 53715  a09b8b55d71034b9f800e18dd747e95aca49bf2ea16b31ca508c694023ecd2bb
   cie_shift_ss.lib       915343  8d20aab4dd854e099c152e90f804d02659ab8ccbc5810396cf0b1c190330ff93
   cie_shift_ff.lib       925241  367534e53a962f3bc1a93476418eebbc7145c88fd937cf0440cf0a5197501d9e
   cie.v                 6085229  c61098cb6be753ade14a78732af58688064706cd78b959a4945925c79422aaea
   cie_shift.sdc            5674  e741a0050aa84bc9cf51d3568b5aba6dd436b69bef3ea2797f03d7a3047934d9

   cie.v: 48034 cells
   cie_physical.v: 100290 cells, of them 3690 taps, 24236 fillers and 24330 decaps
   The two netlists hold the same logic cells.
   check_pin_order: PASS

The LEF's checksum is release 3.0's, 3.3's and 3.4's. The 1,125 MHz
folder holds the same GDS, LEF, views, netlists and SPEF with the same
checksums, and its own constraints and report.

Release runs
------------

::

   SIGNOFF PASS cie_grades_1250: 31 passed; not applicable: frozen, antenna, levels
     faults 21 of 21, record 22 of 22, lock 3 of 3; 45 minutes
   SIGNOFF PASS cie_grades_1125: 31 passed; not applicable: frozen, antenna, levels
     faults 4 of 4, record 22 of 22, lock 3 of 3; 40 minutes

At 1,250 MHz every planted fault was caught, the 16 that are planted at a
release only among them, and the new ``pairing_by_number`` by the pairing
run at cycle 43718. The mutants check caught 30 of 30 and 20 of 20 in
control logic at both grades. CI (``.ci/run``) passed in a clean clone of
``5228a79`` in 35 minutes beside the 1,250 MHz run.
