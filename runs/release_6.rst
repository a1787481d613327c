Release 3.2: hand-off and release run
=====================================

In a clean checkout of commit ``c9b34ff`` beside the lock, with its build
folder linked to the build of release 3.2's closing run (``power R`` in
the run table), ``make handoff_power HANDOFF_RUN='release 3.2 sign-off'``
ran, then ``signoff run -j 8 signoff/cie_power.toml --release --out
build/signoff/cie_power_release`` (32 minutes, alone on the machine). No
commit landed in that checkout during the run. The hand-off compared
release 3.2's LEF with release 3.0's committed one (outline and pins,
positions included) and its pin order byte for byte with
``flow/compact/pin_order.csv``.

Hand-off manifest
-----------------

::

   Hand-off of cie_power
   Commit    c9b34ff2613d5fdd93ac44068d336b110cd3ba79, clean
   Run       release 3.2 sign-off
   Sign-off  PASS (signoff 1.6d, 30 checks passed, 0 failed), report build/signoff/cie_power/report.json sha256 9170445b6fc003031fd69d4a67403eba6f09835644b4709fa0c91259cd3f2855
   Layout    as the sign-off read it: build/cie_power/final/cie.gds, build/cie_power/final/cie.def
   Record    20 figures of runs/signoff.csv match the report
   Written   2026-12-25 20:14 UTC

   File                    Bytes  SHA-256                                                           Source
   cie.gds              63622054  bc3c00b6596b612df353ffa5716ddaa60b030a588fec174f2bdab067828b7193  build/cie_power/final/cie.gds
   cie.lef                 53715  a09b8b55d71034b9f800e18dd747e95aca49bf2ea16b31ca508c694023ecd2bb  build/cie_power/views/cie.lef
   cie_ss.lib             829446  fc820ed03c826a9809486f80dc58ab937a750d628bf7bd6a51f5edf2e0103abc  build/cie_power/views/cie_ss.lib
   cie_tt.lib             848662  53a7918d307ed89a866e9cbb2c5057c45add0dcca7b88f114bc6fd63b1d77d4c  build/cie_power/views/cie_tt.lib
   cie_ff.lib             862553  135b9513e0a2f681d11b0378938f83ca903a2b72c53c265c0b11a5c65630b11d  build/cie_power/views/cie_ff.lib
   cie_shift_ss.lib       861939  bd14dd8f0ca5b97d95d5780f277d79eb72de293c701118022623f28d9a7c5810  build/cie_power/views/cie_shift_ss.lib
   cie_shift_ff.lib       898089  8d65918d3e99e2b9c031f7deaecd3d026140a7ee5ca2d5c99586ba21d373ff76  build/cie_power/views/cie_shift_ff.lib
   cie.v                 5947676  9fb212ce4d77a8e730d20ce9b63f0e60cd66d3241e3589c7c525ba89215bddf9  build/cie_power/final/cie.v
   cie.spef             54635338  3df807a117dd72c370b9939169463271db7b22afe00cd500bc4cc2b210ad5c76  build/cie_power/final/cie.spef
   cie_func.sdc             6508  2415f394f369fcab63ea8db6586e81b70a22934a3d776d95da26e9dca68b60bb  constraints/cie_power/integration/cie_func.sdc
   cie_shift.sdc            5672  88b0f6425a550a9705a181e10f771d471b14256ba0e0a26abb9377bb58ffbada  constraints/cie_power/integration/cie_shift.sdc
   pin_order.csv           10134  1266e1aa1012ffbe4c56995c45958cc153ec74e2579cd2c76f8bd6432254f304  flow/compact/pin_order.csv
   signoff_report.json     63528  9170445b6fc003031fd69d4a67403eba6f09835644b4709fa0c91259cd3f2855  build/signoff/cie_power/report.json
   signoff.csv              4309  0fa12b1a4eeb1822325eeb13307cb2087f431fad6e835cacf9db4e7a3bef15ea  runs/signoff.csv
   cie_physical.v       10721244  e04c38a2e005ec0af8f0f45d29b5664bf22633af65ee1ec7698c43036b7431c3  written from build/cie_power/final/cie.def
   signoff.txt              2804  1dd53f1bb0bda6c2690e2a6b77068c0b8947532f0c52f9665d1768e24bbb5632  summary of build/signoff/cie_power/report.json

The LEF's SHA-256 equals that of releases 3.0 and 3.1 (``runs/release_5.rst``).

Release run
-----------

::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        33 of 33 items passed, 99 s
   PASS  lvs          7 of 7 items passed, 105 s
   PASS  clocks       16 of 16 items passed, 353 s
   PASS  power        4 of 4 items passed, 528 s
   PASS  drc          3 of 3 items passed, 726 s
   PASS  gatesim      24 of 24 items passed, 1655 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       17 of 17 items passed, 267 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... power_mw=47.69 period_ns=0.88888 setup_slack_ns=0.016119 hold_slack_ns=0.012895 ...
   SIGNOFF PASS cie_power: 31 passed; not applicable: frozen, antenna, levels

The goal on power (at most 50 mW at TT on the workload) passes at 47.69
mW, an estimate since the SRAMs have typical views only. All 17 planted
faults were caught, among them the bank gate held open (the bench, by
the wrappers' assertion), the upper transpose buffer's gate put back to
ICGx1 (the clock tree check's SRAM window), and the spare check's two.
The recorded figures (22) lie within the record's tolerance.

A first start of the same release run, in the working checkout at
``f3bb567``, was stopped after 4 minutes, since documents were being
committed in that checkout; this run replaced it.

Release 3.2 is signed off: its sign-off run gives SIGNOFF PASS with every
project check passing on its layout (``runs/power.rst``), and this release
run passes.
