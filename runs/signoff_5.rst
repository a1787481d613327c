Sign-off 5: release 1.0 and the handshake ECO
=============================================

``make signoff PD_THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout
of commit ``51e4095`` with an empty build folder, in 67 minutes: release
1.0's synthesis, netlist rewrite, flow to GDS and views, its whole sign-off
with ``signoff/cie.toml``; then the ECO (``make eco_release``: the patched
RTL's synthesis, the netlist difference, the layout stage on release 1.0's
routed database, views, integration SDCs and frozen table), its whole
sign-off with ``signoff/cie_eco.toml``; then the project checks on the
ECO's layout. The make target exited 0.

Release 1.0's DEF came out byte for byte as in sign-off 4, with the same
figures in ``runs/signoff.csv`` and its views and integration SDCs equal to
the committed copies under ``release_1.0/``. Its GDS has the same size and
differs in 1,500 bytes, which we take to be the structures' time stamps;
that was not checked further. The ECO's views, integration SDCs
and frozen table came out byte for byte as committed, so the ECO ran as in
``eco_1.rst``: 35 cells added, 28 removed, 83 nets touched by the script.

Sign-off of release 1.0
-----------------------

::

   SIGNOFF PASS cie: 29 passed; not applicable: lock, frozen, antenna, levels, record

Sign-off of release 1.1 (the ECO)
---------------------------------

::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        36 of 36 items passed, 118 s
   PASS  frozen       7 of 7 items passed, 138 s
           note: placement: frozen.except allows 28 changes
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  rtl          7 of 7 items passed, 409 s
   PASS  drc          3 of 3 items passed, 515 s
   PASS  ir           2 of 2 items passed, 586 s
   PASS  gatesim      24 of 24 items passed, 1420 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       1 of 1 items passed, 6 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cie_eco: 30 passed; not applicable: lock, antenna, levels, record

   setup/func/SS : 0.019707 ns (at least 0), u_registration.u_engine_a.u_stage0.data_out[0]$_DFF_P_/QN
                   to u_registration.u_engine_a.u_stage1.g_multiply.bypass[15]$_DFF_P_/D
   hold/func/FF  : 0.013126 ns
   drop/VDD      : 0.85871 % (at most 2), 6.01 mV at cie_sram_clock_42699 (39.366, 132.57)
   drop/VSS      : 0.61271 % (at most 2), 4.29 mV at cie_sram_clock_02695 (72.468, 132.84)
   mutants all   : 100 % (at least 85), 30 of 30 caught
   coverage      : lines 99.08 %, branches 98.01 %
   cells_added 35 (at most 180), cells_removed 28 (at most 170),
   cells_moved 0 (at most 0), nets_rerouted 105 (at most 500)

The lock check is not applicable in a checkout without the locked limits
beside it; ``signoff lock`` passed in the working checkout. The faults that
need a layout run only with ``--release`` (``release_2.rst``).

Project checks on the ECO's layout
----------------------------------

::

   eco_bench_skew: 288 of 288 runs passed in 308 s
   eco_bench_skew_base: 113 runs fail on release 1.0's RTL, all as recorded
   bench_array: 9 of 9 runs pass on the patched RTL
   check_scan: PASS                    16 chains, 8,157 flops
   RESET PASS (patched RTL and the ECO's synthesized netlist)
   check_vt: PASS                      SLVT 4.8% (2,356 of 49,146), flops all LVT
   check_clock_tree func / shift: PASS clk 229.9 ps insertion, 27.5 ps skew at SS
   132 checks, 0 failed                floorplan, frozen outline included
   check_pin_order: PASS               330 pins
   PASS ports ss / tt / ff: 0 faults   model check A, 618 arcs each
   PASS shift ss / ff: 0 faults        shift views against the layout
   PASS pair ss / ff: 0 faults         model check B, functional and shift
   PASS integration func / shift: 0 faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (sign-off 4 and 5)
     - Release 1.1 (sign-off 5)
   * - Setup, func SS
     - +19.7 ps
     - +19.7 ps
   * - Hold, func FF / SS
     - +13.1 / +29.5 ps
     - +13.1 / +29.5 ps
   * - Cells placed
     - 49,139
     - 49,146
   * - Synthesized cells (sign-off's count)
     - 40,460
     - 41,204 (the patched RTL's synthesis)
   * - IR drop VDD / VSS (estimate)
     - 0.86% / 0.61%
     - 0.86% / 0.61%
   * - Power (estimate)
     - 59.06 mW
     - 59.06 mW
   * - Coverage, lines / branches
     - 99.07% / 97.95%
     - 99.08% / 98.01%
   * - Reset pair runs failing under skew (32 seeds)
     - 113 of 288
     - 0 of 288

The synthesized count of release 1.1 is that of a new synthesis of the
whole patched RTL, which equivalence proves the ECO's layout against. The
layout keeps release 1.0's cells but for the 63 added or removed.
