Release 3.0: hand-off and release run
=====================================

After sign-off 8, in the same checkout, updated to commit ``9136c49``
(which changes only the hand-off's pin order source and the order of
release 3.0's sign-off step, and neither RTL, flow settings nor
constraints), ``make handoff_compact HANDOFF_RUN='sign-off 8'`` ran, then
``signoff run signoff/cie_compact.toml --release --out
build/signoff/cie_compact_release`` (35 minutes, alone on the machine but
for a CI run). The hand-off ran the pin plan check against release 1.1's
LEF and compared the pin order byte for byte with
``flow/compact/pin_order.csv``. Its first try at ``42b56a4`` stopped on
the pin order check, since the hand-off still collected release 1.1's pin
file; commit ``9136c49`` gives it the compact one.

Hand-off manifest
-----------------

::

   Hand-off of cie_compact
   Commit    9136c49e0b4cab3bf2f571cb2df8d42297eb599f, clean
   Run       sign-off 8
   Sign-off  PASS (signoff 1.6d, 29 checks passed, 0 failed), report build/signoff/cie_compact/report.json sha256 c6cfde16144afb0122d8aa9c6f80cd2b001c36985c2bc34e020ecbb979d4e433
   Layout    as the sign-off read it: build/cie_compact/final/cie.gds, build/cie_compact/final/cie.def
   Record    20 figures of runs/signoff.csv match the report
   Written   2026-12-25 05:06 UTC
   
   File                    Bytes  SHA-256                                                           Source
   cie.gds              64476116  8c5d4447166eba5a1f07351dbb5979844938e4dfb6dc35148c761c8f3863482f  build/cie_compact/final/cie.gds
   cie.lef                 53715  a09b8b55d71034b9f800e18dd747e95aca49bf2ea16b31ca508c694023ecd2bb  build/cie_compact/views/cie.lef
   cie_ss.lib             835081  64b1f23529951b3fa2ce1be16ef27b1806634dd26cde488454865b7c7b1b71b4  build/cie_compact/views/cie_ss.lib
   cie_tt.lib             856905  dff17733e8a1a5b29f23f54f4587bca9b2ac797d9b48ff929e931667a23087df  build/cie_compact/views/cie_tt.lib
   cie_ff.lib             848373  6544b4ebe5db4f31c4f05afdd1277737bd62326f75684cdeae172034e124d9a9  build/cie_compact/views/cie_ff.lib
   cie_shift_ss.lib       868020  f7ed454184fcdc1a95f2c63f085f870495d976718ec5aa9662580aa9d2d45c77  build/cie_compact/views/cie_shift_ss.lib
   cie_shift_ff.lib       883946  47be9ab39d634a5c1509d035fbf6e8e6e9a1a55dcfff2947bedb40caddbbcbcb  build/cie_compact/views/cie_shift_ff.lib
   cie.v                 6179317  fca1329210012523e440c1466317880ef035de480507b7f27c2e558bdaf51b15  build/cie_compact/final/cie.v
   cie.spef             54619256  bda6d57a8f87e717434cfbb453b01de11ee87ac03682d248729b679f2f4f7128  build/cie_compact/final/cie.spef
   cie_func.sdc             6541  342e911baf1d5b65ee67a8e1567dcba31cd5c3ae43e96f306c8a28da788ec596  constraints/cie_compact/integration/cie_func.sdc
   cie_shift.sdc            5697  e8154fab04ef08d380eec37795a72ae18e68b3fa16c51afc9b711cc32901bbbc  constraints/cie_compact/integration/cie_shift.sdc
   pin_order.csv           10134  1266e1aa1012ffbe4c56995c45958cc153ec74e2579cd2c76f8bd6432254f304  flow/compact/pin_order.csv
   signoff_report.json     63496  c6cfde16144afb0122d8aa9c6f80cd2b001c36985c2bc34e020ecbb979d4e433  build/signoff/cie_compact/report.json
   signoff.csv              2361  f1ebdff0f23418fab0c9ee3f138a309b9bb9da59cfa68efd9db1d7893b41190f  runs/signoff.csv
   cie_physical.v       11101259  e670bbccf3844d72853df1ced2be419846b4bab267668862588a7d1115ab2b52  written from build/cie_compact/final/cie.def
   signoff.txt              2837  75c29a7b68c5bb013310447f24499d7e77290e1761ef6a7a86052894cba0004a  summary of build/signoff/cie_compact/report.json

Release run
-----------

::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        36 of 36 items passed, 159 s
   PASS  lvs          7 of 7 items passed, 234 s
   PASS  drc          3 of 3 items passed, 703 s
   PASS  gatesim      24 of 24 items passed, 1799 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       13 of 13 items passed, 323 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cie_compact: 30 passed; not applicable: lock, frozen, antenna, levels

   pins_swapped : the command exited with 2 and printed 'west edge: order differs'
   clk_pin_moved : the command exited with 2 and printed 'clk is at'
   view_hold_arc_late : the command exited with 2 and printed 'FAIL pair ff'
   shift_view_scan_hold_late : the command exited with 2 and printed 'FAIL pair ff'
   abstract_pin_missing : the command exited with 2 and printed 'pins missing from the abstract: coord_w_valid'
   res_valid_not_reset : the command exited with 2 and printed 'unknown control output samples'
   rvt_scan_flop : the command exited with 2 and printed 'flops are not LVT'
   die_not_frozen : the command exited with 2 and printed 'FAIL: the die is the frozen L'
   scan_in_tied_low : the command exited with 2 and printed 'check_scan: FAIL'
   shift_view_scan_setup_missing : the command exited with 2 and printed 'scan_in[15] has no setup_rising arc from ring_clk'
   view_setup_arc_late : the command exited with 2 and printed 'FAIL ports ss'
   slow_clock_leaf : the command exited with 2 and printed 'check_clock_tree func: FAIL'
   integration_port_misspelled : the command exited with 2 and printed "port 'coord_w_vaild' not found"

Release 3.0 is signed off: sign-off 8 with the repeated step gives
SIGNOFF PASS for ``signoff/cie_compact.toml``, every project check passes
on its layout, and the release bars pass here with all 13 planted faults
caught, among them the new ``pins_swapped`` (two west pins of the compact
LEF swapped) and the compact outline's ``die_not_frozen``.
