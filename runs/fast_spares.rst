Fast grade with spare cells and ECO 2 (S-I01, S-D01, S-T01 to S-T04, S-S01, M-E01, M-S01)
==========================================================================================

Release 1.4 is the fast grade's base revision with spare cells at both
levels and ECO 2, made on that revision's routed top by metal alone. The
specification's sections "Fast grade with spare cells" and "ECO 2" give the
design; these runs decided it. Every stage ran on eight threads, the ECO's
stages on four.

Partition (S-I01, S-D01)
------------------------

S-I01 sized the core with the spares counted in: 63 clusters planned (2% of
4,673.5 um\ :sup:`2` over a kit of 1.473 um\ :sup:`2`, 92.8 um\ :sup:`2`),
core 99.198 x 167.670 um, die 99.738 x 168.210 um. After global placement
the spare stage searched square pitches for the count of lattice points
clear of the macros and their halos that comes nearest to 63::

    spares: pitch 12.35 um, 64 points for 63 clusters
    spares: 64 clusters placed
    scan: 7159 flip-flops in 8 chains

The 64 spare flip-flops joined the eight chains (894 or 895 flip-flops
each). Every spare kept its cell and place to the final layout (896 cells
compared between the placement's list and the final DEF). The first
attempt stopped because the flip-flop's scan input had been tied to the
kept tie net, which the stitching may not disconnect (ODB-0372); the
spare stage now leaves the scan input open for the stitching.

.. list-table::
   :header-rows: 1

   * - stage (flow's timing)
     - S-I01, with spares
     - S-D01, same core, no spares
     - release 1.3 (F-I01)
   * - placement, setup / hold at SS
     - +66.6 / +21.8 ps
     - +74.5 / +19.4 ps
     - +89.7 / +20.7 ps
   * - tree, setup SS / hold FF
     - +34.1 / +10.0 ps
     - +32.8 / +10.0 ps
     - +67.2 / +10.0 ps
   * - route, setup SS / hold FF
     - +39.0 / +7.6 ps
     - +40.0 / +8.1 ps
     - +68.6 / +8.7 ps
   * - final, setup SS / hold FF
     - +39.1 / +10.2 ps
     - +40.0 / +10.2 ps
     - +68.4 / +10.0 ps
   * - plane-ring read slack
     - +370.9 ps
     -
     - +372.5 ps

The setup slack fell by 29 ps against release 1.3. S-D01, a scratch build of
the same checkout with the spare stage left out, gave +40.0 ps on the same
core, so the larger core, not the spares, moved the result. The worst path
is again the divergence update's adder chain in ``g_pass2[0].u_update``,
launched 43 ps later than it is captured. The partition meets the fast
grade's setup with room, and its sign-off figure follows (S-S01).

Top (S-T01 to S-T04)
--------------------

S-T01 took the new partition. The floorplan gave ``S`` = 354.24 um (legs
350.46, 352.53, 321.64 and 353.70 um), the bump array's phase 37.85 um in x
and 25.23 um in y, and three ``VDD_SRAD`` bumps over every partition. The
spare stage stopped on the output strip: beside the output staging SRAMs,
whose pin keep-out is 2.16 um, a row holds only 3.0 um between its endcap
and the keep-out, and the site snap pushed a run of 2.4 um past the end.
The snap now falls back to the site below. The strips then took 58
clusters, at most 23.8 um apart (8 in the ring corridor, 5, 8 and 8 in the
channels, 12 in the gap over the south leg, 9 in the inner strip and 8 in
the output strip).

The drop estimate at placement, fed 39.5 mW a partition, read 2.377% on
``VDD_SRAD`` (2.271% for release 1.3), over the trigger of 2.3%. S-T02 tried
the mesh's rails at widths of their own on the same centres (``VDD_SRAD``
2.0 um, then 1.8 um, ``VSS`` 1.0 um, gaps of at least 1.0 um); the grid
generator then left the three partitions of the south leg cut off from the
mesh (PSM-9098, PDN-0179), with the rails at 1.5 um in the same per-rail
form too, so that form was dropped. S-T03 gave each partition a fourth
``VDD_SRAD`` bump, its ``VSS`` bump nearest the partition's centre:

.. list-table::
   :header-rows: 1

   * - estimate at placement
     - ``VDD_SRAD``
     - ``VDD_AO``
     - ``VSS``
   * - S-T01, three ``VDD_SRAD`` bumps a partition
     - 2.377%
     - 2.593%
     - 1.182%
   * - S-T03, four
     - 2.284%
     - 2.593%
     - 1.277%
   * - release 1.3 (F-T03)
     - 2.27%
     - 2.46%
     - 1.51%

S-T03's spare flip-flops were all on ``clk``, since ``clk`` registers are
the nearest to every point, including those beside the ring node. S-T04
gives every clock a spare flip-flop: the point nearest the centre of the
``ring_clk`` registers (cluster 042 in the inner strip) takes ``ring_clk``.
The own floorplan check then holds a spare flip-flop to a clock that has a
register within 25 um of its nearest one.

.. list-table::
   :header-rows: 1

   * - figure (flow's timing)
     - S-T04
     - release 1.3 (F-T02)
   * - placement, setup SS
     - +76.4 ps
     - +59.3 ps
   * - tree, setup SS / hold FF
     - +55.1 / +15.0 ps
     - +12.4 / +15.0 ps
   * - route, setup SS / hold FF
     - +61.0 / +14.2 ps
     - +69.8 / +11.7 ps
   * - final, setup SS / hold FF
     - +61.1 / +15.5 ps
     - +69.4 / +15.4 ps
   * - flat, setup SS / hold FF
     - +39.1 / +10.2 ps
     - +65.5 / +10.0 ps
   * - flat, links setup SS / hold FF
     - +207.6 / +31.9 ps
     - +194.2 / +30.8 ps
   * - ``s_axis_tvalid`` into a clock gate's enable
     - +94.4 ps
     - +89.4 ps
   * - cells, SLVT
     - 21,100, 492 (2.3%)
     - 19,502, 627 (3.2%)

The flat worst path is now the partition's own (+39.1 ps), and flat hold at
FF keeps +10.2 ps. Every one of the top's 928 spare cells kept its cell and
place to the final layout.

Sign-off of the base revision (S-S01)
-------------------------------------

Both levels were signed off with ``--record`` from commit 7751117 (the
partition in 29 minutes, the top in 53, eight jobs), and ``make checks``
and ``make levels`` of the fast grade followed::

    SIGNOFF PASS srad_iter_x2_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS srad_top_x2_fast: 31 passed; not applicable: frozen, antenna, record
    levels ir_sum/VDD_SRAD: PASS 0.091 % in the partition + 1.814 % in the top = 1.905 % at workload power (at most 2.4), 2.381 % at 1.25 times (at most 3.0)
    levels flat/func_FF: PASS setup +231.2 ps, hold +10.2 ps, across partition edges setup +400.4 ps and hold +31.9 ps
    levels slvt: PASS 19224 of 160224 cells in the block (12.0 %, at most 35 %), 13.5 % in a partition, 2.3 % in the top

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - S-S01
     - release 1.3 (F-S01)
   * - partition setup SS / hold FF
     - +46.5 / +10.1 ps
     - +75.3 / +9.7 ps
   * - top setup SS / hold FF
     - +62.8 / +14.9 ps
     - +74.1 / +12.7 ps
   * - flat setup SS / hold FF (level check)
     - +39.1 / +10.2 ps
     - +65.5 / +10.0 ps
   * - ``VDD_SRAD`` drop, partition + top
     - 0.091% + 1.814%
     - 0.104% + 2.049%
   * - ``VSS`` drop, partition + top
     - 0.099% + 1.648%
     - 0.107% + 1.124%
   * - ``VDD_AO`` drop
     - 1.434%
     - 1.520%
   * - power on the workload, a partition / in all
     - 39.51 / 170.46 mW
     - 39.46 / 169.7 mW
   * - rate
     - 1.96 voxels a cycle, 22 stall cycles in the worst plane
     - the same
   * - cells, partition / top
     - 34,781 / 21,100 placed
     - 34,455 / 19,502
   * - SLVT, block / partition
     - 12.0% / 13.5%
     - 12.5% / 13.8%
   * - faults, partition / top
     - 3 of 3 / 8 of 8
     - 2 of 2 / 7 of 7

The fourth bump took 0.235 points off the top's ``VDD_SRAD`` drop and put
0.524 points on ``VSS``, which stays well inside its share. The faults
include a spare cell moved into a macro's halo at each level, which the own
floorplan checks catch (``check spare_keepouts: FAIL`` in the partition,
``check: FAIL  spare cells clear of every macro's halo`` at the top).

Releases 1.0 to 1.2 were rebuilt in the working checkout after the spare
and bump changes (``make srad_iter srad_top srad_top-eco1-gds``, and the same
with ``PRODUCT=x2``), every stage from the floorplan on running again. All
eighteen final DEF, netlist and GDS files kept the checksums of their
signed-off runs (listed in the run record of ECO 1). Those products were
not signed off again.

ECO 2 (M-E01, M-S01)
--------------------

M-E01 covers the ECO stage's trials on the base revision's final top, each
judged by ``signoff run signoff/srad_top_x2_fast_eco2.toml --only
frozen,equiv,timing`` in a folder of its own. The patched RTL was first
simulated alone: the ECO's bench read ``CAPS`` = 0x0122 with
``SRAD_GRADE=1`` and 0x0022 without the define in all five runs that check
it, and the resynthesised patched netlist read 0x0122 in ``reset_ring``.

The decode and the read arm were mapped to the nearest clusters' two-input
gates, and the stage then lengthened each bit's term with spare hold
buffers until its estimated hold at FF met the flow's margin and 45 ps for
the route. In the first trial a hold buffer's long wire to a far cluster,
and in the second a reset input taken at a net that a delay cell drives,
broke the slew limit at SS::

    fail slew/func/SS: 2 pins over; worst spare_030_hb4/A 0.3737 ns (at most 0.32), spare_010_hb4/Y 0.3699 ns (at most 0.32)

The stage now takes an input port's signal at a net that a buffer drives,
and checks the changed nets' slew and load on estimated wires before the
route. The last trial, on the final base revision (S-T04), mapped the
change to 34 spares in ten clusters, 16 gates and 18 hold buffers, and
routed 60 nets (34 new, 16 that gained or lost a pin, ten tie nets) with no
router violation::

    eco2: 34 spare cells used (18 of them hold buffers) in 10 clusters, none added, removed or moved; 60 nets to route (16 with a new pin, 10 tie nets, 34 new)

.. list-table::
   :header-rows: 1

   * - changed bit
     - hold at FF
     - hold at SS
     - setup at SS
   * - ``ring_out_data[4]`` (cleared)
     - +90.7 ps
     - +429.9 ps
     - at least +3,702 ps
   * - ``ring_out_data[5]`` (set)
     - +49.8 ps
     - +394.6 ps
     - the same
   * - ``ring_out_data[8]`` (set)
     - +32.4 ps
     - +354.4 ps
     - the same

.. image:: img/srad_top_x2_fast_eco2_area.png
   :alt: ECO 2's area between the west leg and the inner strip, the used spares and changed nets highlighted

These are the flow's own timing of the changed paths on the ECO's
extraction, the same in both modes (``make srad_top-eco2-x2_fast`` writes
them to ``build/srad_top_x2_fast_eco2/eco2_timing``). The base's delay
chains ahead of these bits are two and three cells long, so the term needed
six hold buffers a bit, and the change took ten clusters where the design
review had counted three or four from its gates alone. ``[frozen]`` passed with
every cell figure at 0 and 60 nets rerouted, which the goal now holds, and
equivalence of the ECO'd netlist with the resynthesised patched RTL
passed, 2,905 registers compared.

M-S01 is ``make signoff-eco2-x2_fast SIGNOFF_ARGS=--record`` at commit
2d7c1a4 (56 minutes, beside a CI run on a clean clone)::

    SIGNOFF PASS srad_top_x2_fast_eco2: 32 passed; not applicable: antenna, record
    frozen: ports, pins, pin_order, outline, base_layers, clock_tree, layer/M8, layer/M9, layer/V7, layer/V8: 0 changes
    goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 60 (at most 60)
    equiv: 2905 of 2905 registers' next states proved equal to the synthesised netlist
    faults: caps_grade_bit, caps_revision_one, caps_grade_default, spare_tied, spare_moved caught

The own checks on the ECO'd netlist and database (power cycle with the
first volume, scan shift through all 37 chains, four-state reset, power
intent, the top's floorplan check with the 34 used spares left out of the
tie and open-output items), the bench on the patched RTL at the default
grade (``CAPS`` 0x0022 in all five runs) and the level check passed. The
step that failed is the check of the ECO's DRC windows::

    eco_drc_windows: FAIL 12 of 38 windows of the ECO were not checked

The hold buffers' chains run through the sparse gap over the south leg and
the west channel, whose windows the wire-weighted draw of 260 of the
top's 1,296 seldom picks. Further draws (``signoff run
signoff/srad_top_x2_fast_eco2.toml --only drc --seed N --out
build/signoff/srad_top_x2_fast_eco2_drc_seedN``) would be needed. The
windows that the draw missed, as columns and rows of 10 um from the die's
corner, are 5,17; 6,17; 10,16; 13,18; 14,17; 14,18; 14,19; 15,17; 16,17;
16,18; 17,18 and 18,17. Seeds 1 to 3 were started on four jobs each; after
21 minutes each had checked about 58 of its 260 windows, so a seed takes
about 95 minutes, and they had not finished when the work stopped. At a
fifth of the windows a draw, three seeds would leave about half of the 12
unchecked. The ECO's DRC stays open. Routing the hold buffers' terms
through fewer, denser windows (spares nearer the ring node's registers) or
more seeds are the two ways to close it.
