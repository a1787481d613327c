Synthesis aimed at a shorter cycle
==================================

Before the cause of place 1 was found (``place_scan_enable.rst``), we tried
to buy placed slack in synthesis: the setup uncertainty raised by 100 ps,
by 150 ps, and by 100 ps at high effort. Each netlist was placed with the
same flow.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - SLVT cells
     - Placed WNS (ps)
     - Placed TNS (ns)
   * - as specified (place 1)
     - 40,381
     - 4,229
     - -127.1
     - -39.6
   * - +100 ps
     - 41,739
     - 7,535
     - -140.2
     - -10.4
   * - +100 ps, high effort
     - 39,998
     - 4,674
     - -107.0
     - -147.9
   * - +150 ps
     - 42,373
     - 9,185
     - not placed
     - not placed

The margin bought nothing at placement while the scan enable's setup was
timed, and it almost doubled the SLVT cells, so synthesis keeps the
specified constraints. The +150 ps netlist stopped in scan stitching with
"a chain holds only synchronizer first stages": with that netlist's
placement the stitching script left a chain with nothing but first stages.
That is a weakness of the stitching script, listed as open in the README.
