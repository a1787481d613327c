Releases
========

Release 2.0
-----------

Release 2.0 is the 1,250 MHz grade of release 1.1: the same RTL (the
patched copy that ``make eco_src`` makes), synthesized and laid out afresh
with ``clk`` at 800 ps, on the same outline, pin order, pin layers and pin
positions. It is built by ``make gds_1250`` and signed off with
``signoff/cie_1250.toml``, which includes the locked
``signoff/cie_1250.limits.toml`` (``cie.limits.toml`` with the 800 ps
period) and its own design description at 0.8 ns, so that the locked
bench, the gate simulation and the power workload run at the new clock.
The hand-off is ``make handoff_1250``. The trial and the closing run are in
``runs/speed_1250.rst``, the sign-off in ``runs/signoff_6.rst`` and the
release run in ``runs/release_3.rst``.

What differs for the chip team, against release 1.1:

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``cie.v``, ``cie_physical.v``
     - a new netlist, synthesized against 800 ps and laid out afresh
       (49,651 placed cells, 13.7% SLVT, against 49,146 and 4.8%); the same
       registers, clock gates, scan chains and function
   * - ``cie.gds``, ``cie.spef``
     - a new placement and routing inside the same outline, with the same
       macro placement, power grid and pins
   * - ``cie_ss.lib``, ``cie_tt.lib``, ``cie_ff.lib``, shift views
     - ``clk``'s minimum period at SS 781.7 ps (release 1.1: 873.6) and
       ``ring_clk``'s 800.1 ps (809.8); every port arc from the new layout
   * - ``cie_func.sdc``
     - ``clk`` at 800 ps and the bounds equal to it (the reset pin and
       both crossings) at 800 ps; clock arrivals of the new layout
   * - ``cie_shift.sdc``
     - clock arrivals of the new layout only
   * - Power
     - 64.0 mW at TT on the workload with ``clk`` at 1,250 MHz, of which
       44.3 mW in the SRAMs and 1.13 mW leakage (release 1.1: 59.1 mW at
       1,125 MHz, 1.09 mW leakage); estimates, from the SRAMs' typical
       views

What does not differ: the LEF (``make check_footprint_1250`` compares its
outline and every pin shape, and in sign-off 6 the file came out byte for
byte release 1.1's), the pin order
(``flow/pin_order.csv``, checked on the grade's DEF and at hand-off), the
port list and function, the throughput and latency in cycles, the ring
clock, the shift mode and the reset rules of release 1.1.

Sign-off 6 gives SIGNOFF PASS for ``signoff/cie_1250.toml`` with every
project check passing on the grade's layout, and the release run of
``runs/release_3.rst`` passes with all 13 planted faults caught, so
release 2.0 is signed off.

Open items of release 2.0: those of release 1.1, except that global
routing ends with 8 gcell edges over the cut capacity (11 tracks, all with
free tracks) instead of one, and detailed routing is clean. The SRAMs are
clocked 31 to 37 ps ahead of the registers, within the skew limit; the
tree builder hung their own buffers one tree level higher than in release
1.0, and the layout was left so (``runs/speed_1250.rst``, "Read after
sign-off 6").

Checked after sign-off 6: a row with a copy of each grade side by side
passes model check B's margins in either order and both modes at release
1.1's period (worst hold 80.8 ps at FF), so such a row runs at 1,125 MHz
at most; the release run repeated with that check's fault passes with 14
of 14 faults caught (``runs/release_3.rst``). Release 2.0's four-state
reset check now runs a copy of the reset bench with the core clock at 800
ps. Sign-off 7 (``runs/signoff_7.rst``), a whole ``make signoff`` from a
clean checkout with these checks, reproduced sign-off 6's figures and
passed every project check.

Release 1.1
-----------

Release 1.1 is release 1.0's layout with a functional ECO of the reset
handshake between the ring node and the core (``runs/eco_1.rst``). It is
built by ``make signoff``, which builds release 1.0 first and the ECO on
its routed database, and signed off with ``signoff/cie_eco.toml``: the same
locked limits, a ``[frozen]`` table that starts from release 1.0's layout,
and the ECO's own targets. The hand-off is ``make handoff_eco``. Sign-off 5 gives SIGNOFF PASS for both configurations with every project
check passing, and the release run of ``signoff/cie_eco.toml`` passes with
all 15 planted faults caught, so release 1.1 is signed off. The records are
``runs/signoff_5.rst`` and ``runs/release_2.rst``.

What changed for the chip team:

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``cie.v``, ``cie_physical.v``
     - 35 gates added and 28 removed around the two in-reset flags and the
       clear and idle terms of both handshake ends; no register added or
       removed, scan chains unchanged
   * - ``cie.gds``, ``cie.spef``
     - the same cells in the same places, except the 35 new cells in free
       sites; 105 nets routed again
   * - ``cie_ss.lib``, ``cie_tt.lib``, ``cie_ff.lib``, shift views
     - ``ring_clk``'s minimum period 810 ps at SS (was 757), from the
       longer handshake logic; its pin capacitance up by 0.035 fF; setup
       and hold of seven ``coord_w_data`` bits moved by up to 2.6 ps, where
       neighbouring nets were routed again; every other entry within 1% or
       0.5 ps
   * - ``cie_func.sdc``, ``cie_shift.sdc``
     - ``ring_clk`` arrival 67.133 / 79.344 ps (was 66.965 / 79.225),
       ``clk`` 198.118 / 232.467 ps (was 198.115 / 232.464)
   * - Integration notes
     - no spacing is needed between resets; each reset still lasts at
       least 100 ns, the power-up resets overlap by at least 4 ring cycles
       and the core clock is at least as fast as ``ring_clk``

What did not change: the LEF (``make check_eco_abstract`` and ``make
handoff_eco`` compare it byte for byte with release 1.0's), the pin order
(read from both DEFs and compared), the outline, the port list, the
placement of every other cell and the clock tree's buffers.

Open items of release 1.1 are those of release 1.0 below, less the first.

Release 1.0
-----------

Release 1.0 is the layout of sign-off 4: ``make signoff`` from a clean
checkout of commit ``2749c2f`` with an empty build folder, then ``make
handoff HANDOFF_RUN='sign-off 4'``, then ``signoff run signoff/cie.toml
--release`` at commit ``cca0d7b``, which changes only the fault entries of
the sign-off configuration. The records are ``runs/signoff_4.rst`` and
``runs/release_1.rst``. The release run gives SIGNOFF PASS with all 11
planted faults caught, but the release is not signed off: the project's
own run ``reset_repeat`` fails (below).

Hand-off files
~~~~~~~~~~~~~~

``make handoff`` collects these files in ``build/handoff`` with a manifest
of their sizes and SHA-256 sums, the commit and the run. The integration
notes describe each one.

.. list-table::
   :header-rows: 1

   * - File
     - Checked by
     - Result in sign-off 4
   * - ``cie.gds``
     - sign-off ``drc``, ``lvs``, ``routing``; the manifest compares it with
       the GDS that sign-off read
     - pass
   * - ``cie.lef``
     - ``make check_abstract`` (read back with and without OVERLAP);
       sign-off ``rebuilt`` against ``views/cie.lef``
     - pass
   * - ``cie_ss.lib``, ``cie_tt.lib``, ``cie_ff.lib``
     - model check A against the extracted layout; model check B (abutted
       pair) at SS and FF; sign-off ``rebuilt`` against ``views/``
     - pass: 0 of 618 arcs off at each corner; pair hold +99.7 ps at FF
   * - ``cie_shift_ss.lib``, ``cie_shift_ff.lib``
     - model check B in shift mode, with the scan chains in series
     - pass: scan link hold +82.0 ps at FF
   * - ``cie.v``, ``cie_physical.v``
     - sign-off ``equiv`` and ``rtl`` (routed netlist against the RTL);
       ``make handoff`` compares the logic cells of the two
     - pass
   * - ``cie.spef``
     - sign-off ``parasitics`` (its own extraction) and the project checks
       that read it
     - pass
   * - ``cie_func.sdc``, ``cie_shift.sdc``
     - ``make check_integration_sdc``: every name matched, no
       unconstrained endpoint, port slacks equal to the block SDC's
     - pass
   * - ``pin_order.csv``
     - ``make check_pin_order`` on the routed DEF
     - pass
   * - ``signoff_report.json``, ``signoff.csv``, ``signoff.txt``
     - the manifest compares the record's figures with the report
     - SIGNOFF PASS

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``make bench_skew``, run ``reset_repeat``
     - 6 of 8 skew seeds fail; gaps of 1 to 3 ring cycles between two ring
       resets, never 4 or more
     - The ring node clears its configuration handshake once it sees the
       core's acknowledgement, and an acknowledgement of the previous reset
       is still high for up to 3 ring cycles after it ends. The integration
       notes ask for 4 ring cycles between resets.
   * - Global-route overflow
     - 1 gcell edge, 1 track over the cut capacity, tracks free; detailed
       routing clean
     - The gcell at (54.2, 40) um, where the west bank meets the lower
       transpose buffer, keeps 7 tracks under the macros' halos. Three
       changes to the cut were tried (``runs/closure_1.rst``).
   * - Registration range
     - within half a pixel up to 1 1/4 to 2 1/4 pixels of shift by
       contrast; none at 100 counts or less over the background
     - The 16x16 patch and the 16-bit forward transform; exact arithmetic
       reaches 1 1/4 pixels at every contrast (``runs/registration_range.rst``)
   * - OVERLAP layer
     - the L outline is seen only with OVERLAP in the technology LEF
     - The platform's technology LEF comments the layer out.
   * - Power and IR drop
     - 59.1 mW, 0.86% VDD, estimates
     - The SRAMs have typical-only views.
