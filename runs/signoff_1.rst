First whole sign-off
====================

The first whole run of ``signoff run signoff/cie.toml`` read the layout of
``make gds`` on the netlist of commit ``0a1159d`` (the flow of route 4 with
the scan stitching fixes and LVT flops): 40,450 synthesized cells, 48,529
placed. An earlier try stopped in the structure and crossings checks,
because the scan-enable tree gave a cell and a net the same name, which
the netlist reader refused; the stitching script now names the nets apart.

Verdict
-------

::

   SIGNOFF FAIL cie (not signed off): 23 passed; failed: structure,
   crossings, power, ir, drc, record; not applicable: frozen, antenna,
   rebuilt, levels, faults

Slack, clocks, electrical, parasitics, corners, routing, LVS, equivalence,
the RTL comparison, gate simulation, coverage and mutants all passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +24.6 / +187.0 / +236.0 ps
   * - hold slack, func, SS / TT / FF
     - +24.5 / +15.5 / +5.8 ps
   * - clk arrival, SS / FF
     - 217.5 / 126.9 ps
   * - clock skew, port skew
     - 25.4 ps, 13.3 ps
   * - clock-pin slew
     - 29.5 ps
   * - placed cells, synthesized cells
     - 48,529, 40,450
   * - utilisation (sign-off's, over the core's bounding box)
     - 51.5%
   * - lines, branches covered
     - 99.3%, 98.2%
   * - mutants caught (all, control)
     - 93.3%, 100%
   * - router violations
     - 0

Failures and what followed
--------------------------

- structure: ``img_ctrl[5]``, the reserved bit of the image bus, is read by
  nothing. It is listed under ``[[allow]]`` with that reason.
- crossings: an entry for the resets in shift mode matched nothing, since
  shift mode is not searched. It was removed.
- power and ir: the workload was named by its plusargs instead of the run's
  name. With that fixed (``--only structure,crossings,power,ir``), power
  reads 59.0 mW and the static drop 3.69% on VDD (25.8 mV at
  ``u_registration.u_transpose0``) and 2.46% on VSS (17.2 mV at
  ``u_bank1``), against 2%. The worst points are the SRAMs, reached through
  their M5 straps. Open in ``signoff/pending``.
- drc::

     fail rule/M6.W.2: 114 of 'Max. vertical width of M6 : 640nm' at
       (198.48, 56.93) in cie, (203.88, 56.93) in cie, ...
     fail rule/V7.M7.EN.1: 15 of 'Min. enclosure of V7 by M7 on at least
       two opposite sides : 11nm' at (201.18, 66.95) in cie, ...

  Both lie in the power grid at the M6 strap pitch near the east side.
  Open in ``signoff/pending``. The deck ran on 62 of 308 windows.
- record: ``runs/signoff.csv`` is written once the rest passes.
