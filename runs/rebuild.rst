Rebuild after the top's fixes (I16, T-H10)
==========================================

Both levels were rebuilt from the committed flow after the top's RTL changed
in five points (no scale rollback queue, commit only after the request has
been seen low following ``rst_n``, ``pm_pwr_ack`` forced by a kept OR gate
in test mode, every ``scan_out`` behind a kept AND with ``scan_en``, ``rst_n``
registered once before it fans out) and after the stitch of the top's chains
was changed to end on those AND gates. The partition's RTL did not change, and
its layout came out as in I15.

The first top run of the new stitch stopped in placement::

    [ERROR ODB-0370] Attempt to disconnect term Y of dont_touch instance u_scan_gate.g_bit\[0\].u_gate

The stitch marked the gate dont_touch before it moved the gate's output onto
a new port buffer. Marking it after the move mended it (commit 6eeaf56).

The own checks were run on the routed netlists of this rebuild
(``make checks``): the power-cycle simulation, which had failed on the
partitions' scan outputs in functional mode, now passes with two power cycles
and 4,096 beats matched after each, the scan flush passes on all 37 chains
with ``pm_rail_en`` held at 1, and the four-state reset check passes on RTL
and netlists.

Sign-off, ``--only`` the layout, timing, structure and crossing checks (and
DRC and LVS at the partition):

.. list-table::
   :header-rows: 1

   * - figure
     - partition (I16)
     - top (T-H10)
   * - setup slack func SS / TT / FF
     - +87.3 / +187.6 / +225.8 ps
     - +51.8 / +201.7 / +283.0 ps
   * - hold slack func SS / TT / FF
     - +20.0 / +14.9 / +8.1 ps
     - +12.5 / +13.9 / +12.5 ps
   * - clock latency, skew, port skew, slew
     - 216 ps, 23.1 ps, 12.0 ps, 29.1 ps
     - 340 ps, 34.8 ps, 16.4 ps, 29.1 ps
   * - placed cells, utilisation
     - 22,778, 57.5%
     - 18,898, 57.8%
   * - router violations
     - 0
     - 0
   * - checks that passed
     - 14 (structure failed on ``in_last``, since listed)
     - 14, every check run

Flat timing of T-H10 (both final netlists with their parasitics, one corner
a session)::

    func SS setup WNS 41.1 TNS 0.0 hold WNS 11.8 TNS 0.0
    func FF setup WNS 288.1 TNS 0.0 hold WNS 0.6 TNS 0.0
    shift FF setup WNS 865.2 TNS 0.0 hold WNS 0.6 TNS 0.0

Against T-H9, flat setup at SS moved from +39.5 to +41.1 ps and flat hold at
FF from +4.2 to +0.6 ps, which is thin: the hold margin of the partition
(10 ps in its flow) is what keeps it positive.

What was not checked: power, IR drop, gate-level simulation, coverage,
equivalence and the level check of the sign-off; DRC and LVS of the top.
