Metal-only ECO dry run on release 3.1
=====================================

Before release 3.1's base layers are released, the metal-only ECO flow was
run once on its routed, filled database with the dry run's change
(specification, "Metal-only ECO dry run"): STATUS bit 5 shows the
coordinate input's ``synced`` flag through a new bit 34 of the status
snapshot (``clk``) and of the ring node's shadow (``ring_clk``). The run is
signed off and recorded here. No release carries it.

The change
----------

The RTL and bench changes are patches in ``eco/metal_dry_run`` that
``make dry_src`` applies to a copy of release 1.1's patched RTL and bench.
``make dry_bench`` passes 13 of 13 runs (the twelve of the sign-off bench,
whose model now predicts bit 5 in every STATUS read, and ``+test=synced``),
and ``make dry_bench_base`` shows the new test failing on release 1.1's
RTL:

::

   BENCH FAIL cycle 10375 (9213.2 ns): first image: STATUS 00000110, expected 00000130 (bits ffffffff compared)
   BENCH FAIL 5 errors in test synced

The gate-level change, ``eco/metal_dry_run/change.eco``, is two spare
registers and nine gates on the released netlist: nine taps (one register
output and eight gate outputs) and one input pin taken over (``_46104_/A1``,
the read multiplexer's bit 5). A first form without the exact clear term
of ``status_data[34]`` needed two cells fewer, but equivalence gave no
answer on it after 8 minutes, so the change keeps the clear.

The flow
--------

``make metal_eco_layout`` (``flow/metal_eco.tcl``) reads release 3.1's
``6_final.odb`` with its SPEF at both corners, checks that every planned
spare is still in its place with its master and clock, and chooses each
tap among its candidates by setup slack at SS (at least 30 ps). It then
maps each new gate onto the nearest free spare of its kind, by distance
from the centroid of the pins that it will connect, takes the spare's
inputs off the tie net, destroys and reroutes only the changed nets, and
times every changed net again. It adds, moves, resizes and removes no
cell and keeps every filler and decap; spare buffers are its only means of
repair, and none was needed. The edited database becomes ``6_1_fill.odb``
of a work folder of its own, where the flow's final report and GDS merge
write the DEF, netlists, SPEF and GDS; ``make metal_eco_views`` writes the
views. The whole layout step takes 45 s.

::

   Cells added, moved, resized or removed: none (every cell of the start checked)
   Spares used: 11 (0 for repair)
   Nets rerouted: 24 (23 by the change, 1 moved by the router)
   Worst setup at SS: 19.8 ps at the start, 19.8 ps at the end
   Worst hold at FF: 10.9 ps at the start, 10.9 ps at the end

(The flow's own worst slacks are those of the flow's timing; sign-off's
are below.)

Spares used
-----------

============================  =====  ========================  ============  ============
Change cell                   Kind   Spare                     To centroid   To farthest
============================  =====  ========================  ============  ============
``status_data[34]``           flop   ``ecospare_g09_flop_0``   1.7 um        2.5 um
``dry_status_data_34``        inv    ``ecospare_g09_inv_0``    3.9 um        12.6 um
``dry_clear``                 inv    ``ecospare_g09_inv_1``    2.4 um        5.1 um
``dry_synced_taken``          nor2   ``ecospare_g09_nor2_1``   7.0 um        20.2 um
``dry_status_data_34_next``   ao22   ``ecospare_g09_ao22_0``   3.1 um        5.5 um
``status_shadow[34]``         flop   ``ecospare_r01_flop_0``   2.4 um        2.5 um
``dry_shadow_34``             inv    ``ecospare_r01_inv_1``    0.8 um        2.2 um
``dry_shadow_34_next``        ao22   ``ecospare_r01_ao22_0``   4.8 um        12.6 um
``dry_status_byte0``          nor2   ``ecospare_r01_nor2_1``   0.5 um        1.3 um
``dry_synced_read_n``         nand2  ``ecospare_r01_nand2_1``  0.2 um        0.6 um
``dry_read5``                 nand2  ``ecospare_r01_nand2_0``  0.4 um        1.2 um
============================  =====  ========================  ============  ============

Distances are Manhattan, from the spare's centre to the centroid of the
pins it connects and to the farthest of them. The core side took group
``g09`` (149 by 9 um, beside the status logic), the ring side group ``r01``,
the ring node's group and the block's only spare flop on ``ring_clk``.

Wire added
----------

=====  ==========  =====
Layer  Wire (um)   Vias
=====  ==========  =====
M1     0           9 (V1)
M2     6.8         27 (V2)
M3     10.5        19 (V3)
M4     20.8        1 (V4)
M5     5.5         1 (V5)
M6     11.5        0
M7     0           0
=====  ==========  =====

``make metal_eco_gds_compare`` compares the new GDS with release 3.1's:

::

   layers changed: M1 19/0, M2 20/0, M3 30/0, M4 40/0, M5 50/0, M6 60/0, V1 21/0, V2 25/0, V3 35/0, V4 45/0, V5 55/0
   compare_gds_layers: PASS: base layers (V0 and below) equal, cell placements and cells equal

M1 changes only by the landing pads of the new V1 vias. The comparison was
seen to fail on release 3.0's GDS against release 3.1's, which differ by
the spare cells.

Tapped nets, slack before and after
-----------------------------------

Setup and hold slack in ps of each tapped net's worst path, on the start
and the final database, from the flow's extraction at SS and FF.

==============================  ================  ================  ==============  ==============
Tap                             Setup SS          Setup FF          Hold SS         Hold FF
==============================  ================  ================  ==============  ==============
``u_coord_in.synced`` QN        220.1 -> 183.7    535.2 -> 519.6    47.2 -> 65.9    19.1 -> 28.4
``_46530_/Y`` (load or clear)   398.8 -> 384.7    620.7 -> 612.8    165.3 -> 180.3  77.5 -> 82.8
``_46529_/Y`` (hold)            385.6 -> 374.6    610.5 -> 605.1    140.1 -> 132.5  63.6 -> 61.2
``_46376_/Y`` (not clear)       390.4 -> 376.4    615.2 -> 608.2    148.2 -> 149.7  67.2 -> 68.3
``_46134_/Y`` (shadow hold)     9259.5 -> 9256.0  9610.4 -> 9609.4  180.5 -> 176.8  81.8 -> 82.0
``_46132_/Y`` (shadow load)     9259.5 -> 9256.0  9610.4 -> 9609.4  156.4 -> 153.3  72.3 -> 72.7
``_46011_/Y`` (not STATUS)      9239.3 -> 9231.5  9617.9 -> 9613.6  282.4 -> 275.0  125.7 -> 124.0
``_46021_/Y`` (not byte 0)      9328.2 -> 9315.8  9657.0 -> 9651.8  222.5 -> 229.5  99.5 -> 102.5
``_46102_/Y`` (not read bit 5)  9351.4 -> 9341.5  9669.8 -> 9663.6  191.2 -> 194.6  87.5 -> 89.8
==============================  ================  ================  ==============  ==============

The register output lost 36 ps at SS with its new branch, more than the 15
to 20 ps that a 20 um branch was expected to cost, since the NOR2 it feeds
stands 20 um away. Every tap had over 200 ps, and every new net meets
setup and hold at both corners (the new register's data path holds 419.7 ps
of setup at SS and 40.6 ps of hold at FF).

Sign-off
--------

``signoff run signoff/cie_metal_eco.toml`` (``signoff/cie_metal_eco.limits.toml``,
release 3.0's limits), 39 minutes:

::

   frozen: base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
   cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=24
   equiv: 8212 of 8212 registers' next states proved equal to the synthesised netlist
   qualified/ecospare_g09_flop_0: 1 crossings
   setup_slack_ns=0.025499 hold_slack_ns=0.012041 power_mw=59.347
   SIGNOFF PASS cie_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The final netlist, spares included, is also proved against the dry run's
RTL by the project's equivalence run (``make
equivalence_metal_eco_final``): EQUIVALENT. The worst setup and hold paths
are release 3.1's: the change's paths are far from critical.

What a metal-only fix could not do here
---------------------------------------

- Name the new registers. They keep the spare names, so sign-off's crossing
  list names ``ecospare_g09_flop_0`` and ``ecospare_r01_flop_0`` for the new
  status bit, which the RTL's ``status_data`` to ``status_shadow`` entry
  covers in the RTL, and the proofs match them by function.
- Give a register a reset. Spare flops have none, so each new register
  takes the enables of its neighbours' bits, which are low in reset.
- Use a second ``ring_clk`` register. The ring node's group holds the only
  one, and this change took it; a later fix on ``ring_clk`` would need
  logic on an existing register.
- Resize a tap's driver or swap its Vt. A tap in the FFT or lane classes,
  within 20 to 30 ps at SS, would have gone negative with a branch such as
  the one that cost ``synced`` 36 ps.
- Shorten the change. The form without the exact clear term, two cells
  smaller, could not be proved.
