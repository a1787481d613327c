Release 1.1: hand-off and release run
=====================================

After sign-off 5, in the same checkout, updated to commit ``8e5f6ef``
(which adds the recorded ``runs/signoff.csv`` and two fault entries of the
ECO's configuration, and changes neither RTL nor flow), ``make handoff_eco
HANDOFF_RUN='sign-off 5'`` ran, then ``signoff run signoff/cie_eco.toml
--release --out build/signoff/cie_eco_release`` (31 minutes). The hand-off
compared its LEF and pin order byte for byte with release 1.0's. The same
comparison was seen to fail once on a LEF with one pin renamed (``handoff:
cie.lef differs from ...``, no hand-off folder written).

The manifest names the DEF of release 1.0 as not compared: it is the
frozen check's start layout, which the sign-off also read.

Hand-off manifest
-----------------

::

   Hand-off of cie_eco
   Commit    8e5f6ef6601f1d5ffa51649627ac00d1740bcf1c, clean
   Run       sign-off 5
   Sign-off  PASS (signoff 1.6d, 30 checks passed, 0 failed), report build/signoff/cie_eco/report.json sha256 9c513dc0663d76c9fa9123955effc038278645a9c1b0b52d31a713ea987efe17
   Layout    as the sign-off read it: build/eco/reset_handshake/final/cie.gds, build/eco/reset_handshake/final/cie.def; NOT compared: build/cie/final/cie.def
   Record    20 figures of runs/signoff.csv match the report
   Written   2026-12-24 10:19 UTC
   
   File                    Bytes  SHA-256                                                           Source
   cie.gds              65704314  e7a66de322ced8b91ad18e08486eaeb9afb7f6d4aa3cd17e25e0029336c6a3a5  build/eco/reset_handshake/final/cie.gds
   cie.lef                 53979  ea7b6fb9b47c89f717aa41344395c62aa87097df9c1ea4f2000e1583b7b69588  build/eco/reset_handshake/views/cie.lef
   cie_ss.lib             815968  24eb16ed208d4fade3464f79555e7d6ac6915fb371d4650fdebadaf198888ae7  build/eco/reset_handshake/views/cie_ss.lib
   cie_tt.lib             823883  2795ff73aa578803e20c1647990a62d54dc7c229315129fcdfc8594792601d82  build/eco/reset_handshake/views/cie_tt.lib
   cie_ff.lib             822083  0a2574fad2365440040628b726f33e6543d11b3b65e3e568b4b99fb9ebfe3f41  build/eco/reset_handshake/views/cie_ff.lib
   cie_shift_ss.lib       849180  48f2fe2de7684f217c7a606408e6621a70bbc19e365ce791b25df74175340f98  build/eco/reset_handshake/views/cie_shift_ss.lib
   cie_shift_ff.lib       857600  983911fd532a4d0a1c7b0a20deb0c5b31be24bf30553fe11b1cd364326927c45  build/eco/reset_handshake/views/cie_shift_ff.lib
   cie.v                 6093221  02714e9268abe98b85b042d3b7e97ebf49d9325f20e1bd5c1df2c9d28d7794b4  build/eco/reset_handshake/final/cie.v
   cie.spef             53646588  d87793e6ef1a4276d05da9c1717152014ca130300b27c6bf90d8e3a37847a069  build/eco/reset_handshake/final/cie.spef
   cie_func.sdc             6545  887205d1ed3988146d60ce9cb7461841734b7e02c2e93e05df84f001ffaab30b  constraints/integration/cie_func.sdc
   cie_shift.sdc            5701  9a3d6b85a945854707931639d833987b1bf92f11642c84881dbafc8fccd21a1d  constraints/integration/cie_shift.sdc
   pin_order.csv           10161  032e40d02f7584ae129bbb64d6133dd47ec7ffb5b9b43011231637d333234870  flow/pin_order.csv
   signoff_report.json     65109  9c513dc0663d76c9fa9123955effc038278645a9c1b0b52d31a713ea987efe17  build/signoff/cie_eco/report.json
   signoff.csv              1104  da65a2333069ab1ac96f7ebf3bf10169ab5d5a153537b707ed81fc8ddd308b76  runs/signoff.csv
   cie_physical.v       12412134  44505749771f52ced6e0392e94a567614743bd69e28753c26cf8bfe8c6065e42  written from build/eco/reset_handshake/final/cie.def
   signoff.txt              2822  324494785f570fa588273d754362690a94aaf8e6c230b43e0c1ed1c20388f427  summary of build/signoff/cie_eco/report.json

Release run
-----------

::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  gatesim      24 of 24 items passed, 1556 s
   PASS  faults       15 of 15 items passed, 281 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cie_eco: 31 passed; not applicable: lock, antenna, levels

   abstract_not_release_1_0 : the command exited with 2 and printed 'differs from views/cie.lef'
   release_1_0_fails_elsewhere : the command exited with 2 and printed "resets fails on release 1.0's RTL"
   status_load_without_toggle : the command exited with 2 and printed 'status shadow:'
   shift_view_scan_setup_missing : the command exited with 2 and printed 'scan_in[15] has no setup_rising arc from ring_clk'
   (and the eleven faults of release 1.0, each planted in the ECO's built files, all caught)

Release 1.1 is signed off: sign-off 5 gives SIGNOFF PASS for both
configurations and every project check passes on the ECO's layout, and
the release bars pass here.
