Closure 1: port timing of the views, hold at FF and the last overflow
=====================================================================

The layout of sign-off 2 passed the sign-off command, but model check A
failed at SS (21 input arcs off by up to 15.3 ps) and TT (2 arcs). Flow
runs 5 to 9 took the block from there to the layout that the closing
sign-off reads. The RTL did not change. Every run started from the same
synthesized netlist (40,450 cells).

Port timing of the views
------------------------

The arcs that failed ran through cells with two inputs on one net, such
as an AO32 of the coordinate skid buffer with A2 and A3 tied. The views'
writer times such a cell about 12 ps slower than the sign-off timer.
Synthesis makes many of them::

   synthesized netlist: 7,802 gates with two or more inputs on one net
     AO32x1 3,365, OA332x1 1,495, AO332x1 1,239, OA331x1 374, ...

``flow/reduce_inputs.py`` now rewrites each one before the floorplan as
the smallest gate of its Vt flavour that computes the same function of
its distinct nets (AO32 to AO22 3,291 times, OA332 to OA222 1,391 times,
AO332 to AO222 or AO322 1,186 times, and so on). 811 gates share a net
between two of their AND or OR groups, so that no single gate computes
their function, and they stay. On the port paths (the logic between an
input port and the first register, or the last register and an output
port) the synthesized netlist had 498 such gates and the routed netlist
of run 9 has 6, all of the shared kind, on paths that check A passes. The
placed netlist is proven equal to the RTL in CI, which covers the rewrite.

.. list-table:: Model check A (make check_model_timing), 618 arcs at 0 and 40 ps input slew
   :header-rows: 1

   * - Corner
     - Sign-off 2
     - Run 5 and later
   * - SS
     - 21 arcs off, worst 15.3 ps
     - 0 arcs off
   * - TT
     - 2 arcs off
     - 0 arcs off
   * - FF
     - 0 arcs off
     - 0 arcs off

No input port path needed an RTL change after this: every flagged arc
had been one of these cells.

Hold at FF
----------

Run 5 kept only 5.5 ps of hold at FF (flow, extracted) on the banks'
write data, which lose up to 8 ps between the global-route estimate and
extraction, since their wires run down the pin channels. A hold margin of
25 ps on every endpoint (run 6) gave 12.8 ps but 53,861 cells, 5,000 of
them new hold buffers, mostly on scan paths. Run 7 instead gave repair a
hold uncertainty of 20 ps (the SDC's 8 and 12 more) at the SRAMs' clock
pins only: 10.6 ps at FF with 49,199 cells.

The whole sign-off of run 7 passed, but read 9.5 ps of hold at FF from
``scan_in[12]`` to a scan flop's SI in functional mode, under the 10 ps
that the block keeps for flat timing of the abutted copies. Run 8 gave
repair every input port's minimum delay 10 ps lower as well. The stage
reports read the SDC again, so that their figures carry neither margin.

Global-route overflow
---------------------

The 11 edges recorded for the grid change were the count after the
router's second extra iteration. Its final congestion report of that run
gave none. Run 8 did end one track over the cut capacity, on one gcell
edge at (190, 46) um::

   violation type: Horizontal congestion
     srcs: ... net:coord_e_data[30] net:coord_e_data[31] ...
     comment: capacity:18 usage:15 congestion:1
     bbox = (189.8100, 45.6000) - (190.3800, 46.1700)

The pass-through buses leave the east and west edges on M4 at a 0.48 um
pitch, two pins to a gcell, and turn among their port registers there.
Run 9 gives M4 a cut of 0.10 instead of the platform's 0.25 within 24 um
of both edges, across the span of their pins. It ended with no overflow
after every global route, the first and the incremental ones.

Drop in the flow
----------------

``flow/layer_rc.tcl`` now gives M8 and M9 the extraction rules'
resistance, 8.447 and 8.895 ohm per um at minimum width, or 0.338 and
0.356 ohm per square in the database, from which the flow's drop analysis
reads it. Sign-off's own figure for both layers is 0.401 ohm per square.

Results
-------

.. list-table:: Flow figures after extraction (slow: SS setup and hold, fast: FF)
   :header-rows: 1

   * - Run
     - Change
     - Setup SS (ps)
     - Hold FF (ps)
     - Cells
     - Overflow at the end
     - Router DRC
   * - sign-off 2
     - (before)
     - +26.4
     - +11.9
     - 49,055
     - 0
     - 0
   * - 5
     - gates with inputs on one net rewritten
     - +12.4
     - +5.5
     - 48,860
     - 0
     - 0
   * - 6
     - hold margin 25 ps everywhere
     - +14.7
     - +12.8
     - 53,861
     - 0
     - 0
   * - 7
     - margin 15 ps, 20 ps uncertainty at the SRAMs
     - +20.1
     - +10.6
     - 49,199
     - 0
     - 0
   * - 8
     - and 10 ps more at the input ports
     - +19.9
     - +11.5
     - 49,155
     - 1 edge
     - 0
   * - 9
     - and M4 escape bands
     - +28.1
     - +11.4
     - 49,187
     - 0
     - 0

Sign-off's figures for runs 7 and 9 are in ``runs.rst``.
