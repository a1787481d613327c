ECO 1: reset handshake (release 1.1)
====================================

Release 1.0 was not signed off: with two ring resets 1 to 3 ring cycles
apart, the ring node took the core's acknowledgement of the first reset for
one of the second and cleared its configuration handshake while the core
was still taking transfers (``make bench_skew``, run ``reset_repeat``). The
handshake model (``protocol/config_handshake.m``) found that failure and a
second one at the core end, where two core resets let the ring node take a
status snapshot that the core had already withdrawn. The fix (specification,
"Resets", rules 1 to 7) changes the in-reset flags, their acknowledgements
and the clear and idle terms at both ends. It adds no register and no
synchronized signal. The RTL and bench changes are patches under
``eco/reset_handshake``.

The chip team already holds release 1.0's LEF and pin order, so the fix is
a functional ECO on release 1.0's routed database (``make eco_release``,
``flow/eco.mk``):

#. ``eco_synth``: the patched RTL through the same synthesis script and
   netlist rewrite as release 1.0 (41,212 cells against 40,468 in the
   synthesis report, which counts the eight macros; sign-off's
   ``synth_cells`` gives 41,204 and 40,460).
#. ``eco_diff``: both netlists walked back from every register, port and
   macro input. 116 endpoints differ in function. Where the patched netlist
   has a gate of the same function as release 1.0's, the old gate is kept
   and only its differing inputs are reconnected, and where every live load
   of an old net wants the new value, the new logic drives that net. The two
   flags only gained an enable, so their flops stay.
#. ``eco_layout``: the patch on ``6_final.odb`` with fillers removed, new
   cells placed with every other cell locked, the touched nets routed again
   incrementally, repair limited to the new cells, then fill, the flow's
   final report and the GDS merge.
#. ``eco_views``, ``eco_frozen``: Liberty and LEF views and the integration
   SDCs from the ECO's layout, the LEF compared byte for byte with release
   1.0's, and the frozen table's exceptions from the layout report.

The targets were set from the first patch's netlist difference before any
layout run (150 cells copied, 141 dead, 357 nets touched): at most 180 cells
added, 170 removed, 500 nets rerouted and no cell moved. The first layout
run copied whole cones (153 cells added, 146 removed) and the sign-off
counted 515 nets rerouted, over the target. Keeping matched gates brought
that to 105 with the final patch. The targets were not changed.

What the layout stage printed, and what sign-off counted
---------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Layout report
     - Sign-off ``frozen``
     - Target
   * - Cells added
     - 35 copied gates (9 INVx1, 5 AO33x2, 4 AO32x1, 3 AND2x2 and 14 others)
     - 35
     - at most 180
   * - Cells removed
     - 28 dead gates (incl. one BUFx3 and two INVx5 of release 1.0's repair)
     - 28
     - at most 170
   * - Cells resized or moved
     - none
     - 0 and 0
     - no cell moved
   * - Nets rerouted
     - 83 touched (59 by the patch, the rest emptied)
     - 105
     - at most 500
   * - Gate pins reconnected, nets redriven
     - 104 pins of 110 kept gates, 14 nets
     -
     -
   * - Scan chains
     - 531/532 x 15 and 188, as before
     -
     -

The router also took up some neighbouring nets, so sign-off counts 22 more
nets than the script touched. No repair buffer was needed.

Before and after
----------------

Release 1.0 figures are from sign-off 4, release 1.1 figures from sign-off
5 (``runs/signoff_5.rst``). Power and IR drop rest on the SRAMs'
typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, SS with OCV
     - +19.7 ps
     - +19.7 ps
   * - Hold slack, FF / SS
     - +13.1 / +29.5 ps
     - +13.1 / +29.5 ps
   * - Changed endpoints, setup at SS / hold at FF (flow's report)
     -
     - +712.2 / +34.5 ps
   * - IR drop, VDD
     - 0.86%
     - 0.86%
   * - Power at TT, workload
     - 59.06 mW
     - 59.06 mW
   * - Placed cells
     - 49,139
     - 49,146
   * - Cell area
     - 7,486.95 um2
     - 7,487.57 um2

Sign-off's frozen check on the ECO, from ``signoff/cie_eco.toml``::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 28 changes
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        8 of 8 items passed

Worst paths at sign-off
-----------------------

From release 1.1's sign-off run in sign-off 8 (``signoff/cie_eco.toml``),
read by ``make signoff_paths`` as for release 1.0 ("Sign-off 4: the
closing run", "Worst paths at sign-off"). The ECO left release 1.0's worst
paths and their slacks as they were, but for 0.1 ps less on the shift-mode
setup path.

.. list-table:: Worst paths of release 1.1, sign-off 8, ps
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
     - +5,520.8
     - ``coordinate_chain``
     - ``coord_e_ready`` to ``u_coord_in.head[31]``
     - ``_46902_`` (AO22x1, RVT) 65.1, ``rebuffer2053`` (INVx6, RVT) 54.0,
       ``_46808_`` (INVx6, RVT) 51.7

Shift mode has the same hold paths. Both are scan links, a flop's QN wired
straight to the next flop's SI.

What was not checked
--------------------

- The keep-and-reconnect choices of ``eco_diff`` rest on random patterns
  (4,096 per endpoint); only sign-off's ``equiv`` proves the result.
- One gate that the difference lists as dead stays, because release 1.0's
  repair uses it as a repeater.
- The model's rule 7 (acknowledgement held low in reset) is covered only by
  the four-state reset run on the netlist; no model property catches its
  removal.
