Top routing and sign-off
========================

Runs T-H2 to T-H9 route the top on M1 to M7 around the four routed
partitions. Global routing overflow is counted against the adjusted capacity
(0.25 on M2 to M7), at the first global route and again after the repairs on
global routes. After routing, timing reads the flow's own extraction.

Congestion at the elbow (T-H2 to T-H9)
--------------------------------------

The first global route of T-H2 overflowed where the links run between the
partitions' pins. In the west channel at the inner corner the bundle into
``u_iter0`` (pins at x 66 to 84 um on its south edge) passes the bundle out
of ``u_iter1`` (x 72 to 89 um on its north edge), and the gap over the south
leg had only 4.6 um of core. The congestion reports give, in edges and
tracks over capacity:

.. list-table::
   :header-rows: 1

   * - place
     - T-H2 first
     - T-H2 after repair
     - T-H6 first
     - T-H6 after repair
   * - west channel, inner corner
     - 34, 39
     - 113, 280
     - 0
     - 1, 1
   * - gap over ``u_iter1`` (west channel, south half)
     - 26, 36
     - 122, 336
     - 0
     - 3, 3
   * - gap over ``u_iter2``
     - 23, 32
     - 19, 23
     - 0
     - 0
   * - gap over ``u_iter3``
     - 16, 22
     - 10, 14
     - 0
     - 0

Four changes took it down:

- T-H3 adds soft blockages that keep global placement out of the vertical
  channels below the clamp fences and out of the gap over the south leg.
- T-H4 derives S from a least gap of 7.56 um over the south leg, which leaves
  6.75 um of core between the partitions' north edges and the notch. S grows
  from 325.08 to 329.40 um, 2.7% more die area.
- The repair on global routes had buffered 2,510 nets against switching
  neighbours, which no limit asks for. T-H5 turns that off for the top in a
  hook in ``tools/``, and the repair then added 2 buffers.
- T-H6 widens the channels from 10.80 to 11.88 um (44 rows), the widest on
  the row grid within the 12 um limit. That cleared the first route.

T-H6's repair still put 4 tracks over. 447 delay cells sat at x 80 to 98 um
in the west channel, padding the ring node's output registers, which the
placer had left at the elbow between the hub and the ring pins. T-H7 fenced
the ring node into the inner strip. The fence became exclusive for the whole
strip and pushed the hub out of it, global placement stuck at an overflow of
0.44, setup read -372.6 ps after the tree and global routing failed, so T-H7
was reverted. A soft blockage over the elbow, up to the channel between
``u_iter1`` and ``u_iter2``, keeps the ring node and its delay cells in the
hub. T-H8 starts it 6 um west of ``u_iter0``'s east edge and T-H9, which is
kept, 16 um west.

Two gcell edges stay one track over the adjusted capacity in T-H9, both in
the first gcell row over a partition's link pins:

.. list-table::
   :header-rows: 1

   * - gcell edge (um)
     - capacity
     - usage
   * - (108.87, 157.32) to (109.44, 157.89)
     - 21
     - 22
   * - (92.91, 160.17) to (93.48, 160.74)
     - 22
     - 23

The tightest area, (92.3, 155.0) to (94.6, 157.3) um, is at 95% of what
detailed routing can fill. With an adjustment of 0.22 one edge stayed over,
so this is pin access at the partitions' 0.096 um pin pitch, not capacity.
Detailed routing converged to 0 violations in every run (T-H9: 1,335
markers in the first pass, 0 after 11 passes).

.. list-table::
   :header-rows: 1

   * - run
     - S, channels
     - overflow first / after repair (edges, tracks)
     - setup SS / FF
     - hold SS / FF
   * - T-H2
     - 325.08 um, 10.80 um
     - 128, 132 / 616, 700
     - +64.6 / +247.1 ps
     - +27.8 / +14.0 ps
   * - T-H6
     - 329.40 um, 11.88 um
     - 0 / 4, 4
     - +57.5 / +258.9 ps
     - +8.3 / +8.0 ps
   * - T-H9
     - 329.40 um, 11.88 um
     - 2, 2 / 2, 2
     - +45.9 / +248.8 ps
     - +13.6 / +10.2 ps

Sign-off of T-H9: failed
------------------------

T-H9 is the final layout: 19,673 placed cells, 2,822 um2 of cells, 14.5% of
the top's rows, utilisation 58.1% with the partitions and SRAMs, SLVT 1,101
cells (5.6%), 132,975 um of wire, 163,671 vias and 0 router violations
before and after fill. Sign-off's layout and timing run took 172 s:

::

    signoff run signoff/srad_top.toml --only placement,macros,grid,routing,antenna,slack,clocks,electrical,corners,parasitics,sdc,constrained,exceptions,crossings

It passed 11 checks, found antenna not applicable (no rules in the kit) and
failed crossings and constrained, so the verdict is SIGNOFF FAIL. The
crossings check found 142 crossings of the configuration handshake in
``u_cfg_sync`` with no ``[[crossing]]`` entry. With two entries added in a
copy of the configuration, a run of crossings alone passed 5 of 5. The
constrained check found ``u_pwr_seq.u_test_pwr_ack/CLK`` clocked in no mode,
as in T-G (see the clock tree record), which needs the RTL or a third mode.

.. list-table::
   :header-rows: 1

   * - figure (T-H9)
     - flow, routed
     - sign-off
     - flat
   * - setup func SS / TT / FF
     - +45.9 / n/r / +248.8 ps
     - +51.1 / +183.8 / +250.5 ps
     - +39.5 / +178.0 / +246.5 ps
   * - hold func SS / TT / FF
     - +13.6 / n/r / +10.2 ps
     - +14.2 / +10.8 / +9.8 ps
     - +16.3 / +7.0 / +4.2 ps
   * - setup shift SS / TT / FF
     - n/r
     - +726.7 / +813.8 / +861.0 ps
     - +722.0 / +810.7 / +858.9 ps
   * - clock latency, skew, port skew, slew
     - n/r
     - 336 ps, 17.0 ps, 12.2 ps, 29.8 ps
     - \-

Flat timing links both final netlists, reads the top's parasitics and the
partition's once for each instance, and times one mode and corner per run.
TNS is 0 in all six. The worst paths across a partition edge have
+218.6 / +365.4 / +434.2 ps of setup in func at SS / TT / FF. The worst hold
is ``scan_in[12]`` into ``u_iter0``'s own register ``u_ctrl.set_k2[3][55]``
(+4.2 ps at FF), where sign-off reads +9.8 ps at the view's pin.

ECO (T-H9-ECO)
--------------

The ECO stage ran once on sign-off's SS and FF parasitics. It read setup
+50.9 ps and hold +10.7 ps at FF, against sign-off's +9.8 ps, added 1,396
hold cells to reach its 15 ps margin and routed clean (setup +45.7 /
+248.5 ps, hold +30.5 / +15.6 ps). It was not kept, because routed timing
meets, and the final files come from the routing stage.

Checks
------

The top's own floorplan check passes on the placed DEF (27 items) and, with
its routed checks on, on the final DEF (28 items, among them the routed
layers, no routed wire over the beamformer's quadrant, every signal net
routed, and partitions joined to ``VDD_SRAD`` and ``VSS`` alone). On a copy of
the final DEF with a ``VDD_AO`` strap on M7 over ``u_iter2``, a signal strap
on M8 over the quadrant, a routed M7 wire over the quadrant, ``u_iter3``'s
``VDD_SRAD`` pin on ``VDD_AO`` and one net's wire removed, it failed 5 items
and exited 1.

What was not checked
--------------------

- Power, IR drop, DRC and LVS at the top were not run, so the drop of
  neither rail is known at the top. The bump sources for sign-off's power
  table exist but were not used.
- Sign-off fails on crossings and constrained, as above.
- Two gcell edges stay one track over the adjusted capacity at the first
  global route.
- The partitions' routing and views are those of I15 and were not rebuilt
  for these runs.

.. image:: img/srad_top_routed.png
   :width: 70%
   :alt: routed top

The picture is the routed top of T-H9.
