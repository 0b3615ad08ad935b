p1: first placement of both levels
==================================

The slice and the top were taken through ORFS placement on the full RTL of about 01:10 (``TRACKED_CODEWORDS`` 128, before the status-return and staging fixes), with scan flops swapped in and stitched, clock gates in the RTL, 5% derates and the specification's uncertainty. Ideal clocks, placement parasitics, SS corner. The slice was 129.6 x 108 um and the top 603.072 x 133.92 um.

Cause
-----

Every failing endpoint at both levels was a scan-enable pin. The SDC gave ``scan_en`` the at-speed budget of any other pin (882 ps outside the slice, 500 ps outside the top), and after the scan swap it fans out to every flop:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: member_valid$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
     882.0  882.0 v input external delay
      ...
    1228.6   data arrival time
    1061.2   data required time
    -167.4   slack (VIOLATED)

``scan_en`` only toggles in shift mode, where the clocks run at 10 ns. Functional sign-off holds it at 0.

Fix
---

The SDC now has a third mode for the flow. With ``UMBER_MODE`` unset, ``scan_en`` stays free, so that hold repair sees the shift paths, but gets no at-speed input delay. Sign-off's ``func`` mode sets ``UMBER_MODE=func`` and holds ``scan_en`` at 0 by case analysis. The same placed databases, read again in OpenSTA with the new flow mode:

.. list-table::
   :header-rows: 1

   * - Level
     - Worst setup before (ps)
     - TNS before (ns)
     - Worst setup after (ps)
     - Worst path after
   * - ``umber_slice``
     - -155.6
     - -430
     - +4.7
     - ``u_config.cfg_rdata[13]`` to port ``cfg_rdata[13]``
   * - ``umber_rrs``
     - -117.7
     - -92
     - +49.1
     - ``u_rebuild.u_rebuilt_stage.skid_valid`` to accumulator ``ce_in``

Other findings
--------------

- The slice routes globally with no overflow (35% of the resources used).
- The top's global route did not converge: after 23 of 30 extra iterations and 30 minutes it was stopped. The placer's own estimate was already 1.36, with 58% of the band's tiles over. The crossbar band (21.8 um) is short of tracks, as the specification's count of 707 wires against 801 tracks warned. The band height is the next decision and is open.
- Hold at the fast corner with ideal clocks was -11 ps at the retry table's inputs and -2.6 ps at an accumulator, before any repair.

Not run: clock trees, routing, IR drop, the whole sign-off run.
