ECO 1, the capability register (E01 to E07)
============================================

ECO 1 adds the read-only register ``CAPS`` at ring address 0x13 to both
products' signed-off routed tops, as the specification's section "ECO 1"
describes. The runs below took release 1.0's and the derivative's final top
databases as they were signed off, and every layout session ran on eight
threads.

The change
----------

The patched RTL adds one arm to the ring node's read select. In the
netlist that arm is a term that is true only in the cycle that returns the
data word of a served read of 0x13:

.. code-block:: text

   caps = ring_rst_n & ring_in_valid & expect_data & serve & !serve_write
          & (serve_addr == 8'h13)
   D(ring_out_data[b]) = D_base(ring_out_data[b]) | caps   for b in {0, 4} (one lane), {1, 4} (two)

In that cycle the base's read select gives 0 for 0x13, an unmapped address,
so the OR of the term is the whole change. The stage finds each register's
data pin and walks back through its hold delay chain to the net that drives
the chain, and joins the term there. No gate of the base is removed, sized
or moved, and no register is added, so the scan chains and the clock tree
stay as they were.

.. list-table::
   :header-rows: 1

   * - cell
     - type
     - inputs (one lane; two lanes the same registers)
   * - ``eco1_addr_ones``
     - NOR3x1
     - ``serve_addr[0]``, ``[1]``, ``[4]`` inverted outputs
   * - ``eco1_addr_zeros``
     - AND5x1
     - ``serve_addr[2]``, ``[3]``, ``[5]``, ``[6]``, ``[7]`` inverted outputs
   * - ``eco1_request``
     - NOR2x1
     - ``serve`` and ``expect_data`` inverted outputs
   * - ``eco1_access``
     - AND3x1
     - ``serve_write`` inverted output, ``ring_in_valid`` and ``ring_rst_n``
       at their buffered nets in the ring node (``net5333``, ``net5292``;
       two lanes ``net5396``, ``net1374``)
   * - ``eco1_caps``
     - AND4x1
     - the four above
   * - ``eco1_caps_delay``
     - HB4xp67
     - ``eco1_caps``
   * - ``eco1_data0``, ``eco1_data4`` (two lanes ``eco1_data1``, ``eco1_data4``)
     - OR2x2
     - the delayed term and the net ahead of the bit's chain: ``_05254_``
       (AO32, 9 delay cells) and ``_05304_`` (AO21, 11); two lanes
       ``_05447_`` (AO32, 10) and ``_05476_`` (INV, 8)

The 23 changed nets are the eight new ones (``eco1_*_y``), the two nets
ahead of the chains, and the 13 nets that gained a pin: the inverted outputs
of ``serve_addr[0]`` to ``[7]``, ``serve``, ``serve_write`` and
``expect_data`` (``_01135_`` to ``_01142_``, ``_01228_``, ``_01227_``,
``_01226_``; two lanes ``_01182_`` to ``_01189_``, ``_01275_``,
``_01274_``, ``_01273_``) and the two input nets above. Each list is written
by the stage to ``build/LEVEL/eco_cells.txt`` and ``eco_nets.txt``.

The area round the ring node's registers is full, so the legalizer put the
gates in the nearest free sites, 6 to 13 um from their targets at one lane
(at about (95, 177) um) and 6 to 19 um at two (about (104, 183) um). Every
start cell was locked. The fill of the rows was taken out for the edit and
put back by the top's final stage, which gives every gap that no new cell
took the same filler cells under the same names. Where the new cells stand,
29 fillers of the base are gone and two (one at two lanes) became narrower
under their names. Every other one of the base's 600,217 components (652,953
at two lanes) is in the final DEF with its cell, place and orientation.

The changed nets were routed on M2 to M5 in a session that read the edit's
DEF and turned the wires of the other 20,487 nets into special wiring of
the same shapes, with keep-outs that carry the clock trees' non-default
spacing (from E05). The router closed with no violation, and the routes
were spliced into the edit's DEF by ``flow/srad_top/eco1_splice.py``, which
refuses a net whose pins differ.

Trials
------

E01 was the first trial on both tops, with seven gates and no delay cell.
``[frozen]`` passed with ``cells_added`` 7 and ``nets_rerouted`` 22, and
equivalence proved the ECO'd netlist equal to the resynthesised patched RTL
(2,838 registers). The flow's own timing of the new arm gave the one-lane
top +44.6 ps of hold at FF, but the derivative's ``ring_out_data[4]``, whose
chain is eight cells behind an inverter, only +6.2 ps::

   u_ring_node.serve_addr[4]$_DFFE_PP_/QN    131.4
   eco1_addr_ones/Y  eco1_caps/Y  eco1_data4/Y    180.0
   hold1799 ... hold7811 (8 delay cells)       400.1 data arrival
   clock 109.6 + uncertainty 300.0 - CRPR 10.7 - hold 5.0 = 393.9 required
   slack 6.2 (MET)

That is under the 15 ps that the top's flow keeps in hand for hold, so the
stage got a delay cell of its own on the term (E02). Hold of the new arm at
FF then read +75.2 ps at one lane and +40.8 ps at two, in both modes; setup
at SS kept over 3.2 ns.

E02 ran the whole sign-off of ``srad_top_eco1`` in the working build. 29
checks passed, among them equivalence, ``[frozen]`` (14 of 14, 0 changes to
ports, pins, pin order, outline, placement, clock tree and M6 to M9 with
V5 to V8), slack (36 of 36), DRC, LVS, IR drop and the gate-level bench.
Four failed:

.. list-table::
   :header-rows: 1

   * - check
     - what it said
     - cause and fix
   * - grid
     - ``1148376 supply pins are on no net of their kind``
     - The database made from the spliced DEF had no supply rules, since a
       DEF does not carry them, so the final stage's fill was never tied.
       The edit now writes the base's rules and the database stage adds
       them; grid then passed 9 of 9.
   * - faults
     - ``caps_lanes: no item of bench went from pass to fail``
     - The bench patch was not yet in. With it the bench reads ``CAPS``.
   * - levels
     - ``srad_iter: no run of its own has judged this GDS``
     - The partition had not been signed off in that build. ``make
       signoff`` signs it off first.
   * - record
     - ``runs/signoff.csv has no row for srad_top_eco1``
     - The ECO's figures are recorded by the run with ``--record``.

The patched bench was seen to fail on the unpatched ring node (sign-off's
bench check of the ECO configuration with the ring node's copy put back to
the frozen file, at one lane)::

   FAIL  bench        11 of 16 items passed, 100 s
     fail run/test=workload: BENCH FAIL CAPS read 0x0000, expected 0x0011 in mid-traffic (input volume 3 beat 3, output volume 1 beat 256)
     fail run/test=reset_clk: BENCH FAIL CAPS read 0x0000, expected 0x0011 after the first reset
     fail run/test=reset_ring: BENCH FAIL CAPS read 0x0000, expected 0x0011 after the first reset
     fail run/test=reset_both,seed=3: BENCH FAIL CAPS read 0x0000, expected 0x0011 after the first reset
     fail run/test=limits: BENCH FAIL CAPS read 0x0000, expected 0x0011 after a write of ffff with the output at volume 1 beat 58

In Verilator runs of the bench alone, the patched bench failed the same five
runs at two lanes on the unpatched ring node, on an arm with its fields
swapped (``CAPS read 0x0021, expected 0x0012``) and on one with a wrong lane
field (``CAPS read 0x0012, expected 0x0011``), and the frozen bench passed
all twelve runs on the patched ring node at both lane counts. It never
addresses 0x13.

Sign-off of release 1.0 with ECO 1 (E03)
----------------------------------------

E03 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
458b9b6, beside the locked limits, with an empty ``build/`` and an empty
``HOME``. It rebuilt release 1.0 from the committed files, signed off both
of its levels, ran the project's own checks and the level check, then built
ECO 1 on the top and signed it off, in 108 minutes::

   SIGNOFF PASS srad_iter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS srad_top: 31 passed; not applicable: frozen, antenna, record
   levels: PASS
   SIGNOFF PASS srad_top_eco1: 32 passed; not applicable: antenna, record
   eco_drc_windows: PASS all 4 windows of the ECO were checked

Release 1.0's final DEF, netlist and GDS of both levels in that clone have
the checksums of its signed-off runs I19 and T-H13 (2a7cc2181b2fac8b and
44674da77ce706a6 for the DEFs, e21bafea063cd503 and 5b4536fde57d4794 for
the netlists, 6c8c8c5812248587 and 7419fc1ddbe2f22f for the GDS), and
``--record`` rewrote none of release 1.0's rows of ``runs/signoff.csv``. The
ECO'd top's files are the same in the clone and in the working build (DEF
ede8424ab5f5b8fe, netlist 55d1f446bd0534d0, GDS 2977b274f421fc2a).

``srad_top_eco1`` in that run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``frozen``
     - 14 of 14: ports, pins, pin order, outline, placement, clock tree and
       M6 to M9, V5 to V8 unchanged; ``cells_added`` 8, ``cells_removed`` 0,
       ``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 23, within
       the goals
   * - ``equiv``
     - 6 of 6 against the resynthesised patched RTL: 87 outputs, 2,838
       registers' next states, clocks, resets and 1,052 macro inputs
   * - ``slack``
     - 36 of 36; setup +127.7 ps at SS, hold +15.9 ps at FF in both modes,
       as the base top (its worst hold path is not on the new arm)
   * - ``bench``, ``gatesim``
     - 16 of 16 and 24 of 24, with ``CAPS`` read as 0x0011 in the five runs;
       0.996 voxels a cycle, worst plane 38 stall cycles
   * - ``mutants``
     - 2 of 2 bars; survivors 6, 12 and 26, release 1.0's top survivors
   * - ``faults``
     - 7 of 7, ``caps_lanes`` among them
   * - ``drc``, ``lvs``, ``grid``, ``ir``
     - DRC on 218 of 1,089 windows with no violation, the four windows of
       the ECO among them; LVS 7 of 7; grid 9 of 9; ``VDD_SRAD`` drop
       1.676%, as the base
   * - ``levels``
     - 1 of 1, with the partition's own run of the same GDS and RTL

The hold of the new arm itself is not among the reported worst paths. The
flow's own timing of the new arm on its extraction
(``make srad_top-eco1-timing``) gives +75.2 ps at FF and +397.8 ps at SS in
both modes, from ``expect_data`` to ``ring_out_data[0]``.

The project's own checks on the ECO'd netlist and database passed:

.. code-block:: text

   upf power/srad_top.upf: PASS
   power_cycle netlist: PASS (518 s): 66024 cycles, two power cycles, 4096 beats matched after each
   scan_shift iter: PASS (2 s): 8 chains of srad_iter, 1436 cycles
   scan_shift top: PASS (3 s): 37 chains of srad_top, 1436 cycles, pm_rail_en held at 1
   reset_x rtl: PASS (1 s): 4 runs
   reset_x netlist: PASS (4 s): 4 runs
   levels: PASS

The last step, the hand-off of the ECO'd top, failed: ``views.tcl`` opened
``power/srad_top_eco1.bumps.csv``, a bump list that does not exist. Commit
6cf8fdf gave the ECO's settings its base product's bump list, and ``make
handoff`` in the same clone at that commit then wrote the ECO'd top's views
and read them back (``readback of build/handoff_eco1/srad_top: all 17 checks
passed``, six hand-off SDCs passing, 31 files in the manifest).

Sign-off of the derivative with ECO 1 (E04)
-------------------------------------------

E04 started ``make signoff-x2 SIGNOFF_ARGS=--record`` in a fresh clone of
commit 85a7aac, beside the locked limits and with an empty ``build/``. It
signed off the derivative's levels again, and was then stopped before its
own checks, to leave time for the ECO, and ``make signoff-eco1-x2
SIGNOFF_ARGS=--record`` ran in the same clone::

   SIGNOFF PASS srad_iter_x2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS srad_top_x2: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF FAIL srad_top_x2_eco1 (not signed off): 31 passed; failed: faults; not applicable: antenna, record
   eco_drc_windows: PASS all 10 windows of the ECO were checked

The derivative's final DEF, netlist and GDS of both levels kept release
1.1's checksums (03533326cc82eb13, 8928ccc421aef061, 9ce630edf2327631 for
the partition, 004b386091eb7d76, a1f85eab61a67cdf, 9af2bf25f721d8a4 for the
top), and the ECO'd top's DEF and netlist are those of the working build
(de4a3084afd7b135, 9009c04b04b823ae).

In ``srad_top_x2_eco1``, ``[frozen]`` passed 14 of 14 with the same figures
as at one lane (8 cells added, 23 nets rerouted, nothing removed, resized or
moved), equivalence 6 of 6, slack 36 of 36 (setup +83.5 ps at SS, hold
+14.8 ps at FF, as the base), bench and gate-level bench with ``CAPS`` read
as 0x0012 (1.96 voxels a cycle, 22 stall cycles), mutants 2 of 2
(survivors 6, 13 and 26, the base's), DRC on 260 of 1,296 windows with no
violation and all ten windows of the ECO among them, LVS, grid and IR drop
(``VDD_SRAD`` 1.919%, as the base). The fault ``caps_swapped`` was caught.

``faults`` failed 5 of 7: the two faults of the level check
(``flat_hold_miss`` and ``boundary_hold_better``) were in error because the
level check fails on the clean copy::

   levels boundary/shift_FF: FAIL views against flat nearest to the bound -2.7 ps (u_iter2/scan_out[7] hold, at most 2.7), inputs under the partition's budget: none
   levels: FAIL (1: boundary/shift_FF)

The base derivative passed this comparison at 2.7 ps, within the bound. The
flat timing itself passed (hold +10.0 ps at FF in both modes), and so did
the boundary comparison in ``func`` mode. Why the ECO'd top's comparison of
that scan output moved is not found; the ECO's nets are in the ring node
and none reaches ``u_iter2``. The boundary tables (hold slack of the pin in
ps, through the view and flat) show a shift of half a picosecond in both,
and a difference that grew by 0.01 ps onto the bound::

   srad_top_x2       views 166.86   flat 169.55   difference 2.69
   srad_top_x2_eco1  views 166.34   flat 169.04   difference 2.70

The derivative's own checks on the ECO'd netlist were still running when
E04 was stopped, and are not reported.

The cause: the ECO route broke the clock tree's spacing (E05)
-------------------------------------------------------------

The paths through ``u_iter2/scan_out[7]`` at FF in ``shift`` mode were
reported in full on E04's base and ECO'd tops, through the views and flat
(``report_checks -through`` after the setup of
``flow/srad_top/boundary.tcl``). Launch and data arrival were the same within
0.001 ps. What moved was the end: the output budget of
``scan_out[28]`` counts from the top register nearest the mean clock
arrival (``at_mean_arrival``), and that register changed, from
``u_stage_out.gather[4][8]`` (required time 224.071 ps) to
``u_stats.sum_acc[24]`` (224.589 ps). Both hold and setup slack of the path
fell by 0.5 ps, and the allowance of the comparison, which grows by 1% of
the slack beyond 100 ps, fell with it.

The mean moved because a clock net had changed. Of the 1,405 nets whose
capacitance differed between the two final SPEFs, the largest change off
the ECO's own nets was ``clknet_7_3__f_clk``, a net of the tree with the
non-default rule ``CTS_NDR_0`` (double spacing), from 5.38 to 6.18 fF. The
changed net ``eco1_data4_y`` ran on M4 for 12 um on the track next to that
net's M4 wire, 24 nm from it where the rule asks for 48. The route session
holds every other net as special wiring, and special wiring keeps only the
layer's own spacing, so the rule of the held clock nets was lost.

``flow/srad_top/eco1_route.tcl`` now puts a keep-out around each metal box
of every held net with a non-default rule, wide by what the rule's spacing
adds to the layer's, and after the route measures every changed net's
metal against those nets' wires and stops if any stands closer than the
rule. The router's last check also reports each held wire that stands
closer than the layer's spacing to a keep-out; those markers, which name
one held net and a keep-out and nothing else, are counted apart, and any
other marker still stops the stage.

The measurement was seen to fail once: the same session with the keep-outs
left out gave E04's route again and stopped on 12 boxes in three nets::

   _01182_ clknet_6_1_0_clk M5 gap 24 < 48
   _01187_ clknet_leaf_0_ring_clk M3 gap 18 < 36
   eco1_data4_y clknet_7_3__f_clk M4 gap 24 < 48
   eco1_route: 12 changed-net boxes closer to a net with a non-default rule than it allows

E05 ran the ECO stages again from the edit onwards in E04's clones, with the
route of commit 903a280, at both lane counts:

.. list-table::
   :header-rows: 1

   * - figure
     - one lane
     - two lanes
   * - keep-outs for non-default spacing
     - 5,374
     - 6,397
   * - router markers / of held wires beside a keep-out
     - 0 / 7,121
     - 0 / 8,532
   * - changed-net boxes closer than a held net's rule
     - 0 of 974
     - 0 of 964
   * - new arm's hold at FF / SS, both modes (``make srad_top-eco1-timing``)
     - +75.4 / +398.0 ps
     - +41.9 / +337.9 ps
   * - level check with the flow's timing (``make levels-timing-eco1``)
     - PASS
     - PASS

At two lanes the top's port references are those of the base again, and the
boundary table of ``u_iter2/scan_out[7]`` reads as the base's (views 166.86,
flat 169.55 ps). The largest change of a clock net's capacitance against
the base is now 0.16 fF, on the leaf nets ``clknet_leaf_6_ring_clk`` and
``clknet_leaf_86_clk``, which carry no non-default rule.

Two weaknesses remain and are listed here:

- The derivative's own boundary comparison of ``u_iter2/scan_out[7]`` in
  ``shift`` at FF passes with 0.005 ps to spare (a difference of 2.690 ps
  against an allowance of 2.695). The views are the pessimistic side there
  (their hold slack is the smaller), but any change that moves the top's
  mean clock arrival enough to pick another reference register can fail the
  comparison, as E04 did.
- Changed nets may still run at the layer's spacing beside clock wires that
  carry no non-default rule, such as the leaf nets above; their coupling is
  in the final extraction and in every timing check.

Release runs of both products with ECO 1 (E06, E07)
---------------------------------------------------

Both runs took a fresh clone of commit 903a280, beside the locked limits,
with an empty ``build/``, and ran one at a time. Each rebuilt its base
product from the committed files, signed off both base levels with the
release bars, ran the project's own checks and the level check, built ECO 1
on the top, signed off the ECO'd top with the release bars, checked its DRC
windows, ran the own checks and the level check on the ECO'd netlist and
database, and wrote and read back the ECO'd top's hand-off. The release
bars allow no open item and compare every recorded figure with
``runs/signoff.csv``.

E07 is ``make signoff SIGNOFF_ARGS=--release``, after E06, 94 minutes::

   SIGNOFF PASS srad_iter: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS srad_top: 32 passed; not applicable: frozen, antenna
   levels: PASS
   SIGNOFF PASS srad_top_eco1: 33 passed; not applicable: antenna
   eco_drc_windows: PASS all 4 windows of the ECO were checked
   levels: PASS
   PASS readback of build/handoff_eco1/srad_top: all 17 checks passed

Release 1.0's final DEF, netlist and GDS of both levels kept the checksums
of its signed-off runs I19 and T-H13 (2a7cc2181b2fac8b and
44674da77ce706a6, e21bafea063cd503 and 5b4536fde57d4794, 6c8c8c5812248587
and 7419fc1ddbe2f22f). The ECO'd top's final DEF is 32d958953589fe1d (the
route with keep-outs), its netlist 55d1f446bd0534d0 (that of E03) and its
GDS 78732dcb7fbbfb47. In ``srad_top_eco1``: ``[frozen]`` 14 of 14 with the
same ECO figures as at two lanes, goals 7 of 7, faults 7 of 7
(``caps_lanes`` among them), record 21 of 21, slack 36 of 36 (setup
+127.7 ps at SS, hold +15.9 ps at FF), mutants 27 of 30 and 20 of 20
(survivors 6, 12 and 26), DRC on 218 of 1,089 windows with the ECO's four
(9,17; 9,18; 10,17; 10,18) in the draw, LVS 7 of 7, grid 9 of 9, drop
``VDD_SRAD`` 1.676%, ``VSS`` 0.741%, ``VDD_AO`` 1.039%. The own checks on
the ECO'd netlist passed (power cycle 66,024 cycles with 4,096 beats
matched after each of two power cycles, 8 and 37 chains shifted, four-state
reset, UPF), and so did the level check. The new arm's hold in the flow's
timing was +75.4 ps at FF and +398.0 ps at SS in both modes. Its route put
5,374 keep-outs and left 0 of 974 changed-net boxes closer than a clock
wire's rule.

E06 is ``make signoff-x2 SIGNOFF_ARGS=--release``, 90 minutes::

   SIGNOFF PASS srad_iter_x2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS srad_top_x2: 32 passed; not applicable: frozen, antenna
   levels: PASS
   SIGNOFF PASS srad_top_x2_eco1: 33 passed; not applicable: antenna
   eco_drc_windows: PASS all 10 windows of the ECO were checked
   levels: PASS
   PASS readback of build/handoff_x2_eco1/srad_top: all 17 checks passed

The derivative's final DEF, netlist and GDS of both levels kept release
1.1's checksums (partition 03533326cc82eb13, 8928ccc421aef061,
9ce630edf2327631; top 004b386091eb7d76, a1f85eab61a67cdf,
9af2bf25f721d8a4). The ECO'd top's final DEF is a5a3cded8f095eaa (that of
E05), its netlist 9009c04b04b823ae (that of E04, since the route changed no
cell) and its GDS f7abd175c267ba6a.

``srad_top_x2_eco1`` in E06:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``frozen``
     - 14 of 14, 0 changes to ports, pins, pin order, outline, placement,
       clock tree and M6 to M9 with V5 to V8; ``cells_added`` 8,
       ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0,
       ``nets_rerouted`` 23
   * - ``goals``
     - 9 of 9, the four ECO goals at their bounds, 2 lanes, 22 stall
       cycles a plane at most, rate ratio 1.1025
   * - ``faults``
     - 7 of 7; ``caps_swapped`` caught by the bench's ``workload`` run
       (``CAPS read 0x0021, expected 0x0012 in mid-traffic``), both faults
       of the level check caught
   * - ``record``
     - 21 of 21 figures within 2% of the rows that E04 recorded
   * - ``slack``
     - 36 of 36, setup +83.5 ps at SS, hold +14.8 ps at FF, as the base
   * - ``mutants``
     - all 27 of 30 (90%), control 20 of 20; survivors 6, 13 and 26, the
       base's
   * - ``drc``, ``lvs``, ``grid``, ``ir``
     - DRC on 260 of 1,296 windows, all ten of the ECO among them (listed
       below); LVS 7 of 7; grid 9 of 9; drop ``VDD_SRAD`` 1.919%, ``VSS``
       1.040%, ``VDD_AO`` 1.436%, as the base
   * - own checks
     - UPF, power cycle of the netlists (36,422 cycles, two power cycles,
       4,096 beats matched after each), scan shift of 8 partition and 37
       top chains, four-state reset of RTL and netlists: all pass
   * - level check
     - passes; flat hold +10.0 ps at FF in both modes, the scan output's
       boundary comparison at -2.7 ps against 2.7 as in the base
   * - new arm (flow's timing)
     - hold +41.9 ps at FF and +337.9 ps at SS in both modes

Sign-off's ``routing`` check notes that it held nets with a non-default rule
to the LEF's spacing, not to their rule's; the ECO route's own measure
(``eco1_route_ndr_spacing.rpt``, 0 of 964 boxes closer than the rule)
covers that for the changed nets.

The DRC windows of the ECO at two lanes, each holding new cells or changed
wires, all in the sign-off's own draw (no further seed was needed): columns and rows 7,18; 8,18; 9,18; 10,18; 10,19; 10,20; 11,17;
11,18; 11,19 and 11,20, on a grid of 9.78 um, from (68.46, 176.04) to
(107.58, 195.60) um as the check names them.

The picture below (``make srad_top-eco1-area-picture-x2`` on E06's layout,
commit 0a2e5a5) shows the ECO's area with the metal hidden, the new cells
and the cells that the changed nets join highlighted. The block at the top
left is ``u_iter0``, on the L's west leg.

.. image:: img/srad_top_x2_eco1_area.png
   :alt: the ECO's area of the two-lane top, with the ECO's cells and the cells its nets join highlighted
