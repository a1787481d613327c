Release 3.1: hand-off and release run
=====================================

In sign-off 9's checkout and build, at commit ``95adb88`` (the checkout
beside the lock), once release 3.1's sign-off run had passed, ``make
handoff_spare HANDOFF_RUN='sign-off 9'`` ran, then ``signoff run -j 4
signoff/cie_spare.toml --release --out build/signoff/cie_spare_release``
beside the rest of sign-off 9 (55 minutes). The hand-off compared release
3.1's LEF with release 3.0's committed one (outline and pins, positions
included) and its pin order byte for byte with
``flow/compact/pin_order.csv``.

Hand-off manifest
-----------------

::

   Hand-off of cie_spare
   Commit    95adb8824af9db5241477a74ea9c1f60b000cdcf, clean
   Run       sign-off 9
   Sign-off  PASS (signoff 1.6d, 30 checks passed, 0 failed), report build/signoff/cie_spare/report.json sha256 abf307721445daf0d40348451e9e0c3e6a95cc06d39f1adee6e2982d73309c9d
   Layout    as the sign-off read it: build/cie_spare/final/cie.gds, build/cie_spare/final/cie.def
   Record    20 figures of runs/signoff.csv match the report
   Written   2026-12-25 11:51 UTC
   
   File                    Bytes  SHA-256                                                           Source
   cie.gds              64952574  f526207ca24f21b1a063d9c3cc8dcdf680f1ca64025de35cdec646becb50f482  build/cie_spare/final/cie.gds
   cie.lef                 53715  a09b8b55d71034b9f800e18dd747e95aca49bf2ea16b31ca508c694023ecd2bb  build/cie_spare/views/cie.lef
   cie_ss.lib             845358  ce42942130f5e0fcaa740d9fa350aa781a40266263f65a87df5aa6ffb246b7fa  build/cie_spare/views/cie_ss.lib
   cie_tt.lib             857745  ed24f2cabb3d89b893c74c5ab5a5338f7c79f235b7889c84ce42e23d5eacddb9  build/cie_spare/views/cie_tt.lib
   cie_ff.lib             848134  d2dc1270a42675b9e4dd8b3b37f3c4cee2b28d9327e06bfc7b8f4c7ac6927980  build/cie_spare/views/cie_ff.lib
   cie_shift_ss.lib       878653  3446c3ce43dd56bf206fa761b294f55efe7386155da95b4d2d1886ae206be9dc  build/cie_spare/views/cie_shift_ss.lib
   cie_shift_ff.lib       882938  18def763e19105007bfaecf6241fcf47d6025b61b6f7bf5647cd33e639aa6504  build/cie_spare/views/cie_shift_ff.lib
   cie.v                 6275814  aff093f0062d13ba9919baf744ae58b7af05326fccd5bf786d9231c395cc3641  build/cie_spare/final/cie.v
   cie.spef             54818290  f1dedf08406ae6b46d043fd7e2ae9e3e9f8c6484e2cf43b40684ba0032579429  build/cie_spare/final/cie.spef
   cie_func.sdc             6514  25e5466ea30f04410b967d9d3949f3048b9fb5cb72f1803a3750741b462c029b  constraints/cie_spare/integration/cie_func.sdc
   cie_shift.sdc            5670  7140d47564545d82a1024a46695f44f43f198f4ec24eaea8373cdd9eda9cb236  constraints/cie_spare/integration/cie_shift.sdc
   pin_order.csv           10134  1266e1aa1012ffbe4c56995c45958cc153ec74e2579cd2c76f8bd6432254f304  flow/compact/pin_order.csv
   signoff_report.json     64182  abf307721445daf0d40348451e9e0c3e6a95cc06d39f1adee6e2982d73309c9d  build/signoff/cie_spare/report.json
   signoff.csv              3686  aab41647a9b46ebb86296f316deff143fd02758a86ecc5119ced84ea03dad489  runs/signoff.csv
   cie_physical.v       11204396  8d80c55373d97f531d4fefccbcf28b1401471cd203a26b7309ca2b665fa3d6fc  written from build/cie_spare/final/cie.def
   signoff.txt              2806  edb27adc79ccca7284b53d01c25a40acaf755fc956c28bea56229d284bd1d2aa  summary of build/signoff/cie_spare/report.json

Release run
-----------

::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  lvs          7 of 7 items passed, 169 s
   PASS  slack        36 of 36 items passed, 736 s
   PASS  drc          3 of 3 items passed, 2789 s
   PASS  gatesim      24 of 24 items passed, 3016 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       15 of 15 items passed, 264 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cie_spare: 31 passed; not applicable: frozen, antenna, levels

The LEF's SHA-256 equals that of release 3.0's hand-off (``runs/release_4.rst``). The lock check ran and passed: the checkout stood beside the locked
limits, unlike release 3.0's release run. All 15 planted faults were
caught, among them the two of the spare check (a spare removed, a spare
output connected), and the recorded figures (22) lie within the record's
tolerance. The hand-off manifest names the commit as clean: the
checkout's ``runs/signoff.csv`` after sign-off 9 equalled the committed
one.

Release 3.1 is signed off: sign-off 9 gives SIGNOFF PASS for
``signoff/cie_spare.toml`` with every project check passing on its layout,
and this release run passes.
