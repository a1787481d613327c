First placements: the scan enable's setup
=========================================

The first placement of the real netlist (40,381 cells at four lanes) missed
the period by 127 ps at SS, against our aim of no worse than -44 ps at this
stage.

Cause
-----

The flow reads the functional SDC with ``scan_en`` free, so that hold
repair sees the shift paths. That also timed the setup of ``scan_en`` at the
functional period, with 440 ps outside the block, into the 8,261 enable pins
of the scan flops and clock gates. Those paths needed a three-level buffer
tree in about 450 ps and failed on their own, and they set most of the TNS.
Timing-driven placement and the resizer spent their effort on them, and the
lane multiplier and the registration's template product were left long:

::

   Startpoint: u_sampling.g_lane[2].u_lane.multiply_fx[3]
   Endpoint:   u_sampling.g_lane[2].u_lane.row_bottom[14]
   ... 5 FAx1 stages, 19 cells ...
   954.30   data arrival time
   827.17   data required time
   -127.13  slack (VIOLATED)

Endpoints failing at placement, by unit: window 787 (worst -45 ps, from
``scan_en``), lanes 344 (-127 ps), result output 232 (-35 ps, from
``scan_en``), registration 106 (-119 ps), coordinate input 89 (-24 ps, from
``scan_en``), the FFT stages' twiddle multipliers 142 (-84 ps) and the bank
arbiter's age registers 6 (-52 ps).

Fix
---

In the flow only, the setup of ``scan_en`` is cut with a false path and a
written reason: it changes only while both clocks run at the shift speed,
and the shift SDC times it there. Its hold stays timed. Sign-off reads the
functional SDC with ``scan_en`` held at 0 by case analysis, so the exception
never reaches it.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS SS (ps)
     - TNS SS (ns)
     - Hold SS / FF (ps)
     - Overflow (edges)
   * - place 1
     - -127.1
     - -39.6
     - +16.0 / -3.6
     - 2
   * - place 2
     - +7.6
     - 0
     - +16.6 / +1.0
     - 1

Place 2 ran on the netlist of ``make ci`` (40,327 cells, 8,142 flops); its
worst path is a lane's row sum, from the pixel select's corner register into
``row_top``, at +7.6 ps. The tightest congestion is at (130.5, 45.0) um,
just below the bank channels, at 16 of 19 tracks. These are placement
estimates with ideal clocks: the clock tree's skew and the extracted wires
are still to come, and the FFT twiddle multipliers and the bank arbiter's
age update, which came within a few tens of picoseconds of failing in place
1, are the paths to watch after the tree.
