Release 3.3: hand-off and release runs
======================================

Release 3.3's sign-off runs were recorded in a clean clone of commit
``37b32c9`` with a build folder of its own (``runs/grades.rst``, "Closing
run"), and the figures committed in ``60a18c5``. In a second clean clone,
of commit ``8a7f6e3`` beside the lock, with its build folder linked to the
first clone's build, ``make handoff_grades HANDOFF_RUN='release 3.3
sign-off'`` ran, then ``signoff run -j 8 signoff/cie_grades_1250.toml
--release --out build/signoff/cie_grades_1250_release`` and ``signoff run
-j 8 signoff/cie_grades_1125.toml --release --out
build/signoff/cie_grades_1125_release``, one after the other. No commit
landed in either clone during its runs. The working checkout shared the
machine with them only for documents.

Hand-off
--------

``make handoff_grades`` wrote one folder for each grade. Both compared the
LEF with release 3.0's committed one and the pin order with
``flow/compact/pin_order.csv``, byte for byte. The 1,250 MHz manifest:

::

   Hand-off of cie_grades_1250
   Commit    8a7f6e39ef792f3ad41f690358ff706fcb886c11, clean
   Run       release 3.3 sign-off
   Sign-off  PASS (signoff 1.6d, 30 checks passed, 0 failed), report build/signoff/cie_grades_1250/report.json sha256 061fbfd14e846bcb3eecf07ef96e87aa3545d67f34e5764fc981e296553523b4
   Layout    as the sign-off read it: build/cie_grades/final/cie.gds, build/cie_grades/final/cie.def
   Record    20 figures of runs/signoff.csv match the report
   Written   2026-12-26 02:43 UTC
   
   File                    Bytes  SHA-256                                                           Source
   cie.gds              67744892  7954140b39f0183702df57c67db51c8341a7b03529e1ccf54a581b4c5b2b6274  build/cie_grades/final/cie.gds
   cie.lef                 53715  a09b8b55d71034b9f800e18dd747e95aca49bf2ea16b31ca508c694023ecd2bb  build/cie_grades/views/cie.lef
   cie_ss.lib             863034  0387c6b6543eb7bf5d7dbdcc87704f7663ef61be5f85ea51d6dd31657c0358ce  build/cie_grades/views/cie_ss.lib
   cie_tt.lib             858194  a54c5b539c3e557fd2c95a75522b94171577ed218e8d8d021d0810362e316f10  build/cie_grades/views/cie_tt.lib
   cie_ff.lib             875209  501c458ae8f93931a5a629d1467ff821c56c839745073500a7fa1ed844768b6a  build/cie_grades/views/cie_ff.lib
   cie_shift_ss.lib       897668  6a857b5b801ddba79b07f6646b6a245881c0bbfdb6c65b6c0da8e94f4300a80e  build/cie_grades/views/cie_shift_ss.lib
   cie_shift_ff.lib       911526  0af49656e097114bb5441e5e95750a2bd2143eb23ec5b3a2d88a1ac406764460  build/cie_grades/views/cie_shift_ff.lib
   cie.v                 6038474  f8f864d82665b19e37c0368e6b087368a981cb8b355cc930196c4430236d2bcf  build/cie_grades/final/cie.v
   cie.spef             55683405  30313029ace4bff17cb98dab18193e84338fe6cd891099c419c00d9b15dfaa85  build/cie_grades/final/cie.spef
   cie_func.sdc             6628  e4e083c5f18bbaf4c7a960cdfe53268e387c3ed4793cac252d5c1013f0b7a9da  constraints/cie_grades/integration_1250/cie_func.sdc
   cie_shift.sdc            5702  87b641edf80a00399d9f035499a3b324d44326319dc66f9bc7f2952e7a39f9e4  constraints/cie_grades/integration_1250/cie_shift.sdc
   pin_order.csv           10134  1266e1aa1012ffbe4c56995c45958cc153ec74e2579cd2c76f8bd6432254f304  flow/compact/pin_order.csv
   signoff_report.json     63398  061fbfd14e846bcb3eecf07ef96e87aa3545d67f34e5764fc981e296553523b4  build/signoff/cie_grades_1250/report.json
   signoff.csv              5788  d6c2631b999d78d7e31df1fb14c0b7bc11b57f1c1c79a816b3f1c85820cde41a  runs/signoff.csv
   cie_physical.v       10895859  117cad1c2fac9a5d3f74f61dbd9022a7a8d672c96dbe2b509c2fd018dbc70c34  written from build/cie_grades/final/cie.def
   signoff.txt              2803  cc7b877617f169ced86687bd2d923447d3bc043f53e2ff54e794fdbbb90692c9  summary of build/signoff/cie_grades_1250/report.json
   build/handoff_grades_1125.partial/cie.v: 47662 cells
   build/handoff_grades_1125.partial/cie_physical.v: 99843 cells, of them 3690 taps, 23804 fillers and 24687 decaps
   The two netlists hold the same logic cells.
   build/handoff_grades_1125.partial/pin_order.csv: 330 pins; build/cie_grades/final/cie.def: 330 signal pins, supply pins not compared: VDD VSS
   pins by edge in the file: west 75, east 75, south 180
   330 pins compared by edge, layer and offset
   check_pin_order: PASS

The 1,125 MHz folder holds the same GDS, LEF, views, netlists and SPEF
with the same checksums, and its own constraints and report:

::

   cie_func.sdc             6524  885b272b2556e31b225bed4540a1e6c966493505cb82dc0a8797584750cc460c  constraints/cie_grades/integration_1125/cie_func.sdc
   signoff_report.json     63459  b81bda6395d2db41c905837db68f8bd76842f5feb1c895d1386e21a26b5fa72a  build/signoff/cie_grades_1125/report.json

The LEF's SHA-256 is that of releases 3.0, 3.1 and 3.2
(``runs/release_6.rst``). ``cie_shift.sdc`` is the same file for both
grades.

Release runs
------------

At 1,250 MHz (35.8 minutes):

::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        33 of 33 items passed, 120 s
   PASS  lvs          7 of 7 items passed, 161 s
   PASS  clocks       16 of 16 items passed, 409 s
   PASS  power        4 of 4 items passed, 696 s
   PASS  drc          3 of 3 items passed, 776 s
   PASS  ir           2 of 2 items passed, 866 s
   PASS  gatesim      24 of 24 items passed, 1829 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       17 of 17 items passed, 310 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cie_grades_1250: 31 passed; not applicable: frozen, antenna, levels

The 17 faults of ``signoff/cie_grades_1250.toml`` were each caught: the
scan, Vt, clock tree, floorplan, pin order, abstract, pin shape, model
check A and B, shift view, integration SDC and spare check faults by
their checks' own messages, ``res_valid_not_reset`` by the four-state
reset run at 800 ps, ``bank_gate_always_open`` by the bench on the
wrapper's assertion, and ``sram_gate_small`` by the SRAM clock window at
SS.

At 1,125 MHz (33.1 minutes):

::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        33 of 33 items passed, 124 s
   PASS  lvs          7 of 7 items passed, 175 s
   PASS  clocks       16 of 16 items passed, 479 s
   PASS  power        4 of 4 items passed, 700 s
   PASS  drc          3 of 3 items passed, 761 s
   PASS  ir           2 of 2 items passed, 883 s
   PASS  gatesim      24 of 24 items passed, 1751 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       4 of 4 items passed, 227 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cie_grades_1125: 31 passed; not applicable: frozen, antenna, levels

Its 4 faults, the checks that read the 888.88 ps period or description,
were each caught: model check B at 888.88 ps (``view_hold_arc_late``),
the four-state reset run at 888.88 ps, the integration SDC check on the
1,125 MHz constraints, and the bench at 888.88 ps on the bank gate held
open.

Both runs passed the lock check (0 of 39 locked files missing or changed)
and the record check (22 of 22 figures within their bounds of
``runs/signoff.csv``). Release 3.3 is therefore signed off at both
grades.

What was not run here: a whole ``make signoff`` with release 3.3 in its
chains.
