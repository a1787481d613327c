Sign-off 6: releases 1.0, 1.1 and 2.0
=====================================

``make signoff PD_THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout
of commit ``7cdde6e`` with an empty build folder, in 142 minutes (printed by the target):
release 1.0 to GDS, views and its whole sign-off (``signoff/cie.toml``);
the ECO on release 1.0's routed database, its views, frozen table and
whole sign-off (``signoff/cie_eco.toml``), and the project checks on the
ECO's layout; release 2.0's synthesis at 800 ps, flow to GDS, views and
integration SDCs, its generated constraints, its whole sign-off
(``signoff/cie_1250.toml``) and its project checks; and the handshake
model's larger runs (``make model-resets``). The make target exited 0.

A first attempt from commit ``8d73fbd`` was stopped after 18 minutes,
during release 1.0's sign-off, because a reading of the grade's make
targets found that its project checks ran the skew runs at 888.88 ps only,
wrote equivalence results into release 1.0's folder and ran the floorplan
check with release 1.0's settings. Commit ``7cdde6e`` mends those, and this
run started afresh.

Releases 1.0 and 1.1 came out as in sign-off 5: the same setup and hold
slack, power, IR drop and cell counts, the ECO's views, integration SDCs
and frozen table equal to the committed ones (the frozen table now with
the reason written from the layout report). Release 2.0 came out as in the
closing run of ``speed_1250.rst``: its views, integration SDCs and
generated constraints equal to the committed ones.

Sign-off verdicts
-----------------

::

   SIGNOFF PASS cie: 29 passed; not applicable: lock, frozen, antenna, levels, record
   SIGNOFF PASS cie_eco: 30 passed; not applicable: lock, antenna, levels, record
   SIGNOFF PASS cie_1250: 29 passed; not applicable: lock, frozen, antenna, levels, record

The lock check is not applicable in a checkout without the locked limits
beside it; ``signoff lock`` passed in the working checkout. ``record`` wrote
the figures to ``runs/signoff.csv`` (20 rows under ``cie_1250`` are new).
Faults that need a layout run only with ``--release`` (``release_3.rst``).

Release 2.0's sign-off
----------------------

::

   PASS  rebuilt      14 of 14 items passed
   PASS  slack        36 of 36 items passed
   PASS  rtl          7 of 7 items passed, 406 s
           note: not a full proof: 517 of 25345 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 689 s
   PASS  gatesim      24 of 24 items passed, 1581 s

   setup/func/SS : 0.0196 ns        hold/func/FF : 0.012819 ns    hold/func/SS : 0.03037 ns
   drop/VDD      : 1.0706 % (at most 2), 7.49 mV at cie_sram_clock_43090 (39.366, 132.57)
   drop/VSS      : 0.85886 % (at most 2), 6.01 mV at clkbuf_leaf_0_clk (72.468, 58.86)
   power         : 64.01 mW on the run test=workload,lanes=4, mode func, corner TT (clk at 0.8 ns)
   coverage      : lines 99.26 %, branches 98.23 %      mutants: 100 %, control 100 %
   bench         : image_cycles 1323, lanes 4, latency_cycles 13 (clk at 0.8 ns)

Project checks on release 2.0's layout
--------------------------------------

::

   compare_lef: PASS, 332 pins, the outline and the MACRO fields equal   (against release 1.1's LEF)
   equivalence: EQUIVALENT (exit 0)            final netlist against the patched RTL, registers free
   eco_bench_skew: 288 of 288 runs passed      skew runs at 800 ps, in build/cie_1250/skew
   bench_array: 9 of 9 runs pass               four copies at 800 ps
   check_scan: PASS                            16 chains, 8,157 flops
   RESET PASS (patched RTL and release 2.0's synthesized netlist, core clock at 888.88 ps)
   check_vt: PASS                              SLVT 13.7% (6,816 of 49,651), flops and clock cells LVT
   check_clock_tree func / shift: PASS         clk 231.1 ps insertion, 48.6 ps skew at SS (macros counted)
                                               pass-through apart 2.6 ps (coordinates), 0.8 ps (ring)
   132 checks, 0 failed                        floorplan and frozen outline
   check_pin_order: PASS                       330 pins
   PASS ports ss / tt / ff: 0 faults           model check A at 800 ps, 618 arcs each, worst 3.8 ps
   PASS shift ss / ff: 0 faults                shift views against the layout, worst 1.0 ps
   PASS pair ss / ff: 0 faults                 model check B, functional (800 ps) and shift
   PASS integration func / shift: 0 faults

The handshake model's larger runs:

::

   config_two_writes: pass, 727912 states, 52 s, 4 threads
   config_three_resets: fails on "status: made-up snapshot transfer" as expected, 1567008 states, 57 s, 1 thread
   config_three_resets_of_4_cycles: fails on "status: made-up snapshot transfer" as expected, 714680 states, 20 s, 1 thread
   config_three_resets_of_6_cycles: pass, 951810 states, 69 s, 4 threads
   config_three_resets_of_10_cycles: fails on "configuration: made-up transfer" as expected, 5004436 states, 187 s, 1 thread

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (sign-off 5 and 6)
     - Release 2.0 (sign-off 6)
   * - Core clock
     - 888.88 ps
     - 800 ps
   * - Setup, func SS
     - +19.7 ps
     - +19.6 ps
   * - Hold, func FF / SS
     - +13.1 / +29.5 ps
     - +12.8 / +30.4 ps
   * - Cells placed, SLVT share
     - 49,146, 4.8%
     - 49,651, 13.7%
   * - Synthesized cells (sign-off's count)
     - 41,204
     - 41,519
   * - IR drop VDD / VSS
     - 0.86 / 0.61%
     - 1.07 / 0.86%
   * - Power at TT on the workload, leakage
     - 59.1 mW, 1.09 mW
     - 64.0 mW, 1.13 mW
   * - Clock insertion and skew at SS (project check, macros counted)
     - 229.9 ps, 27.5 ps
     - 231.1 ps, 48.6 ps

Power, IR drop and every path through an SRAM rest on the SRAMs'
typical-only views and are estimates.

What this run did not cover
---------------------------

- The four-state reset bench runs its core clock at 888.88 ps, which the
  locked bench fixes, also on release 2.0's netlist.
- No row that mixes the two grades was timed.
- ``make equivalence_eco_final`` (release 1.1's final netlist) is not part
  of ``make signoff``; it passed when run by hand on the same layout.
