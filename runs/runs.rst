Runs
====

One row for each run that decided something. WNS, TNS and hold are at
placement (ideal clocks, placement parasitics) unless the stage says
otherwise; hold is the worst of SS and FF. Overflow is the number of gcell
edges left over at the global-route estimate. Area is standard-cell area;
the eight macros add 7,022 um2.

For the routes, WNS, TNS and hold are the flow's own after extraction, with
sign-off's in brackets where its slack check was run. DRC is the count of
the router's markers after detailed routing. Area leaves out taps, fillers
and decaps, and for routes 1 to 3 also the 44 tie cells (about 2 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place 1
     - RTL of 22:06 (before ``a421f04``)
     - detailed placement
     - -127.1
     - -39.6
     - -3.6 (FF)
     - 2
     - not routed
     - 6,900 (55.8% over the L)
     - ``place_scan_enable.rst``
   * - synthesis margins
     - as place 1
     - detailed placement
     - -140.2 and -107.0
     - -10.4 and -147.9
     - not read
     - not read
     - not routed
     - 41,739 and 39,998 cells
     - ``synthesis_margin.rst``
   * - place 2
     - ``a421f04`` with the ring node fix
     - detailed placement
     - +7.6
     - 0
     - +1.0 (FF)
     - 1
     - not routed
     - 6,903 (55.8% over the L)
     - ``place_scan_enable.rst``
   * - route 1
     - ``626bde4`` working tree (40,327 cells)
     - detailed route
     - +11.0 (global route)
     - 0
     - +15.0 (FF, global route)
     - 0
     - 2
     - 7,102 (global route)
     - ``route_1.rst``
   * - route 2
     - as route 1
     - GDS
     - +12.8 (+19.0)
     - 0 (0)
     - +11.6 (+9.4), FF
     - 2
     - 0
     - 7,066
     - ``route_2.rst``
   * - route 3
     - as route 1
     - GDS
     - +13.7 (+20.0)
     - 0 (0)
     - +10.8 (+9.3), FF
     - 0
     - 0
     - 7,069
     - ``route_2.rst``
   * - route 4
     - ``8eefaed`` (41,191 cells)
     - GDS
     - +19.8 (+25.4)
     - 0 (0)
     - +11.6 (+8.3), FF
     - 0
     - 0
     - 7,143 (57.0% over the L)
     - ``route_4.rst``
   * - sign-off 1
     - ``0a1159d``
     - GDS, whole sign-off
     - +24.6 (sign-off)
     - 0
     - +5.8 (FF, sign-off)
     - 0
     - 129 (deck), 0 (router)
     - 7,286 (48,529 cells)
     - ``signoff_1.rst``, ``views.rst``
   * - grid 1
     - as sign-off 1
     - GDS
     - +26.4 (+30.6)
     - 0 (0)
     - +11.9 (+11.9), FF
     - 0 (11 was read before the router's last iteration)
     - 0
     - 7,352
     - ``grid_1.rst``
   * - sign-off 2
     - ``e924eca``
     - GDS, whole sign-off: PASS
     - +30.6 (sign-off)
     - 0
     - +11.9 (FF, sign-off)
     - 0
     - 0 (deck), 0 (router)
     - 7,352 (49,055 cells)
     - ``signoff_2.rst``
   * - flow runs 5 to 9
     - ``e924eca`` with the netlist rewrite
     - GDS
     - +12.4 to +28.1
     - 0
     - +5.5 to +12.8, FF
     - 0 to 1
     - 0
     - 48,860 to 53,861 cells
     - ``closure_1.rst``
   * - sign-off 3
     - as flow run 7
     - GDS, whole sign-off: PASS
     - +23.7 (sign-off)
     - 0
     - +9.5 (FF, sign-off)
     - 0
     - 0 (deck), 0 (router)
     - 7,476 (49,199 cells)
     - ``closure_1.rst``
   * - flow runs 10 to 14
     - product window rhe(q, 5)
     - GDS
     - +11.6 to +15.4
     - 0
     - +12.9 to +13.7, FF
     - 1 to 6
     - 0
     - 49,138 to 49,150 cells
     - ``closure_1.rst``
   * - sign-off 4
     - ``2749c2f``, clean checkout
     - GDS, whole sign-off: PASS
     - +19.7 (sign-off)
     - 0
     - +13.1 (FF, sign-off)
     - 1
     - 0 (deck), 0 (router)
     - 7,487 (49,139 cells)
     - ``signoff_4.rst``
   * - release 1
     - ``cca0d7b`` on the build of sign-off 4
     - hand-off and release run: PASS
     - +19.7 (sign-off)
     - 0
     - +13.1 (FF, sign-off)
     - 1
     - 0 (deck), 0 (router)
     - 7,487 (49,139 cells)
     - ``release_1.rst``
   * - ECO 1, first layout
     - ``ffd2d4d`` working tree (first RTL patch, whole cones copied), on release 1.0's database
     - GDS, sign-off ``goals``: FAIL (515 nets rerouted, target 500)
     - +19.7 (sign-off)
     - 0
     - +13.1 (FF, sign-off)
     - 1
     - 0 (deck), 0 (router)
     - 153 cells added, 146 removed
     - ``eco_1.rst``
   * - ECO 1, gates kept
     - ``51e4095``, clean checkout (sign-off 5)
     - GDS, both sign-offs: PASS
     - +19.7 (sign-off)
     - 0
     - +13.1 (FF, sign-off)
     - 1
     - 0 (deck), 0 (router)
     - 7,488 (49,146 cells); 35 added, 28 removed, 105 nets rerouted
     - ``eco_1.rst``, ``signoff_5.rst``
   * - release 2 (release 1.1)
     - the build of sign-off 5
     - hand-off and release run: PASS
     - +19.7 (sign-off)
     - 0
     - +13.1 (FF, sign-off)
     - 1
     - 0 (deck), 0 (router)
     - 7,488 (49,146 cells)
     - ``release_2.rst``
   * - 1250 trial
     - ``5a59e3c``: release 1.1's netlist (synthesized at 888.88 ps) at 800 ps
     - detailed placement; carried on to GDS
     - -6.6 (placement); +15.2 (+18.4) final
     - -0.0066 (placement); 0 (0) final
     - -5.5 (FF, placement); +12.7 (+12.9), FF, final
     - 8 (placement estimate), 20 (global route)
     - 0
     - 49,885 cells final, 9.5% SLVT
     - ``speed_1250.rst``
   * - 1250 run 1
     - ``5a59e3c``: release 1.1's RTL synthesized at 800 ps (41,519 cells)
     - GDS, whole sign-off of ``signoff/cie_1250.toml``: all but ``record`` passed
     - +13.8 (placement); +13.9 (+19.6) final
     - 0 (0)
     - +12.4 (+12.8), FF
     - 8
     - 0
     - 7,573 (49,651 cells, 13.7% SLVT)
     - ``speed_1250.rst``
   * - sign-off 6
     - ``7cdde6e``, clean checkout, releases 1.0, 1.1 and 2.0
     - GDS, three whole sign-offs: PASS (142 min with the project checks)
     - +19.7 (1.1), +19.6 (2.0), sign-off
     - 0
     - +13.1 (1.1), +12.8 (2.0), FF, sign-off
     - 1 (1.1), 8 (2.0)
     - 0 (deck), 0 (router)
     - 7,488 (49,146 cells); 7,573 (49,651 cells)
     - ``signoff_6.rst``
   * - release 3 (release 2.0)
     - ``9efabad`` on the build of sign-off 6
     - hand-off and release run: PASS
     - +19.6 (sign-off)
     - 0
     - +12.8 (FF, sign-off)
     - 8
     - 0 (deck), 0 (router)
     - 7,573 (49,651 cells)
     - ``release_3.rst``
   * - release 3, repeated
     - ``7017a8e`` on the build of sign-off 6
     - release run with the mixed-row fault: PASS, 14 of 14 faults
     - +19.6 (sign-off)
     - 0
     - +12.8 (FF, sign-off)
     - 8
     - 0 (deck), 0 (router)
     - 7,573 (49,651 cells)
     - ``release_3.rst``
   * - sign-off 7
     - ``8570663``, clean checkout, releases 1.0, 1.1 and 2.0
     - GDS, three whole sign-offs: PASS (151 min with the project checks, mixed row and reset at 800 ps added)
     - +19.7 (1.1), +19.6 (2.0), sign-off
     - 0
     - +13.1 (1.1), +12.8 (2.0), FF, sign-off
     - 1 (1.1), 8 (2.0)
     - 0 (deck), 0 (router)
     - 7,488 (49,146 cells); 7,573 (49,651 cells)
     - ``signoff_7.rst``
   * - compact trial
     - ``85ef4c0``, release 1.1's netlist on the compact outline
     - global route
     - +15.0 (global route)
     - 0
     - +15.0 (FF)
     - 2
     - not routed
     - 7,578 (66.2% at synthesis)
     - ``compact.rst``
   * - compact run 0
     - the trial's settings
     - GDS; timing, IR and power checks of sign-off
     - +23.8 (sign-off)
     - 0
     - +12.4 (FF, sign-off)
     - 2
     - 0 (router)
     - 74.1% routed over the L
     - ``compact.rst``
   * - compact run 1
     - escape bands 30 um
     - GDS
     - +17.4
     - 0
     - +13.3 (FF)
     - 1
     - 0 (router)
     - as run 0
     - ``compact.rst``
   * - compact run 2
     - M6 straps at 10.8 um (``f1cea3a``)
     - GDS, whole sign-off: PASS
     - +26.7 (sign-off)
     - 0
     - +13.5 (FF, sign-off)
     - 0
     - 0 (deck), 0 (router)
     - 7,578 (50,066 cells), 73.8% routed
     - ``compact.rst``
   * - sign-off 8
     - ``b6d43be``, clean checkout, releases 1.0, 1.1, 2.0 and 3.0 (release 3.0's step repeated at ``42b56a4``)
     - GDS, four whole sign-offs: PASS (129 min, two chains side by side; release 3.0 first failed ``rebuilt`` on its missing pin file)
     - +19.7 (1.1), +19.6 (2.0), +26.7 (3.0), sign-off
     - 0
     - +13.1 (1.1), +12.8 (2.0), +13.5 (3.0), FF, sign-off
     - 1 (1.1), 8 (2.0), 0 (3.0)
     - 0 (deck), 0 (router)
     - 7,488; 7,573; 7,578 (50,066 cells)
     - ``signoff_8.rst``
   * - release 4
     - ``9136c49`` on the build of sign-off 8
     - hand-off of release 3.0 and its release run: PASS, 13 of 13 faults
     - +26.7 (sign-off)
     - 0
     - +13.5 (FF, sign-off)
     - 0
     - 0 (deck), 0 (router)
     - 7,578 (50,066 cells)
     - ``release_4.rst``
   * - spare run 0
     - release 3.1's flow before the sampling fix (not committed)
     - GDS; spare check
     - +23.1
     - 0
     - +13.5 (FF)
     - 1
     - 0 (router)
     - 51 groups; spare check failed (a register 41.7 um from a group)
     - ``spare.rst``
   * - FFT try
     - FFT engine A's registers in a region (``73480f8``)
     - global route
     - +39.9 (GR)
     - 0
     - +12.6 (FF, GR)
     - 106
     - not routed
     - not kept: the loader moved into the east bank channel
     - ``spare.rst``
   * - spare run 1
     - release 3.1 (``e3ca994``)
     - GDS, whole sign-off: PASS but ``rebuilt`` (views committed after), project checks: PASS
     - +25.5 (sign-off)
     - 0
     - +12.0 (FF, sign-off)
     - 1 (M4, tracks free)
     - 0 (deck), 0 (router)
     - 7,683 (50,598 cells and 605 spares), 74.4% routed
     - ``spare.rst``
   * - metal ECO dry run
     - dry run's change on spare run 1 (``0c6cda0``)
     - metal-only ECO, whole sign-off: PASS
     - +25.5 (sign-off)
     - 0
     - +12.0 (FF, sign-off)
     - as spare run 1
     - 0 (deck), 0 (router)
     - 11 spares used, 24 nets rerouted, no cell added or moved
     - ``metal_eco.rst``
   * - sign-off 9
     - ``5606ba9`` (moved to ``95adb88`` in the run), clean checkout beside the lock, releases 1.0 to 3.1 and the dry run
     - GDS, six whole sign-offs: PASS but release 1.1's ``faults`` (a fault entry stopped by the new skew count; fixed, that check passes); every project check PASS (188 min, two chains)
     - +19.7 (1.1), +19.6 (2.0), +26.7 (3.0), +25.5 (3.1), sign-off
     - 0
     - +13.1 (1.1), +12.8 (2.0), +13.5 (3.0), +12.0 (3.1), FF, sign-off
     - 1 (1.1), 8 (2.0), 0 (3.0), 1 (3.1)
     - 0 (deck), 0 (router)
     - 7,488; 7,573; 7,578; 7,683 (3.1: 50,598 cells and 605 spares)
     - ``signoff_9.rst``
   * - release 5
     - ``95adb88`` on the build of sign-off 9
     - hand-off of release 3.1 and its release run: PASS, 15 of 15 faults, lock check PASS
     - +25.5 (sign-off)
     - 0
     - +12.0 (FF, sign-off)
     - 1 (M4, tracks free)
     - 0 (deck), 0 (router)
     - 7,683 (50,598 cells and 605 spares)
     - ``release_5.rst``
   * - power trials
     - release 3.2's patched RTL (``eco/sram_clock_gating``)
     - GDS; 19 layouts of the SRAM gates, channel blockages and tree settings (runs 1, 2, A to Q)
     - +10.6 to +33.1 (final, flow)
     - 0
     - +4.6 to +13.9 (FF, flow)
     - 9, 6, 5, 4, 1 and 0 (from run E)
     - not read
     - 7,347 to 7,664
     - ``power.rst``
   * - power I
     - as the trials; the flow of run I, not committed (the gates driving their pins, latency -30 ps)
     - GDS and sign-off (slack, power): PASS; SRAM pins -2.6 to +9.8 ps
     - +25.7 (sign-off)
     - 0
     - +9.6 (FF, sign-off)
     - 0
     - not read
     - 7,663 (6,564 hold buffers); 48.17 mW
     - ``power.rst``
   * - power J
     - I with the chains taken leaf by leaf (``20b066c``)
     - GDS, whole sign-off: PASS; project checks: SRAM window +10.0 ps over
     - +24.0 (sign-off)
     - 0
     - +12.0 (FF, sign-off)
     - 0
     - 0 (deck), 0 (router)
     - 7,347 (2,855 hold buffers); 47.72 mW
     - ``power.rst``
   * - power R
     - J with four gates ICGx5 after the tree (``720835e``)
     - GDS, whole sign-off with ``--record``: PASS (33 min); project checks: PASS
     - +16.1 (sign-off)
     - 0
     - +12.9 (FF, sign-off)
     - 0
     - 0 (deck), 0 (router)
     - 7,344 (46,073 cells, 619 spares, 2,817 hold buffers); 47.69 mW
     - ``power.rst``
   * - release 6
     - ``c9b34ff``, a clean checkout beside the lock, on the build of power R
     - hand-off of release 3.2 and its release run: PASS, 17 of 17 faults, lock check PASS (32 min)
     - +16.1 (sign-off)
     - 0
     - +12.9 (FF, sign-off)
     - 0
     - 0 (deck), 0 (router)
     - 7,344; 47.69 mW
     - ``release_6.rst``
   * - grades trial
     - release 3.2's netlist (888.88 ps synthesis), release 3.2's flow, 800 ps constraints
     - global routing
     - -7.9 (placement), +11.6 (global route)
     - -0.013 (placement)
     - +3.9 (FF, placement), +15.0 (FF, global route)
     - 0
     - not routed
     - not read
     - ``grades.rst``
   * - grades 1
     - release 3.2's RTL synthesized at 800 ps (41,900 cells), release 3.2's flow
     - GDS; IR and power of sign-off at 1,250 MHz
     - +14.5 (final, flow)
     - 0
     - +13.3 (FF, flow)
     - 0
     - not read
     - 52.02 mW; IR 1.09% VDD, 0.98% VSS
     - ``grades.rst``
   * - grades 2 to 8
     - grades 1 with M8 straps at half the pitch, setup margins of 20 to 35 ps, a second set of M5 straps
     - GDS; IR and power of sign-off at 1,250 MHz for 6 and 8
     - +31.8 to +45.9 (final, flow)
     - 0
     - +6.7 to +13.9 (FF, flow)
     - 7, 0, 2, 1, 0, 1, 0
     - not read
     - run 3's flops RVT; 6: 1.09% / 0.99%; 8: 0.71% / 0.45%
     - ``grades.rst``
   * - grades 9
     - grades 1 with M5 straps at 2.7 um and a 20 ps margin after the tree (``37b32c9``)
     - GDS, recorded sign-off at both grades in a clean clone: PASS, PASS (36 and 36 min); project checks: PASS
     - +38.5 at 800 ps, +127.3 at 888.88 ps (sign-off)
     - 0
     - +12.7 (FF, sign-off)
     - 0
     - 0 (deck), 0 (router)
     - 7,438 (47,035 cells, 619 spares, 2,454 hold buffers); 51.43 mW and 48.00 mW
     - ``grades.rst``
   * - repairs 1
     - release 3.3 with the first pairing repair (one flag a number) and the read hold
     - GDS; not kept
     - +29.1 (final, flow)
     - 0
     - not read
     - not read
     - not read
     - synthesis 41,252 cells
     - ``repairs.rst``
   * - repairs 2
     - pairing by counts, offset still cleared at the next image's start
     - GDS, views; trial sign-off at 1,250 MHz: FAIL (crossings in shift, pin file not built, bench cases absent, record)
     - +29.1 (final, flow) [+37.0]
     - 0
     - +13.7 (FF, flow) [+13.1]
     - not read
     - 0 (deck), 0 (router)
     - 7,454.8; 52.23 mW
     - ``repairs.rst``
   * - repairs 3
     - release 3.4 (``9b18a6d``): the offset kept until the loaded image's half is released
     - GDS, recorded sign-off at both grades in a clean clone: PASS, PASS; project checks: PASS (102 min in all)
     - +13.9 (final, flow) [+23.1 at 800 ps, +112.0 at 888.88 ps]
     - 0
     - +13.5 (FF, flow) [+13.3]
     - 2 edges, 1 track each, tracks free
     - 0 (deck), 0 (router)
     - 7,502.0 (47,403 cells, 597 spares, 2,656 hold buffers); 52.24 mW and 48.73 mW
     - ``repairs.rst``
   * - release 3.4
     - the same layout, with the bench's last case (``4301ca7``)
     - hand-off of both grades; release runs: PASS (31 checks, faults 20 of 20), PASS (faults 4 of 4)
     - +23.1 at 800 ps, +112.0 at 888.88 ps (sign-off)
     - 0
     - +13.3 (FF, sign-off)
     - as repairs 3
     - 0 (deck), 0 (router)
     - as repairs 3
     - ``release_8.rst``
   * - pairing 1
     - release 3.5's first layout (``afe63c1``): pairing by index
     - GDS, recorded sign-off at both grades in a clean clone: PASS, PASS; project checks: FAIL (clock depth: banks 1 to 3 at -11.9 to -11.1 ps of the 10 ps window)
     - +29.2 (final, flow) [+37.2 at 800 ps]
     - 0
     - +11.9 (FF, flow) [+10.1]
     - 2 edges, 1 track each, tracks free
     - 0 (deck), 0 (router)
     - 7,470.5; 51.47 mW
     - ``stream_pairing.rst``
   * - pairing 2
     - release 3.5 (``797ef3f``): banks 1 to 3 with ICGx3 gates after the tree
     - GDS, recorded sign-off at both grades in a clean clone: PASS, PASS; project checks: PASS
     - +30.1 (final, flow) [+35.0 at 800 ps, +123.9 at 888.88 ps]
     - 0
     - +11.1 (FF, flow) [+11.2]
     - 3 edges, 1 track each, tracks free
     - 0 (deck), 0 (router)
     - 7,470.6 (47,407 cells, 619 spares, 2,491 hold buffers); 51.37 mW and 47.94 mW
     - ``stream_pairing.rst``
   * - release 3.5
     - the same layout (``5228a79``)
     - hand-off of both grades; release runs: PASS (31 checks, faults 21 of 21), PASS (faults 4 of 4)
     - +35.0 at 800 ps, +123.9 at 888.88 ps (sign-off)
     - 0
     - +11.2 (FF, sign-off)
     - as pairing 2
     - 0 (deck), 0 (router)
     - as pairing 2
     - ``release_9.rst``

The cycle model's figures are in ``cycle_model.rst``.
