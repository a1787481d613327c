Release 2.0: hand-off and release run
=====================================

After sign-off 6, in the same checkout, updated to commit ``9efabad``
(which adds the recorded ``runs/signoff.csv`` and changes neither RTL, flow
nor the grade's make targets), ``make handoff_1250 HANDOFF_RUN='sign-off
6'`` ran, then ``signoff run signoff/cie_1250.toml --release --out
build/signoff/cie_1250_release`` (34 minutes). The hand-off
ran the footprint check against release 1.1's LEF and compared the pin
order byte for byte with ``flow/pin_order.csv``. Its LEF came out byte for
byte release 1.1's (the same SHA-256 as in ``release_2.rst``).

Hand-off manifest
-----------------

::

   Hand-off of cie_1250
   Commit    9efabadaf44d67fd584244f6e9676bc00b505c44, clean
   Run       sign-off 6
   Sign-off  PASS (signoff 1.6d, 29 checks passed, 0 failed), report build/signoff/cie_1250/report.json sha256 c02b7b3b10bb4dd3ed0f2a920a4226edc76cea559cd4f3e7dd761e07225dcc4c
   Layout    as the sign-off read it: build/cie_1250/final/cie.gds, build/cie_1250/final/cie.def
   Record    20 figures of runs/signoff.csv match the report
   Written   2026-12-24 18:03 UTC
   
   File                    Bytes  SHA-256                                                           Source
   cie.gds              65687414  49778c719f9828b781d586a4c3366b3fbce36fae55e2a267c25931b37d6be8a8  build/cie_1250/final/cie.gds
   cie.lef                 53979  ea7b6fb9b47c89f717aa41344395c62aa87097df9c1ea4f2000e1583b7b69588  build/cie_1250/views/cie.lef
   cie_ss.lib             817089  eae99c9afe73f7a67917a667407b261722aa91d7cbcfcdb6a28de61eeabdac16  build/cie_1250/views/cie_ss.lib
   cie_tt.lib             827335  6491742374f0a8936b3bc9ec41c9f25610737937482f711e4edcfac07f2916a3  build/cie_1250/views/cie_tt.lib
   cie_ff.lib             826903  a53c36506c06142ae3fe35fd7d08d184fcd168c22f061d1ce685ef0b0cc20dcf  build/cie_1250/views/cie_ff.lib
   cie_shift_ss.lib       851723  d25a47f2b3b0157853580552226ae3cb324d2252914e3c1902bac955513db71a  build/cie_1250/views/cie_shift_ss.lib
   cie_shift_ff.lib       862604  211e4b86281d170238a9b473ca117a9ed5a63168146d5715ab689b374d0c128f  build/cie_1250/views/cie_shift_ff.lib
   cie.v                 6152379  f40e258f24ed2ec3f31da2c6f24e679a668a64faabf6051b091094b91b8abda9  build/cie_1250/final/cie.v
   cie.spef             53225538  d0a15afb41d0a9545f31d957839cf0dd957581c67a6f6af4f2167753a830aefa  build/cie_1250/final/cie.spef
   cie_func.sdc             6615  cbf7d8e7c029784e6874604e9bc6f57e48cc449cf9fa04e65f1b3787e4a433a7  constraints/cie_1250/integration/cie_func.sdc
   cie_shift.sdc            5667  7c6bd68113ed8eb9a3a3e5257b4f7318d650a90bcca2bbdaf4b079a186bd67ef  constraints/cie_1250/integration/cie_shift.sdc
   pin_order.csv           10161  032e40d02f7584ae129bbb64d6133dd47ec7ffb5b9b43011231637d333234870  flow/pin_order.csv
   signoff_report.json     64613  c02b7b3b10bb4dd3ed0f2a920a4226edc76cea559cd4f3e7dd761e07225dcc4c  build/signoff/cie_1250/report.json
   signoff.csv              1698  1883015064318684b4ba5fcb3ba5e1d888e682166ca55697b97cfe11a8c5c6d4  runs/signoff.csv
   cie_physical.v       12467474  1bc200e0ad21a4deafeef5eca8d19e44bc57173ccdee806984d0efd4b9e95b36  written from build/cie_1250/final/cie.def
   signoff.txt              2827  13d1a75fbd28b4b6b970c85c11c4acc7d9ac550ca4a0eee7f7352ac7fb1b7fa6  summary of build/signoff/cie_1250/report.json

Release run
-----------

::

   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  slack        36 of 36 items passed, 154 s
   PASS  gatesim      24 of 24 items passed, 1748 s
   PASS  faults       13 of 13 items passed, 276 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cie_1250: 30 passed; not applicable: lock, frozen, antenna, levels

   footprint_pin_moved : the command exited with 2 and printed 'pin clk: port shape'
   shift_view_scan_hold_late : the command exited with 2 and printed 'FAIL pair ff'
   view_hold_arc_late : the command exited with 2 and printed 'FAIL pair ff'
   clk_pin_moved : the command exited with 2 and printed 'clk is at'
   abstract_pin_missing : the command exited with 2 and printed 'pins missing from the abstract: coord_w_valid'
   rvt_scan_flop : the command exited with 2 and printed 'flops are not LVT'
   res_valid_not_reset : the command exited with 2 and printed 'unknown control output samples'
   die_not_frozen : the command exited with 2 and printed 'FAIL: the die is the frozen L'
   scan_in_tied_low : the command exited with 2 and printed 'check_scan: FAIL'
   shift_view_scan_setup_missing : the command exited with 2 and printed 'scan_in[15] has no setup_rising arc from ring_clk'
   view_setup_arc_late : the command exited with 2 and printed 'FAIL ports ss'
   slow_clock_leaf : the command exited with 2 and printed 'check_clock_tree func: FAIL'
   integration_port_misspelled : the command exited with 2 and printed "port 'coord_w_vaild' not found"

Release 2.0 is signed off: sign-off 6 gives SIGNOFF PASS for
``signoff/cie_1250.toml`` and every project check passes on the grade's
layout, and the release bars pass here with all 13 planted faults caught,
among them the new ``footprint_pin_moved`` (a pin of the grade's LEF moved
by one pitch).

Release run with the mixed-row fault
------------------------------------

After the mixed-row check was added, the release run was repeated on the
same build (sign-off 6's, layouts and views unchanged) at commit
``7017a8e``: ``signoff run signoff/cie_1250.toml --release --out
build/signoff/cie_1250_release2`` (34 minutes).

::

   PASS  gatesim      24 of 24 items passed, 1739 s
   PASS  faults       14 of 14 items passed, 320 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cie_1250: 30 passed; not applicable: lock, frozen, antenna, levels

   mixed_row_hold_late : the command exited with 2 and printed 'FAIL pair ff'

The other 13 faults were caught with the same messages as above, and the
figures equal sign-off 6's (setup +19.6 ps, hold +12.8 ps at FF, 64.01 mW).
