Top floorplan
=============

The die is an L, a square of side S with the north-east quadrant left to the
receive beamformer. Runs T-A to T-G stop at placement, on four threads, with
ideal clocks and the placement's wire estimate. Their ``VDD_AO`` figure is
the flow's own drop estimate (SS cell power at default activity, M8 and M9
at the extraction rules' resistance). It only ranks floorplans and is not
the sign-off drop.

Outline and grid (T-A)
----------------------

The L is given to the floorplan as a polygon die and core
(``initialize_floorplan -die_area`` with six points). Rows, taps, pins and
the grid all stay out of the beamformer's quadrant, and the pin placer
leaves the two inner edges free by itself (5,724 slots left out).

The grid generator dropped a second ``add_pdn_stripe`` on the same layer, so
M8 and M9 first came out with ``VDD_AO`` and ``VSS`` only. One stripe per
layer with ``-nets {VSS VDD_AO VSS VDD_SRAD}`` gives the interleaved mesh.
``-extend_to_boundary`` ran the straps over the quadrant, so the mesh now
stops at the core polygon and M9 carries the supply pins.

The placer handled regions of type SUGGESTED as fences, and a fence over a
whole channel or over the output strip pushed every other cell out of it.
Each clamp fence therefore covers only the end of its channel, within 15 um
of the link's pins.

Scan ports in the functional mode (T-B2, T-B3)
----------------------------------------------

The worst paths of T-B2 ran from ``u_iter3/scan_out[*]`` through its clamp
to ``scan_out[29:36]`` on the west edge, 300 um away, against a 500 ps
output budget:

::

    u_iter3/scan_out[5] (srad_iter)        280.5 ps
    u_clamp3.g_bit[5].u_gate/Y            415.7
    scan_out[34] (out)                      505.9   required 470.0   slack -35.9

The tester samples the chains only while shifting. The functional
constraints now give every scan port a quarter of the period (250 ps, and
2.5 ns on ``ring_clk``), and the shift constraints give them 4 ns. T-B3 met
timing with the statistics carry chain as the worst path.

Phase of the bump array (T-C)
-----------------------------

With the array centred on the outline, ``VDD_AO`` got two bumps, both over
the hub, and its estimate read 5.01%. With the phase chosen from the
floorplan (columns over both channels of the south leg and over the output
strip, a row over the west channel) it got seven and read 1.19%. This is the
fix for design review case DR-9. The bump script refuses an array that has
no ``VDD_AO`` bump over the output strip.

The partition's outline (T-D, T-F)
----------------------------------

With the partition's abstract at 102.0 x 175.8 um, S became 365.04 um. The
channel centres are then W + C = 112.8 um apart, more than two bump pitches
plus a channel. No phase can then put columns over both channels, nor over a
channel and the output strip together. The script keeps the output strip and
the row over the west channel, and ``VDD_AO`` got four bumps. At
97.9 x 168.8 um (T-F) the strip and the channel between ``u_iter2`` and
``u_iter3`` both get a column (1.05 um inside each), and ``VDD_AO`` has five
bumps. Both channels and the strip together would need W + C near 100 um or
150 um.

Reset into the output staging (T-E1, T-E2)
------------------------------------------

After a change of the synthesis script (9,551 cells, with synthesis's own
estimate 55 ps short), the worst paths ran from ``rst_n`` to
``u_stage_out.fifo_data``, ``gather`` and ``u_axis_out.m_axis_tdata``. The
same netlist read -170.6 ps before the partitions were shifted onto the
routing tracks, which shows how much this path moves with the placement:

::

    rst_n (in)                     input delay 450.0
    rebuffer947/Y (fanout 44)      937.9
    u_stage_out.fifo_data[0][0]/D 1042.9   required 947.7   slack -95.2

The synchronous reset enters at the mouth of the west channel and must reach
the output strip, about 360 um away, in 550 ps. ``repair_timing -setup``
after legalisation rebuilt the reset buffering and took WNS from -95.1 to
+44.1 ps (in T-F from -88.7 to +32.4 ps), resizing 2,274 cells, and SLVT
stays at 1,487 of 10,695 cells (13.9%). The worst paths left are the
carry chains of ``u_stats`` (``low_kept``, ``low_borrow``, +32 ps) and the
output FIFO load (+41 ps). In T-G the worst is ``u_stats.square_sum3``, with
1,728 SLVT cells of 10,908 (15.8%). A registered copy of ``rst_n`` in the
top's RTL would take the reset off the critical list.

.. list-table::
   :header-rows: 1

   * - run
     - S
     - ``VDD_AO`` bumps
     - ``VDD_AO`` estimate
     - setup WNS
     - TNS
   * - T-C, array centred
     - 317.52 um
     - 2
     - 5.01%
     - \-
     - \-
   * - T-C, phase chosen
     - 317.52 um
     - 7
     - 1.19%
     - \-
     - \-
   * - T-D
     - 365.04 um
     - 4
     - 1.87%
     - -47.4 ps
     - -2,524 ps
   * - T-E1
     - 365.04 um
     - n/r
     - 1.84%
     - -95.1 ps
     - -21,024 ps
   * - T-E2
     - 365.04 um
     - n/r
     - 1.84%
     - +44.1 ps
     - 0
   * - T-F
     - 351.00 um
     - 5
     - 1.72%
     - -88.7 ps, +32.4 ps after repair
     - -6,662 ps, 0 after repair
   * - T-G
     - 351.00 um
     - n/r
     - 1.73%
     - -92.5 ps, +59.1 ps after repair
     - -8,662 ps, 0 after repair

Size of the top
---------------

Against the estimate of 12,000 cells, synthesis of the top gave 9,551 cells
for T-E1, 9,385 cells with 89 clock gates for T-G, and 11,531 cells with
3,405 flip-flops and 91 clock gates for the routed runs T-H1 to T-H9. The
final layout has 19,673 placed cells in the top, 6,743 of them hold cells.

Checks
------

The top's own floorplan check passed all 24 items on the placed DEF of T-F
and of T-G. On a copy with ``u_iter1`` turned MX, ``u_iter2`` and
``u_iter3`` moved 10 um east, one input stream pin moved to the inner edge
and one cell moved over the beamformer, it failed 5 items and exited 1.

An early sign-off run on the DEF of T-G used a trial configuration outside
the repository that adds port entries for ``rst_n``, ``ring_rst_n``, the scan
and power-handshake ports and the shift mode, and names the partition's SS,
TT and FF views. It passed lock, placement, sdc (21 of 21) and exceptions
(3 of 3). Constrained failed on one item, ``u_pwr_seq.u_test_pwr_ack/CLK``,
which is clocked in no mode, because that latch opens on ``test_mode`` and
each mode holds ``test_mode`` constant. A placement with the provisional
views gave the same verdicts.

What was not checked
--------------------

- No clock tree, routing, extraction or sign-off timing in T-A to T-G, and no
  scan stitching of the top's own chains.
- Hold on ``ring_clk`` (-248 to -282 ps) misses by its 300 ps hold
  uncertainty, which is left to the repair after the tree.
- No drop estimate for ``VDD_SRAD`` or ``VSS``, whose current is mostly the
  partitions'. DR-9 asks for sign-off's IR figure of ``VDD_AO``, which has
  not been run.
- The partition views and the top RTL changed between runs, so runs compare
  only within a row's netlist.

.. image:: img/srad_top_placed.png
   :width: 70%
   :alt: placed top, four partitions along the outer edges of the L

The picture is the placed top of the final layout (T-H9), with the hub and
input staging in the inner strip of the west leg and the output staging at
the east end of the south leg.
