Release 1.0: hand-off and release run
=====================================

After sign-off 4, in the same clean checkout of ``2749c2f``, ``make
handoff HANDOFF_RUN='sign-off 4'`` ran, then ``signoff run
signoff/cie.toml --release --out build/signoff/release``. The manifest
marks the checkout as differing from the commit in one file:
``runs/signoff.csv``, which sign-off 4 had just rewritten with
``--record`` and which is committed as written.

The first release run failed on its faults: every fault that needs the
layout named a damaged copy that only its build line wrote, so its
command failed on the clean copy as well. The faults were rewritten to
damage the built file itself (commit ``cca0d7b``, which changes only
``signoff/cie.toml``), each was run by hand on a clean and a damaged copy,
and the release run was repeated on the same build at ``cca0d7b``.

Hand-off manifest
-----------------

::

   Commit    2749c2ffce64276411eecaf211a134ada0121db6, DIRTY: 1 files differ from the commit
   Run       sign-off 4
   Sign-off  PASS (signoff 1.6d, 29 checks passed, 0 failed), report build/signoff/cie/report.json sha256 bf2fe4e5d9a1277c66694df3452eeea1ec2d611f871d364ce68d33832d7c539a
   Layout    as the sign-off read it: build/cie/final/cie.gds, build/cie/final/cie.def
   Record    20 figures of runs/signoff.csv match the report
   Written   2026-12-24 04:42 UTC
   
   File                    Bytes  SHA-256                                                           Source
   cie.gds              65676882  94957f75a4796b22fe678a3773b0027faab95d97c9702fb5ba07a7c17c160e11  build/cie/final/cie.gds
   cie.lef                 53979  ea7b6fb9b47c89f717aa41344395c62aa87097df9c1ea4f2000e1583b7b69588  build/views/cie.lef
   cie_ss.lib             816088  4e60d71d99e109f43340113c1677a5e499f5ba51ae0088770c41f96e3c06a341  build/views/cie_ss.lib
   cie_tt.lib             823847  9c2a290ab78c2ba72d4554c1bf344342a96edf92b94381cac5fcc0b992426a4e  build/views/cie_tt.lib
   cie_ff.lib             822433  751d59cc177c4adc68dec4bcdac49fd73abb36b6157d798920cf2dc050df575b  build/views/cie_ff.lib
   cie_shift_ss.lib       849289  fee6b3d8e6ad132f79a835b99c8ba74ce867c67d640d1a44619bee7657880ebe  build/views/cie_shift_ss.lib
   cie_shift_ff.lib       857978  ae4302f597fa443663aa65675362c45084e1862411ea5bed0fd45e8ac9c2b2bb  build/views/cie_shift_ff.lib
   cie.v                 6091835  7b49e69d05f262d5d0004f21025053aee188b78be9ca812c7573e606fe8f0d2a  build/cie/final/cie.v
   cie.spef             53608388  5dfefe6e3c6c56678f563318a08d8db1094b1cde5e6e0fb43106124ed3e3d105  build/cie/final/cie.spef
   cie_func.sdc             6356  ab356dc8a86dad4e6a1819690340ca94c01f2d1c7ad6c92f74adadfba4eeaa92  constraints/integration/cie_func.sdc
   cie_shift.sdc            5511  8c243815aa7e2466869d3374adc520081ccc035af8a0361dfbeae1d01361890d  constraints/integration/cie_shift.sdc
   pin_order.csv           10161  032e40d02f7584ae129bbb64d6133dd47ec7ffb5b9b43011231637d333234870  flow/pin_order.csv
   signoff_report.json     61107  bf2fe4e5d9a1277c66694df3452eeea1ec2d611f871d364ce68d33832d7c539a  build/signoff/cie/report.json
   signoff.csv               521  318fdd489d12b0daaeb14dad17a579416b0d6e1aa5e4d75102a28d553e6551b1  runs/signoff.csv
   cie_physical.v       12410014  4d1596aa073b7805591651219ebaf4d528f0b34e312ce9d3b6ff67720f7762b3  written from build/cie/final/cie.def
   signoff.txt              2833  509e9f47dbfea0074bb6c7a75cde7422234625faa3fc50d155582b97e16907f1  summary of build/signoff/cie/report.json

Release run
-----------

::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  gatesim      24 of 24 items passed, 1018 s
   PASS  faults       11 of 11 items passed, 248 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cie: 30 passed; not applicable: lock, frozen, antenna, levels

   abstract_pin_missing : the command exited with 2 and printed 'pins missing from the abstract: coord_w_valid'
   clk_pin_moved : the command exited with 2 and printed 'clk is at'
   shift_view_scan_hold_late : the command exited with 2 and printed 'FAIL pair ff'
   view_hold_arc_late : the command exited with 2 and printed 'FAIL pair ff'
   res_valid_not_reset : the command exited with 2 and printed 'unknown control output samples'
   rvt_scan_flop : the command exited with 2 and printed 'flops are not LVT'
   die_not_frozen : the command exited with 2 and printed 'FAIL: the die is the frozen L'
   scan_in_tied_low : the command exited with 2 and printed 'check_scan: FAIL'
   view_setup_arc_late : the command exited with 2 and printed 'FAIL ports ss'
   slow_clock_leaf : the command exited with 2 and printed 'check_clock_tree func: FAIL'
   integration_port_misspelled : the command exited with 2 and printed "port 'coord_w_vaild' not found"

The sign-off command's release bars pass. The release is still not
signed off, since the project's own run ``reset_repeat`` of ``make
bench_skew`` fails in sign-off 4 and stands in ``signoff/pending``.

