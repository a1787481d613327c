Sign-off 4: the closing run
===========================

``make signoff PD_THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout
of commit ``2749c2f`` with an empty build folder: synthesis, the netlist
rewrite, the flow to GDS, the views, the whole sign-off and the project
checks, in 31 minutes. The layout is flow run 14 of ``closure_1.rst``: the
DEF and the views came out byte for byte equal to that run's. The sign-off
command passed every check; the make target exits 2 on the one listed miss
of the project checks.

Sign-off
--------

::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        36 of 36 items passed, 118 s
   PASS  rtl          7 of 7 items passed, 412 s
   PASS  drc          3 of 3 items passed, 561 s
   PASS  mutants      2 of 2 items passed, 585 s
   PASS  ir           2 of 2 items passed, 600 s
   PASS  gatesim      24 of 24 items passed, 1031 s
   PASS  faults       1 of 1 items passed, 5 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cie: 29 passed; not applicable: lock, frozen, antenna, levels, record

   setup/func/SS : 0.019707 ns (at least 0), u_registration.u_engine_a.u_stage0.data_out[0]$_DFF_P_/QN
                   to u_registration.u_engine_a.u_stage1.g_multiply.bypass[15]$_DFF_P_/D
   hold/func/FF  : 0.013126 ns (at least 0), u_registration.u_engine_a.u_stage0.g_multiply.bypass[1]$_DFF_P_/QN
                   to u_registration.u_engine_a.u_stage0.g_multiply.bypass[3]$_DFF_P_/D
   drop/VDD      : 0.85871 % (at most 2), 6.01 mV at cie_sram_clock_42699 (39.366, 132.57)
   drop/VSS      : 0.61271 % (at most 2), 4.29 mV at cie_sram_clock_02695 (72.468, 132.84)
   mutants all   : 100 % (at least 85), 30 of 30 caught
   coverage      : lines 99.066 %, branches 97.945 %

The lock check is not applicable in a checkout without the locked limits
beside it. It passed in the working checkout (``signoff lock``). Only the
fault without a layout (``res_valid_not_reset``) runs in a whole sign-off;
the ten that need the layout run with ``--release``.

Project checks
--------------

::

   bench_skew: 34 of 40 runs passed in 61 s
   check_scan: PASS
   RESET PASS (RTL and synthesized netlist)
   check_vt: PASS                      SLVT 5.8%, 8,157 flops all LVT
   check_clock_tree func: PASS         clk 229.8 ps insertion, 27.5 ps skew at SS
   check_clock_tree shift: PASS
   132 checks, 0 failed                floorplan, frozen outline included
   check_pin_order: PASS               330 pins
   PASS ports ss / tt / ff: 0 faults   model check A, 618 arcs each
   PASS pair ss / ff: 0 faults         model check B, functional and shift
   PASS integration func / shift: 0 faults

The six failing runs of ``bench_skew`` are all ``reset_repeat``, which is
listed in ``signoff/pending`` (``doc/verification.rst``, "Synchronizer
skew").

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 2
     - Sign-off 4
   * - Setup, func SS
     - +30.6 ps
     - +19.7 ps
   * - Hold, func FF
     - +11.9 ps
     - +13.1 ps
   * - Model check A, arcs off at SS / TT / FF
     - 21 / 2 / 0
     - 0 / 0 / 0
   * - Cells placed
     - 49,055
     - 49,139
   * - IR drop VDD / VSS
     - 1.01% / 0.67%
     - 0.86% / 0.61%
   * - Power (estimate)
     - 59.2 mW
     - 59.1 mW
   * - Image period at four lanes
     - 1,327 cycles
     - 1,323 cycles
   * - Mutants, all / control
     - 93.3% / 100%
     - 100% / 100%
   * - Global-route overflow at the end
     - 0 edges
     - 1 edge

Setup fell by 10.9 ps and is still positive with OCV. The worst path is
now from stage 0 of FFT engine A to the multiplier of its stage 1; we did
not trace why it moved. The drop fell with the same grid; we did not trace
that either.

Worst paths at sign-off
-----------------------

Sign-off 8 ran release 1.0's sign-off again from a clean checkout
(``signoff/cie.toml``) and gave the same slacks. ``make signoff_paths``
(``scripts/report_signoff_paths.py``) reads the worst path of each check
from that run's timing reports. The class is the one that the stage
reports' class table (``flow/report_classes.tcl``) gives the path. A stage
is a cell's arc with the wire into it, or the last wire into the endpoint,
and the clock paths are not counted. Register names are given without
their ``$_DFF_P_`` and ``$_DFFE_PP_`` suffixes.

.. list-table:: Worst paths of release 1.0, sign-off 8, ps
   :header-rows: 1

   * - Check
     - Slack
     - Class
     - Start and end
     - Largest stages
   * - Setup, func SS
     - +19.7
     - ``fft_engines``
     - ``u_registration.u_engine_a.u_stage0.data_out[0]`` to
       ``u_registration.u_engine_a.u_stage1.g_multiply.bypass[15]``
     - clock to QN (SDFHx4, LVT) 59.6, ``_67685_`` (OR3x1, RVT) 55.5,
       ``_67675_`` (FAx1, RVT) 48.7
   * - Hold, func SS
     - +29.5
     - ``registration_other``
     - ``u_registration.b_count[7]`` to
       ``u_registration.g_axis[1].u_divider.aligned_divisor[17]`` (SI)
     - clock to QN (SDFHx1, LVT) 71.1, wire to SI 0.2
   * - Hold, func FF
     - +13.1
     - ``fft_engines``
     - ``u_registration.u_engine_a.u_stage0.g_multiply.bypass[1]`` to
       ``u_registration.u_engine_a.u_stage0.g_multiply.bypass[3]`` (SI)
     - clock to QN (SDFHx1, LVT) 34.6, wire to SI 0.3
   * - Setup, shift SS
     - +5,520.9
     - ``coordinate_chain``
     - ``coord_e_ready`` to ``u_coord_in.head[31]``
     - ``_46902_`` (AO22x1, RVT) 65.1, ``rebuffer2053`` (INVx6, RVT) 54.0,
       ``_46808_`` (INVx6, RVT) 51.7

Shift mode has the same hold paths. Each worst hold path is a scan link, a
flop's QN wired straight to the next flop's SI, so it has only two stages.
Sign-off 8 ends the FF hold path at the SI pin of ``bypass[3]``, where the
slack lines above give D.
