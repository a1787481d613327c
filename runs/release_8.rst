Release 3.4: hand-off and release runs
======================================

Release 3.4's sign-off runs were recorded in a clean clone of commit
``9b18a6d`` with a build folder of its own (``runs/repairs.rst``,
"Recorded sign-off"), and the figures committed in ``4301ca7``. In a
second clean clone, of ``4301ca7`` beside the lock, with its build folder
linked to the first clone's build, ``make grades_src`` took the bench case
added in ``b2a9536``, then ``make handoff_grades HANDOFF_RUN='release 3.4
sign-off'`` ran, then ``signoff run -j 8 signoff/cie_grades_1250.toml
--release --out build/signoff/cie_grades_1250_release`` and the same for
``cie_grades_1125``, one after the other. No commit landed in either clone
during its runs; the working checkout shared the machine with them for
documents and one CI run.

Hand-off
--------

``make handoff_grades`` wrote one folder for each grade. Both compared the
LEF with release 3.0's committed one and the pin order with
``flow/compact/pin_order.csv``, byte for byte. From the 1,250 MHz manifest:

::

   Hand-off of cie_grades_1250
   Commit    4301ca741c4e60b669d36f638832eb9293431b79, clean
   Run       release 3.4 sign-off
   Sign-off  PASS (signoff 1.6d, 30 checks passed, 0 failed), report build/signoff/cie_grades_1250/report.json sha256 94125cca2674ecba9d8144d112e746cdaea1b85f231150ae718dffd2b8756c44
   Record    20 figures of runs/signoff.csv match the report

   File                    Bytes  SHA-256
   cie.gds              68639760  f89b74c80e0f509c82f6b41e815fb931be38941de343ab8bb62174bc40e77335
   cie.lef                 53715  a09b8b55d71034b9f800e18dd747e95aca49bf2ea16b31ca508c694023ecd2bb
   cie_shift_ss.lib       916343  67625c2716b194b1fab52cc6f2073b178a038faebf88d4f81ec3d5ac6982dde8
   cie_shift_ff.lib       951040  84aaf7cbc3bb40d7ef17af48281141d292c54cf6f65adb12c25e68749343b0a1
   cie.v                 6085662  c35bb09d63b34c4302850894aa4840d84fce2acaf7108f19bf8455ca1ace9727
   cie_shift.sdc            5680  4ccfcea6ec1966bb69eb05f1a8cd6f0d47f93fda91c3a44c16f31f61be2fd306

   cie.v: 48008 cells
   cie_physical.v: 100186 cells, of them 3690 taps, 24167 fillers and 24321 decaps
   The two netlists hold the same logic cells.
   check_pin_order: PASS

The LEF's checksum is release 3.0's and release 3.3's. The 1,125 MHz
folder holds the same GDS, LEF, views, netlists and SPEF with the same
checksums, and its own constraints and report.

Release runs
------------

::

   SIGNOFF PASS cie_grades_1250: 31 passed; not applicable: frozen, antenna, levels
     faults 20 of 20, record 22 of 22, lock 3 of 3; 41.8 minutes
   SIGNOFF PASS cie_grades_1125: 31 passed; not applicable: frozen, antenna, levels
     faults 4 of 4, record 22 of 22, lock 3 of 3; 39.1 minutes

At 1,250 MHz every planted fault was caught, the 16 that are planted at a
release only among them (the project checks' faults and the new shift
view fault). The mutants check caught 30 of 30 and 20 of 20 in control
logic: the survivor of the recorded run, ``image_start`` held at 1 in the
clear of ``offset_known``, is caught by the pairing run's paused image.
