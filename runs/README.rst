Runs
====

A run is one pass of the flow over the whole design of one level, the
partition ``srad_iter`` or the top ``srad_top``, with the RTL and scripts as
they stood, up to the stage named in the table. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 30 ps of setup uncertainty unless a row
says otherwise, and every SRAM path rests on the typical-only SRAM views with
a 10% derate, so those figures are estimates. The records listed below the
table cover the runs that decided something, failed ones included.

.. image:: img/srad_top_small.png
   :alt: routed top, four partitions along the outer edges of the L

The pictures in ``img/`` are those of the flow's picture stages
(``build/srad_iter/routed.png`` and the like), reduced to 8-bit colour and
at most 1,000 pixels a side (400 for ``*_small.png``). The partitions' are
from runs I19, D-I02 (``*_x2_*``) and S-I01 (``*_x2_fast_*``), the tops'
from release 1.6's runs R-T01, R-T02 and R-T04. ECO 1's and ECO 2's area
pictures (``srad_top_x2_eco1_area.png``, ``srad_top_x2_fast_eco2_area.png``)
are of the ECO'd tops of releases 1.2 and 1.4.
Release 1.3's pictures are those of commit 61582dc, and release 1.4's those
of commit 5a8720f.

Table of runs
-------------

Partition runs are I01 to I19 and top runs carry a ``T-`` prefix. The
two-lane derivative's runs carry a ``D-`` prefix, the runs of ECO 1 an
``E`` and those of the fast grade an ``F-``, the fast grade's revision with spare
cells an ``S-``, ECO 2 an ``M-``, release 1.5's runs a ``C-`` and its bump
trials a ``B-``, and release 1.6's runs an ``R-``. The source
column tells where the slack comes from: ``place`` is the flow's own timing
after placement with an ideal clock, ``tree`` the flow's own after the clock
tree, ``route`` the flow's own on its extraction of the routed layout,
``flat`` the flow's own timing of both routed levels linked together, and
``sign-off`` the sign-off command on its own extraction. ``ECO`` is the
flow's own timing on sign-off's parasitics, after the hold ECO. Apart from
the flat row, the top reads each partition through its abstract and timing
views, so its figures are estimates too.

.. list-table::
   :header-rows: 1
   :widths: 7 5 24 7 6 9 7 8 12 5 13 7

   * - run
     - level
     - change
     - stage
     - source
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - router DRC
     - area or utilisation
     - cells
   * - I01
     - iter
     - first synthesis of the full RTL (``LANES`` = 2), no clock gating
     - placement
     - place
     - +55.1
     - 0
     - +23.9
     - 0.099
     - \-
     - 55.3%, die 102.006 x 175.770 um
     - 32,172 synth
   * - I02
     - iter
     - clock gating in sets of 8 bits and more
     - placement
     - place
     - +71.4
     - 0
     - +24.1
     - 0.099
     - \-
     - 55.2%
     - 27,502 synth
   * - I03
     - iter
     - clock gating in sets of 24 bits and more
     - placement
     - place
     - +31.1
     - 0
     - +23.5
     - 0.099
     - \-
     - 55.0%, die 98.172 x 169.020 um
     - 26,992 synth
   * - I04
     - iter
     - I03 with four datapath units kept as hierarchy (rejected)
     - placement
     - place
     - +45.5
     - 0
     - +23.0
     - 0.099
     - \-
     - 55.1%
     - 27,593 synth
   * - I05
     - iter
     - I03 at high synthesis effort
     - placement
     - place
     - +50.8
     - 0
     - +24.2
     - 0.099
     - \-
     - 55.2%, die 97.902 x 168.750 um
     - 26,431 synth
   * - I05b
     - iter
     - I05 with port buffers on ``scan_in`` and ``scan_en``
     - placement
     - place
     - +17.2
     - 0
     - +26.0
     - 0.099
     - \-
     - 55.0%, die 97.902 x 168.750 um
     - 26,431 synth
   * - I06
     - iter
     - setup repair with 60 ps margin after legalizing, no Vt swap
     - placement
     - place
     - +95.5
     - 0
     - +26.9
     - 0.099
     - \-
     - 56.1%, die 97.902 x 168.750 um
     - 26,431 synth
   * - I07
     - iter
     - new RTL, M5 straps every 1.08 um
     - placement
     - place
     - +93.9
     - 0
     - +25.8
     - 0.099
     - \-
     - 56.2%, die 98.010 x 169.020 um
     - 26,559 synth
   * - I08
     - iter
     - new control unit RTL, same flow
     - placement
     - place
     - +106.1
     - 0
     - +22.0
     - 0.099
     - \-
     - 56.4%, die 98.010 x 168.750 um
     - 26,560 synth
   * - I09
     - iter
     - first clock tree and routing (``LANES`` = 2), grid M5 1.08 / M6 4.32 um,
       hold margin 5 ps
     - final
     - route
     - +88.7
     - 0 / 0
     - +6.1 FF
     - 0
     - 0
     - 9,544 um2 (58%)
     - 26,560 synth
   * - I10
     - iter
     - ``LANES`` = 1, same flow (grid A)
     - final
     - route
     - +101.2
     - 0 / 0
     - +4.9 FF
     - 0
     - 0
     - 7,983 um2, die 90.504 x 155.790 um
     - 18,248 synth
   * - I11
     - iter
     - grid B, M5 0.72 / M6 2.16 um (rejected)
     - final
     - route
     - +99.0
     - 0 / 0
     - +5.3 FF
     - 8 tracks (M3, M5)
     - 0
     - n/r
     - 18,248 synth
   * - I12
     - iter
     - grid E, M5 0.864 / M6 2.16 um (rejected)
     - final
     - route
     - +106.2
     - 0 / 0
     - +6.0 FF
     - 12 tracks
     - 0
     - n/r
     - 18,248 synth
   * - I13
     - iter
     - grid C, M5 1.08 / M6 2.16 um (kept)
     - final
     - route
     - +113.4
     - 0 / 0
     - +6.0 FF
     - 0
     - 0
     - n/r
     - 18,248 synth
   * - I14
     - iter
     - scan port buffers kept, tree without a fixed root cell
     - final
     - route
     - +80.8
     - 0 / 0
     - +5.3 FF
     - 0
     - 0
     - 7,951 um2
     - 18,248 synth
   * - I15
     - iter
     - hold margin 10 ps (final layout)
     - final
     - route
     - +82.2
     - 0 / 0
     - +8.6 FF
     - 0
     - 0
     - 8,030 um2 (57%)
     - 18,248 synth
   * - I15
     - iter
     - the same layout under sign-off
     - final
     - sign-off
     - +87.3
     - 0
     - +8.1 FF
     - \-
     - 0
     - 57.5%, 3,766.9 um2 of cells
     - 22,778 placed
   * - I15-ECO
     - iter
     - hold ECO on sign-off's parasitics (not kept)
     - ECO
     - ECO
     - n/r
     - n/r
     - +10.4 FF
     - \-
     - 0
     - n/r
     - +726 hold buffers
   * - T-A
     - top
     - L outline on a stand-in netlist of the top, provisional partition view
       88 x 152 um
     - placement
     - place
     - +0.5
     - 0
     - ring_clk -282
     - not run
     - \-
     - S 317.52 um
     - 7,365
   * - T-B1
     - top
     - top RTL from a trial synthesis, provisional partition view
     - placement
     - place
     - +12.3
     - 0
     - +21.8, ring_clk -248
     - 0
     - \-
     - S 317.52 um, rows 9.8% full
     - 11,881
   * - T-B2
     - top
     - later top RTL
     - placement
     - place
     - -35.9
     - -516
     - +21.8, ring_clk -248
     - n/r
     - \-
     - S 317.52 um, rows 9.9% full
     - 12,005
   * - T-B3
     - top
     - new budgets on the scan ports
     - placement
     - place
     - +39.4
     - 0
     - +21.2, ring_clk -251
     - n/r
     - \-
     - S 317.52 um, rows 9.9% full
     - 11,833
   * - T-C
     - top
     - phase of the bump array on T-B1's floorplan
     - drop estimate
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - S 317.52 um
     - \-
   * - T-D
     - top
     - partition view 102.0 x 175.8 um
     - placement
     - place
     - -47.4
     - -2,524
     - +16.8, ring_clk -249
     - n/r
     - \-
     - S 365.04 um, rows 7.5% full
     - 12,283
   * - T-E1
     - top
     - new synthesis of the top (9,551 cells)
     - placement
     - place
     - -95.1
     - -21,024
     - +17.6, ring_clk -248
     - n/r
     - \-
     - S 365.04 um, rows 6.9% full
     - 10,797
   * - T-E2
     - top
     - T-E1 with setup repair at placement
     - placement
     - place
     - +44.1
     - 0
     - +17.6, ring_clk -248
     - n/r
     - \-
     - S 365.04 um, rows 7.0% full
     - 11,069
   * - T-F
     - top
     - partition view 97.9 x 168.8 um
     - placement
     - place
     - +32.4 (-88.7 before repair)
     - 0 (-6,662)
     - +17.8, ring_clk -250
     - 0
     - \-
     - S 351.00 um, rows 7.6% full
     - 10,695
   * - T-G
     - top
     - T-F with the latest RTL (9,385 cells, 89 clock gates)
     - placement
     - place
     - +59.1 (-92.5 before repair)
     - 0 (-8,662)
     - +18.2, ring_clk -249
     - 0
     - \-
     - S 351.00 um, rows 7.6% full
     - 10,908
   * - T-H1
     - top
     - new outline on the ``LANES`` = 1 partition, first trees, default hold
       repair
     - clock tree
     - tree
     - +35.0
     - n/r
     - -210.4 FF
     - \-
     - \-
     - S 325.08 um, channels 10.80 um
     - 11,531 synth
   * - T-H2
     - top
     - delay cells free for hold repair, buffer share 60%
     - routed
     - route
     - +64.6
     - n/r
     - +14.0 FF
     - 128, 132 / 616, 700
     - 0
     - S 325.08 um, channels 10.80 um
     - 11,531 synth
   * - T-H3
     - top
     - soft blockages over the channels and the gap over the south leg
     - routed
     - route
     - +17.4
     - n/r
     - +12.6 FF
     - 87, 93 / 102, 102
     - 0
     - S 325.08 um, channels 10.80 um
     - 11,531 synth
   * - T-H4
     - top
     - gap over the south leg widened
     - routed
     - route
     - +38.2
     - n/r
     - +13.3 FF
     - 16, 16 / 216, 223
     - 0
     - S 329.40 um, channels 10.80 um
     - 11,531 synth
   * - T-H5
     - top
     - repair's buffering against switching neighbours turned off
     - routed
     - route
     - +36.7
     - n/r
     - +10.2 FF
     - 58, 59 / 114, 115
     - 0
     - S 329.40 um, channels 10.80 um
     - 11,531 synth
   * - T-H6
     - top
     - channels of 44 rows
     - routed
     - route
     - +57.5
     - n/r
     - +8.0 FF
     - 0 / 4, 4
     - 0
     - S 329.40 um, channels 11.88 um
     - 11,531 synth
   * - T-H7
     - top
     - ring node fenced into the inner strip (failed, reverted)
     - global route, failed
     - tree
     - -372.6
     - n/r
     - n/r
     - failed
     - \-
     - S 329.40 um, channels 11.88 um
     - 11,531 synth
   * - T-H8
     - top
     - T-H6 with a soft blockage over the elbow from 6 um west of
       ``u_iter0``
     - routed
     - route
     - +33.3
     - n/r
     - +6.0 FF
     - 2, 2 / 2, 2
     - 0
     - S 329.40 um, channels 11.88 um
     - 11,531 synth
   * - T-H9
     - top
     - elbow blockage from 16 um west (final layout)
     - final
     - route
     - +45.9
     - n/r
     - +10.2 FF
     - 2, 2 / 2, 2
     - 0
     - 58.1%, 2,822 um2 of cells
     - 19,673 placed
   * - T-H9
     - top
     - the same layout under sign-off
     - final
     - sign-off
     - +51.1
     - n/r
     - +9.8 FF
     - \-
     - 0
     - 58.1%
     - 19,673 placed
   * - T-H9
     - both
     - flat timing of the routed top and partitions
     - final
     - flat
     - +39.5
     - 0
     - +4.2 FF
     - \-
     - \-
     - \-
     - \-
   * - T-H9-ECO
     - top
     - hold ECO on sign-off's parasitics (not kept)
     - ECO
     - ECO
     - +45.7
     - n/r
     - +15.6 FF
     - \-
     - 0
     - n/r
     - +1,396 hold cells
   * - I16
     - iter
     - rebuild of the partition from the committed flow (commit 1b7f82e), unchanged RTL
     - GDS
     - sign-off
     - +87.3
     - 0
     - +8.1 FF
     - 0
     - 0
     - 57.5%
     - 22,778 placed
   * - T-H10
     - top
     - top RTL fixes (scale rule, commit after reset, test gates, scan-out gating, registered reset) and scan-out port buffers (commit 6eeaf56)
     - GDS
     - sign-off
     - +51.8
     - 0
     - +12.5 SS and FF
     - n/r
     - 0
     - 57.8%
     - 18,898 placed
   * - T-H10
     - top
     - the same, both levels linked
     - GDS
     - flat
     - +41.1
     - 0
     - +0.6 FF
     - n/r
     - 0
     - \-
     - \-
   * - I17
     - iter
     - whole sign-off in both modes, after the assertions behind registered resets were made to skip the first edge and with SRAM views without power tables (commits 0d33b1f to 9b392c8)
     - GDS
     - sign-off
     - +87.3
     - 0
     - +8.1 FF
     - 0
     - 0
     - 57.5%
     - 22,778 placed
   * - T-H11
     - top
     - whole sign-off in both modes, fed at the bump array's points (same commits)
     - GDS
     - sign-off
     - +51.8
     - 0
     - +12.5 SS and FF
     - n/r
     - 0
     - 57.8%
     - 18,898 placed
   * - I18
     - iter
     - views with derates, scan port buffers at their ports, minimum input
       budgets from flat timing (commit 722adbd); hold repair on the routed
       database (ce1af74)
     - GDS
     - sign-off, timing only
     - +93.2
     - 0
     - +7.9 TT
     - 0
     - 0
     - 57.9%
     - 23,577 placed
   * - T-H12
     - top
     - the same commits, rebuilt on the views of I18
     - GDS
     - sign-off, timing only
     - +127.7
     - 0
     - +15.9 FF
     - n/r
     - 0
     - 57.8%
     - 19,190 placed
   * - T-H12
     - both
     - flat timing of I18 and T-H12
     - GDS
     - flat
     - +87.7
     - 0
     - +10.3 FF
     - n/r
     - 0
     - \-
     - \-
   * - I19
     - iter
     - whole sign-off from a clean checkout of commit 6a20923, same layout as
       I18
     - GDS
     - sign-off
     - +93.2
     - 0
     - +7.9 TT
     - 0
     - 0
     - 57.9%
     - 23,577 placed
   * - T-H13
     - top
     - the same run, same layout as T-H12
     - GDS
     - sign-off
     - +127.7
     - 0
     - +15.9 FF
     - n/r
     - 0
     - 57.8%
     - 19,190 placed
   * - D-I01
     - iter x2
     - derivative at ``LANES`` = 2, aspect ratio 1.68 (failed)
     - finish
     - route
     - +75.5
     - 0
     - +10.2 FF
     - \-
     - 10
     - die 98.820 x 168.750 um
     - 26,560 synth
   * - D-I02
     - iter x2
     - aspect ratio 1.69
     - GDS
     - sign-off
     - +100.5
     - 0
     - +9.4
     - \-
     - 0
     - 56.4% placed, die 99.090 x 167.130 um
     - 29,277 placed
   * - D-T01
     - top x2
     - derivative top, array phased on the output strip
     - GDS
     - flat
     - +73.9
     - 0
     - +10.0 FF
     - \-
     - 0
     - S = 352.08 um
     - 11,512 placed
   * - D-T02
     - top x2
     - three-rail drop estimate at placement, same layout as D-T01
     - GDS
     - sign-off
     - +83.5
     - 0
     - +14.8 FF
     - \-
     - 0
     - 58.7%
     - 19,728 placed
   * - E01
     - top, top x2
     - ECO 1 trial: seven gates of the ``CAPS`` arm on the signed-off tops
     - GDS
     - route
     - \-
     - 0
     - +44.6 FF, +6.2 FF (new arm)
     - \-
     - 0
     - \-
     - 7 added
   * - E02
     - top
     - ECO 1 with a delay cell on the term; first whole sign-off of
       ``srad_top_eco1``, grid, faults, levels and record failed
     - GDS
     - sign-off
     - +127.7
     - 0
     - +15.9 FF
     - \-
     - 0
     - 57.8%
     - 19,198 placed
   * - E03
     - top
     - ECO 1 on release 1.0, supply rules carried into the spliced
       database, bench patch; ``make signoff`` in a clean clone
     - GDS
     - sign-off
     - +127.7
     - 0
     - +15.9 FF
     - \-
     - 0
     - 57.8%
     - 19,198 placed
   * - E04
     - top x2
     - ECO 1 on the derivative, sign-off in a clean clone; ``faults``
       failed on the level check's ``boundary/shift_FF``
     - GDS
     - sign-off
     - +83.5
     - 0
     - +14.8 FF
     - \-
     - 0
     - 58.7%
     - 19,736 placed
   * - E05
     - top, top x2
     - ECO 1's route keeps the clock trees' non-default spacing by
       keep-outs and measures it; the ECO stages again from the edit
     - GDS
     - route
     - \-
     - 0
     - +75.4 FF, +41.9 FF (new arm)
     - \-
     - 0
     - \-
     - 8 added
   * - E06
     - top x2
     - release run of the derivative with ECO 1 at commit 903a280, clean
       clone, ``--release``: every level ``SIGNOFF PASS``
     - GDS
     - sign-off
     - +83.5
     - 0
     - +14.8 FF
     - \-
     - 0
     - 58.7%
     - 19,736 placed
   * - E07
     - top
     - release run of release 1.0 with ECO 1 at commit 903a280, clean
       clone, ``--release``: every level ``SIGNOFF PASS``
     - GDS
     - sign-off
     - +127.7
     - 0
     - +15.9 FF
     - \-
     - 0
     - 57.8%
     - 19,198 placed
   * - F-TRADE
     - iter x2
     - fast grade's trial: the derivative's routed partition at 0.909 ns,
       threshold swaps only (329 swaps, +30.6 ps)
     - routed
     - route
     - +3.1 / +33.7
     - 0
     - \-
     - \-
     - \-
     - 59.0%
     - 34,463 placed
   * - F-I01
     - iter fast
     - fast grade: synthesis and layout at 0.909 ns, flow unchanged
     - GDS
     - route
     - +68.4
     - 0
     - +10.0 FF
     - 3
     - 0
     - 59%
     - 34,455 placed
   * - F-T01
     - top fast
     - fast grade's top on F-I01's views
     - route
     - route
     - +69.4
     - 0
     - +15.4 FF
     - \-
     - 7
     - S 352.08
     - 19,501 placed
   * - F-T02
     - top fast
     - notch-narrowed mesh pieces taken out in the grid stage
     - GDS
     - flat
     - +65.5
     - 0
     - +10.0 FF
     - \-
     - 0
     - 12.4% rows full
     - 19,502 placed
   * - F-T03
     - top fast
     - drop estimate at the fast partition's 39.5 mW, same layout as F-T02
     - GDS
     - route
     - +69.4
     - 0
     - +15.4 FF
     - \-
     - 0
     - 12.4% rows full
     - 19,502 placed
   * - F-S01
     - iter fast
     - sign-off with ``--record`` at commit a99a0c5: ``SIGNOFF PASS``
     - GDS
     - sign-off
     - +75.3
     - 0
     - +9.7 FF
     - \-
     - 0
     - 59.0%
     - 34,455 placed
   * - F-S01
     - top fast
     - sign-off with ``--record`` at commit a99a0c5: ``SIGNOFF PASS``, own
       checks, level check and hand-off read-back pass
     - GDS
     - sign-off
     - +74.1
     - 0
     - +12.7 FF
     - \-
     - 0
     - 12.4% rows full
     - 19,502 placed
   * - F-R01
     - both fast
     - release run at commit 7cb0cfd, clean clone, ``--release``: both
       levels ``SIGNOFF PASS``, record 19 of 19 and 21 of 21
     - GDS
     - sign-off
     - +75.3 / +74.1
     - 0
     - +9.7 / +12.7 FF
     - \-
     - 0
     - 59.0%
     - 34,455 / 19,502 placed
   * - S-I01
     - iter fast
     - spare cells, 64 clusters on a 12.35 um pitch, counted in the 54%
     - GDS
     - route
     - +39.1
     - 0
     - +10.2 FF
     - \-
     - 0
     - 55.8% placed
     - 34,781 placed
   * - S-D01
     - iter fast
     - scratch build, S-I01's core without spares
     - GDS
     - route
     - +40.0
     - 0
     - +10.2 FF
     - \-
     - 0
     - \-
     - n/r
   * - S-T01
     - top fast
     - S-I01's views, 58 spare clusters along the strips; ``VDD_SRAD``
       estimate 2.377% over the 2.3% trigger
     - placement
     - place
     - +40.7
     - 0
     - \-
     - \-
     - \-
     - S 354.24
     - 12,365 placed
   * - S-T02
     - top fast
     - mesh rails at widths of their own: partitions cut off in the grid
       stage
     - grid
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - S 354.24
     - \-
   * - S-T03
     - top fast
     - a fourth ``VDD_SRAD`` bump over each partition: estimate 2.284%
     - placement
     - place
     - +40.7
     - 0
     - \-
     - \-
     - \-
     - S 354.24
     - 12,365 placed
   * - S-T04
     - top fast
     - one spare flip-flop on each clock (``ring_clk`` in cluster 042)
     - GDS
     - flat
     - +39.1
     - 0
     - +10.2 FF
     - 34 on 30 edges
     - 0
     - 12.8% rows full
     - 21,100 placed
   * - S-S01
     - iter fast
     - sign-off with ``--record`` at commit 7751117: ``SIGNOFF PASS``
     - GDS
     - sign-off
     - +46.5
     - 0
     - +10.1 FF
     - \-
     - 0
     - \-
     - 34,781 placed
   * - S-S01
     - top fast
     - sign-off with ``--record`` at commit 7751117: ``SIGNOFF PASS``, own
       checks and level check pass
     - GDS
     - sign-off
     - +62.8
     - 0
     - +14.9 FF
     - \-
     - 0
     - 12.8% rows full
     - 21,100 placed
   * - B-T01
     - top fast
     - bump array centred, alternating, three ``VDD_SRAD`` bumps a partition (released RTL)
     - GDS
     - route
     - +61.1
     - 0
     - +15.5 FF
     - \-
     - 0
     - S 354.24
     - \-
   * - B-T03
     - top fast
     - bump array phased for supply reach (released RTL)
     - GDS
     - route
     - +52.1
     - 0
     - +15.3 FF
     - \-
     - 0
     - S 354.24
     - \-
   * - C-T01
     - top
     - release 1.5: crossings cleared after each reset, ``CAPS`` revision 1 synthesised
     - GDS
     - flat
     - +72.8
     - 0
     - +10.3 FF
     - \-
     - 0
     - S 329.40
     - n/r
   * - C-T02
     - top x2
     - the same at two lanes
     - GDS
     - flat
     - +86.3
     - 0
     - +10.0 FF
     - \-
     - 0
     - S 352.08
     - 19,453 placed
   * - C-T03
     - top fast
     - the same on the fast grade, ``CAPS`` revision 2, bump array of B-T03
     - GDS
     - flat
     - +39.1
     - 0
     - +10.2 FF
     - \-
     - 0
     - S 354.24
     - 21,570 placed
   * - C-S01
     - top x2
     - sign-off of C-T02 before its partition had a whole run: ``levels`` fails, stopped in ``faults``
     - GDS
     - sign-off
     - n/r
     - n/r
     - n/r
     - \-
     - 0
     - \-
     - 19,453 placed
   * - C-S02
     - iter x2
     - sign-off of release 1.1's partition again: ``SIGNOFF PASS``
     - GDS
     - sign-off
     - +100.5
     - 0
     - +9.4 FF
     - \-
     - 0
     - \-
     - 34,456 placed
   * - C-S03
     - top x2
     - sign-off of C-T02 with ``--record``: ``SIGNOFF PASS``, own checks, level check and hand-off pass
     - GDS
     - sign-off
     - +92.8
     - 0
     - +15.0 FF
     - \-
     - 0
     - S 352.08
     - 19,453 placed
   * - C-S04
     - iter fast
     - sign-off of release 1.4's partition again with ``--record``: ``SIGNOFF PASS``
     - GDS
     - sign-off
     - +46.5
     - 0
     - +10.1 FF
     - \-
     - 0
     - \-
     - 34,781 placed
   * - C-S05
     - top fast
     - sign-off of C-T03 with ``--record``: ``SIGNOFF PASS``, own checks, level check and hand-off pass
     - GDS
     - sign-off
     - +48.2
     - 0
     - +14.7 FF
     - \-
     - 0
     - S 354.24
     - 21,570 placed
   * - C-S06
     - iter
     - sign-off of release 1.0's partition again with ``--record``: ``SIGNOFF PASS``
     - GDS
     - sign-off
     - +93.2
     - 0
     - +7.9 TT
     - \-
     - 0
     - \-
     - 23,577 placed
   * - C-S07
     - top
     - sign-off of C-T01 with ``--record``: ``SIGNOFF FAIL``, ``faults`` 5 of 7, since the level check fails ``u_iter2/rst_n`` 45.9 ps against a hold budget of 50
     - GDS
     - sign-off
     - n/r
     - 0
     - n/r
     - \-
     - 0
     - S 329.40
     - n/r
   * - C-T04
     - top
     - a delay cell ahead of ``u_iter2/rst_n`` in the ECO stage
     - GDS
     - flat
     - +72.8
     - 0
     - +10.3 FF
     - \-
     - 0
     - S 329.40
     - 19,516 placed
   * - C-S08
     - top
     - sign-off of C-T04 with ``--record``: ``SIGNOFF PASS``, own checks, level check and hand-off pass
     - GDS
     - sign-off
     - +79.0
     - 0
     - +15.2 FF
     - \-
     - 0
     - S 329.40
     - 19,516 placed
   * - R-T01
     - top
     - release 1.6: the reset clear keeps a busy commit and pending events
     - GDS
     - flat
     - +74.5
     - 0
     - +10.3 FF
     - \-
     - 0
     - S 329.40
     - 19,792 placed
   * - R-T02
     - top x2
     - the same at two lanes
     - GDS
     - flat
     - +65.4
     - 0
     - +10.0 FF
     - \-
     - 0
     - S 352.08
     - 19,750 placed
   * - R-T03
     - top fast
     - the same on the fast grade
     - GDS
     - flat
     - +39.1
     - 0
     - +10.2 FF
     - \-
     - 0
     - S 354.24
     - n/r
   * - R-S01
     - iter x2
     - sign-off of release 1.1's partition again with ``--record``: ``SIGNOFF PASS``
     - GDS
     - sign-off
     - +100.5
     - 0
     - +9.4 FF
     - \-
     - 0
     - \-
     - 34,456 placed
   * - R-S02
     - top x2
     - sign-off of R-T02 with ``--record``: ``SIGNOFF PASS``, own checks, level check and hand-off pass
     - GDS
     - sign-off
     - +74.8
     - 0
     - +14.8 FF
     - \-
     - 0
     - S 352.08
     - 19,750 placed
   * - R-S03
     - iter fast
     - sign-off of release 1.4's partition again with ``--record``: ``SIGNOFF PASS``
     - GDS
     - sign-off
     - +46.5
     - 0
     - +10.1 FF
     - \-
     - 0
     - \-
     - 34,781 placed
   * - R-S04
     - top fast
     - sign-off of R-T03 with ``--record``: ``electrical`` fails one pin's slew (320.2 ps of 320 at SS); stopped after ``mutants``
     - GDS
     - sign-off
     - n/r
     - 0
     - n/r
     - \-
     - 0
     - S 354.24
     - n/r
   * - R-T04
     - top fast
     - slew repaired with 5% in hand after the ECO stage's hold repair
     - GDS
     - flat
     - +39.1
     - 0
     - +10.2 FF
     - \-
     - 0
     - S 354.24
     - 21,545 placed
   * - R-S05
     - top fast
     - sign-off of R-T04 with ``--record``: ``SIGNOFF PASS``, own checks, level check and hand-off pass
     - GDS
     - sign-off
     - +73.0
     - 0
     - +15.0 FF
     - \-
     - 0
     - S 354.24
     - 21,545 placed
   * - R-S06
     - iter
     - sign-off of release 1.0's partition again with ``--record``: ``SIGNOFF PASS``
     - GDS
     - sign-off
     - +93.2
     - 0
     - +7.9 TT
     - \-
     - 0
     - \-
     - 23,577 placed
   * - R-S07
     - top
     - sign-off of R-T01 with ``--record``: ``SIGNOFF PASS``, own checks, level check and hand-off pass
     - GDS
     - sign-off
     - +85.4
     - 0
     - +15.2 FF
     - \-
     - 0
     - S 329.40
     - 19,792 placed
   * - R-R01
     - both fast
     - release run from a clean clone with ``--release``: ``SIGNOFF PASS`` at both levels, own checks, level check and hand-off pass, bit-identical to R-S03 and R-T04
     - GDS
     - sign-off
     - +73.0
     - 0
     - +15.0 FF
     - \-
     - 0
     - S 354.24
     - 21,545 placed
   * - R-R02
     - both x2
     - the same for the derivative, bit-identical to R-S01 and R-T02
     - GDS
     - sign-off
     - +74.8
     - 0
     - +14.8 FF
     - \-
     - 0
     - S 352.08
     - 19,750 placed
   * - R-R03
     - both
     - the same for release 1.0's product, bit-identical to R-S06 and R-T01
     - GDS
     - sign-off
     - +85.4
     - 0
     - +15.2 FF
     - \-
     - 0
     - S 329.40
     - 19,792 placed

Notes on the columns:

- Hold is at SS with an ideal clock where the source is ``place``, and at the
  named corner otherwise. The placement rows of the partition read the scan
  shift paths, which only the tree stage repairs. At the top, ``ring_clk``
  carries a 300 ps hold uncertainty that only the repair after the tree
  covers.
- TNS is setup TNS, or setup / hold where two figures are given. The routed
  top runs recorded no TNS (n/r), although their setup WNS is positive.
- Overflow on the partition's placement rows is the placer's final density
  overflow. On routed partition rows it is global routing's count against
  the adjusted capacity after its extra rounds. The top's placement runs
  count a trial global route without the clock nets. The routed top runs
  give edges and tracks over the adjusted capacity, at the first global
  route and after the repairs on global routes.
- Area is the partition's utilisation (cells, taps and macros over the core,
  as sign-off counts it) or the design area without fillers. For the top, S is
  the side of the L, and rows full is the share of the top's rows that its
  own cells fill.
- Cells are the synthesized count (synth) or the placed count (placed). The
  top's runs T-A to T-G give the count after placement.
- A dash means the stage was not reached or the figure does not apply, and
  n/r means not recorded.

Records
-------

- `Partition synthesis and size <srad_iter_synthesis.rst>`_ (I01 to I05b, and
  the choice of ``LANES``)
- `Partition placement <srad_iter_placement.rst>`_ (I05b to I08)
- `Partition clock tree and hold <srad_iter_clock_tree.rst>`_ (I09, I10,
  I14, I15)
- `Rebuild after the top's fixes <rebuild.rst>`_ (I16, T-H10)
- `Partition power grid <srad_iter_power_grid.rst>`_ (I07, I10 to I13, I15)
- `Partition routing and sign-off <srad_iter_routing_signoff.rst>`_ (I13 to
  I15, I15-ECO)
- `Partition sign-off, first whole runs <srad_iter_signoff.rst>`_ (I17)
- `Top sign-off, first whole runs <srad_top_signoff.rst>`_ (T-H11)
- `Boundary budgets and partition views <boundary.rst>`_ (I18, T-H12)
- `Sign-off from a clean checkout and release 1.0 <release.rst>`_ (I19,
  T-H13)
- `Two-lane derivative <derivative.rst>`_ (D-I01, D-I02, D-T01, D-T02)
- `ECO 1, the capability register <eco1.rst>`_ (E01 to E07)
- `Fast grade, the two-lane derivative at 1.1 GHz <fast_grade.rst>`_
  (F-TRADE, F-I01, F-T01 to F-T03, F-S01, F-R01)
- `Fast grade with spare cells and ECO 2 <fast_spares.rst>`_ (S-I01, S-D01,
  S-T01 to S-T04, S-S01, M-E01, M-S01)
- `Release 1.5, reset crossings and the fast grade's bump array
  <release_1_5.rst>`_ (C-I01, C-I02, B-T01 to B-T03, C-T01 to C-T04, C-S01
  to C-S08)
- `Release 1.6, live state through the reset clear <release_1_6.rst>`_
  (R-I01, R-I02, R-T01 to R-T04, R-S01 to R-S07, R-R01 to R-R03)
- `Top floorplan <srad_top_floorplan.rst>`_ (T-A to T-G)
- `Top clock trees, hold and scan <srad_top_clock_tree.rst>`_ (T-H1, T-H2,
  T-H7, T-H9)
- `Top routing and sign-off <srad_top_routing.rst>`_ (T-H2 to T-H9,
  T-H9-ECO)
