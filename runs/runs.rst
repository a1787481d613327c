Runs
====

One row for each run that decided something. WNS, TNS and hold are at
placement (ideal clocks, placement parasitics) unless the stage says
otherwise; hold is the worst of SS and FF. Overflow is the number of gcell
edges left over at the global-route estimate. Area is standard-cell area;
the eight macros add 7,022 um2.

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

The cycle model's figures are in ``cycle_model.rst``.
