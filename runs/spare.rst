Release 3.1: spare cells, FFT placement try and closing run
===========================================================

Release 3.1 is release 3.0 with spare cells in its base layers: release
1.1's patched RTL, synthesized at 888.88 ps by ``make eco_synth`` (41,204
cells without the macros), in release 3.0's outline with its pin file,
macro row, power grid and settings (``flow/config_spare.mk`` takes
``flow/config_compact.mk`` and adds only the spare settings). Every run
used 8 threads. The layout takes about 1.5 minutes to GDS
(``make gds_spare``).

Spare placement
---------------

``flow/spares.tcl`` runs in the first global placement step, after the
cells have a first place and before the chains are stitched
(``flow/spare_stitch.tcl``). It reads the rows, the fixed cells and the
placement blockages from the database, so the macros' halos (the rows
stop there), the taps and the channel mouths' soft keep-outs take no
spare. It then sets its targets:

- special groups at the centroid of the ring node's registers (its spare
  flop on ``ring_clk``), of the core configuration's registers (the status
  logic), and of each cluster of port registers along an edge, found by
  walking from every port through buffers to its registers (the west and
  east clusters hang their spare flop on the coordinate pass-through
  branch);
- a grid of 24 by 21 um above 34 um (the macros' lower edge) and 16 by 16
  um below it, each point moved to the nearest free row within half a
  pitch or dropped, and dropped within 8 um of a special group;
- further groups at the worst-served free site until every free site lies
  within 15 um of a group.

Each group is placed on the nearest free stretch of a row, fixed, and its
cells wired to the group's tie cell; the spare flops take D and SI from
the tie net, SE from ``scan_en`` and CLK from their clock. After the chains
are stitched every spare cell and tie net is dont_touch; the flops are
released for the tree builder only (``flow/spare_cts.tcl``,
``flow/spare_post_cts.tcl``).

A first run sampled the free sites on every second row of a list sorted by
height only, so rows cut by the macros were sampled on some segments and
never on others. It placed 51 groups and reported every site within 14.3
um, while the spare check found FFT engine A's registers in the top of the
east bank channel 41.7 um from a group. With every row sampled:

::

   [INFO FLW-1105] Spare cells: 55 groups, 55 tie, 55 flop, 110 inv, 110 nor2, 110 nand2, 55 ao22, 55 xor2, 55 buf; farthest free site 13.7 um from a group.
   [INFO FLW-1107] Spare cells: 605 cells and their tie nets made dont_touch.
   [INFO FLW-0953] Clock tree: branch cie_pass_clk2771 for 198 pass-through registers.
   [INFO FLW-1106] Spare cells: 55 spare flops made dont_touch after the tree.

The 55 groups are 50 on ``clk`` (the grid, the status logic group ``g01``
and the south port groups ``e01`` and ``e02``), two on the pass-through
branch (``p01``, ``p02``) and one on ``ring_clk`` (``r01``, beside the ring
node at 138 by 5 um). They hold 605 cells, 67.4 um2, 1.2% of the placed
cells and 0.34% of the core. The spare check (``make check_spares``) on
the final DEF and netlist:

::

   check_spares: PASS: 605 planned spares in 55 groups (55 ao22, 55 buf, 55 flop, 110 inv, 110 nand2, 110 nor2, 55 tie, 55 xor2), each at its planned place and master, inputs tied, outputs open, flops on their clock and chain

=====================  =========  =======  ======
Unit                   Registers  Mean um  Max um
=====================  =========  =======  ======
Loader                 1,523      5.0      10.8
FFT engine A           1,001      5.5      11.8
FFT engine B           1,001      5.7      12.3
Registration, other    1,348      5.0      11.1
Coordinate input       427        5.4      10.9
Window                 953        5.4      11.9
Bank arbiter           10         4.6      7.3
Pixel selects          256        4.1      9.6
Lanes                  1,068      5.1      12.7
Result output          278        4.6      9.5
Ring node              183        3.2      6.8
Core configuration     99         3.4      8.9
=====================  =========  =======  ======

The check fails above 15 um. It was seen to fail on a copy of the DEF and
netlist with a spare NAND2 removed ("planned spare is missing from the
DEF") and on one with a spare XOR's output put on a register's data net
("functional output is connected"), ``make check_spares_faults``, and both
are ``[[fault]]`` entries of ``signoff/cie_spare.toml``.

Equivalence was tried first on the placed netlist with the spares
(``make equivalence_spare``): EQUIVALENT, 1,231 compare points, none left
open. The candidate holds 8,331 registers against release 3.0's 8,276, the
55 spare flops, which the proof leaves free: with ``scan_en`` at 0 their
next state is the tied 0 and nothing functional reads them.

Scan and clocks with the spares
-------------------------------

The spare flops join the chains of their strips: 534 or 535 flops on each
of the 15 ``clk`` chains and 189 on the ``ring_clk`` chain (release 3.0:
531 or 532, and 188). The clock checks count them as sinks: 8,023
registers on ``clk`` and 189 on ``ring_clk`` (release 3.0: 7,969 and 188).
At TT on the workload the 55 spare flops draw 0.077 mW, the clock power of
their pins, against the block's 59.35 mW; the tree itself came out with 450
buffers against release 3.0's 508, a difference of the rebuilt tree rather
than of the spares.

FFT engine placement try
------------------------

In release 3.0 and in this run FFT engine A spreads over both bank
channels (x 62 to 114 um, y 3 to 110 um, 10th to 90th percentile), 50 to
80 um east of the transpose buffers. The try (``make trial_spare_fft``,
``flow/config_spare_fft.mk``, ``flow/fft_region.tcl``) kept engine A's
registers in an inclusive region below the registration macros and bank 0
(1.08 to 56 um by 1.08 to 32 um) and let its gates follow by wire length.
It was judged at global routing against this run:

==================================  ==============  ==============
Figure at global routing            Released run    FFT region
==================================  ==============  ==============
FFT class, worst slack / near       +16.8 ps / 144  +46.2 ps / 11
Setup at SS, whole block            +16.8 ps        +39.9 ps
Gcell edges over (tracks)           1 (2)           106 (108)
Band below the banks, mean / >90%   64.6% / 135     73.5% / 910
East bank channel, mean / >90%      62.3% / 1       71.0% / 326
Loader, x 10th to 90th percentile   38 to 87 um     103 to 131 um
==================================  ==============  ==============

The engine moved into its region, but the loader and the rest of the
registration unit moved out of it into the east bank channel and the band
below the banks, which filled beyond what global routing can carry. The
released placement is kept. The map is
``runs/cie_spare_fft_trial_congestion.png``.

Closing run
-----------

The layout of the spare placement above, commit ``e3ca994`` with the
sampling fix, is release 3.1's. Sign-off (``make signoff_spare_run``)
passed every check but ``rebuilt``, since the views were committed after
the run started; ``signoff run --only rebuilt`` then passed 7 of 7.

::

   setup_slack_ns=0.025499 hold_slack_ns=0.012041 power_mw=59.347 cell_area_um2=7682.8
   drop/VDD 0.74086 % (at most 2); drop/VSS 1.1144 % (at most 2)
   routing: 0 of 54312 signal nets open, 0 violations, 0 shorts, 0 nets above M7

======================================  ==============  ==============
Figure                                  Release 3.0     Release 3.1
======================================  ==============  ==============
Setup at SS, sign-off                   +26.7 ps        +25.5 ps
Hold at SS / FF, sign-off               +35.0 / +13.5   +29.2 / +12.0
Placed cells (spares)                   50,066          51,203 (605)
Hold buffers                            6,030           6,481
SLVT share                              5.3%            4.9%
Routed utilization (ceiling 78%)        73.8%           74.4%
Gcell edges over (tracks)               0               1 (2), M4
clk insertion / skew at SS              226.8 / 29.3    232.9 / 24.7
IR drop VDD / VSS (estimates)           0.77% / 1.07%   0.74% / 1.11%
Power at TT, workload (estimate)        59.3 mW         59.35 mW
======================================  ==============  ==============

The design's placed cells are 50,598, 532 more than release 3.0's, almost
all of them hold buffers that the repair placed in the new placement.

Global routing ends with one gcell edge 2 tracks over on M4, at (161.3,
44.5) um. That gcell straddles the inner corner of the east pin escape
band (30 um deep, M4 cut to 0.10), and the router applies the band's cut
to the whole gcell. Every edge has free tracks and detailed routing is
clean. Sixty rounds of rip-up and reroute in place of thirty gave the same
edge, and the band was left as release 3.0 has it, so this stays open.

Worst paths at sign-off
-----------------------

From ``make signoff_paths SIGNOFF_PATHS_NAME=cie_spare``:

.. list-table:: Worst paths of release 3.1, ps
   :header-rows: 1

   * - Check
     - Slack
     - Class
     - Start and end
     - Largest stages
   * - Setup, func SS
     - +25.5
     - ``fft_engines``
     - ``u_registration.u_engine_a.u_stage0.delay_line[7][6]`` to
       ``...u_stage0.g_multiply.re_sine[24]``
     - clock to QN (SDFHx1, LVT) 72.0, ``_71134_`` (AO331x1, RVT) 59.6,
       ``_70445_`` (FAx1, LVT) 47.2
   * - Hold, func SS
     - +29.2
     - ``fft_engines``
     - ``u_registration.u_engine_a.u_stage1.g_multiply.cosine_negative`` to
       ``...negate`` (SI)
     - clock to QN (SDFHx1, LVT) 61.1, wire to SI 0.3
   * - Hold, func FF
     - +12.0
     - ``fft_engines``
     - the same scan link
     - clock to QN 31.3, wire to SI 0.3
   * - Setup, shift SS
     - +5,571.9
     - ``coordinate_chain``
     - ``coord_e_ready`` to ``u_coord_in.open``
     - ``rebuffer2219`` (INVx2, RVT) 52.7, ``_76759_`` (AO32x1, RVT) 51.2

The worst hold paths are scan links, as in every release. The FFT class
holds the worst setup path, as its 144 near-critical endpoints at global
routing foretold.
