Fast grade, the two-lane derivative at 1.1 GHz (F-TRADE, F-I01, F-T01 to F-T03, F-S01, F-R01)
=============================================================================================

The fast grade is built with ``PRODUCT=x2_fast``: the derivative's settings,
then ``flow/*/settings_x2_fast.tcl``, the constraints
``constraints/srad_*_x2_fast.*.sdc`` (``clk`` at 909 ps in the functional
mode) and, for the top, the RTL copies with ECO 1's patches. Every stage ran
on eight threads unless a line says otherwise. The specification's section
"Fast grade" gives the constraints, the outline and the supply that these
runs decided.

Trial on the derivative's signed-off layouts (F-TRADE)
------------------------------------------------------

Both derivative levels were rebuilt from this checkout (their final DEF,
netlist and GDS have the checksums of release 1.1, listed in the run record
of the two-lane derivative) and read before the first run of the fast grade.

Flat worst path at SS in the functional mode
  ``build/srad_top_x2/flat/func_SS.setup.txt`` gives +73.9 ps, inside the
  top's statistics unit, from ``u_stats.square3[3][0]`` to
  ``u_stats.square_sum4[24]``: its launch register and gates nearly all
  SLVT already, with the launch register's clock at 374.7 ps and the capture
  register's at 318.1 ps (40.8 ps of it given back as reconvergence
  pessimism). The top's own sign-off figure was +83.5 ps and the
  partition's +100.5 ps (run record of the two-lane derivative), so flat
  reads 9.6 ps under the top and 26.6 ps under the partition. The paths
  through partition pins had +238.0 ps. The link is no risk at 0.909 ns;
  both levels have to be closed to their offsets from flat.

Paths into the clock gates' enables
  The final stage's new report on the derivative's top: ``rst_n`` reaches
  none of the 87 inferred clock gates' enables, because the top registers
  the reset before it fans out, and ``s_axis_tvalid`` reaches
  ``clockgate$_55/ENA`` with +160.8 ps (flow's timing, slow corner).

SLVT trade on the routed partition
  ``make srad_iter-slvt-trade-x2_fast`` (four threads) times
  ``build/srad_iter_x2/final.odb`` with its extracted wires against the fast
  grade's partition constraints at SS, then lets setup repair change
  threshold voltage only (``repair_timing -sequence vt_swap``, 60 ps asked)::

    slvt_trade: before setup WNS 3.1 ps, TNS 0.0 ps, SLVT 3562 of 34463 cells (10.3%)
    slvt_trade: after setup WNS 33.7 ps, TNS 0.0 ps, SLVT 3891 of 34463 cells (11.3%)
    slvt_trade: 329 swaps for +30.6 ps (11 swaps a picosecond), margin asked 60 ps

  The repair resized 331 cells, all by threshold, and stopped where the worst
  path (``g_pass1[0].u_cv.sum_1[3]`` to ``g_pass1[0].u_cv.sum_square_2[29]``)
  was SLVT throughout. The trade on the routed partition is far cheaper than
  the 6,127 swaps for +18.5 ps measured at placement (run I06), because the
  swaps reach only the paths that bind; it also ends sooner, at +33.7 ps.
  The derivative's netlist, unchanged, would have met 0.909 ns at the
  partition by +3.1 ps before any swap.

Partition (F-I01)
-----------------

Synthesis at 0.909 ns gave 26,758 cells (7,095 flip-flops, 293 clock gates,
3,645 SLVT, 13.6%) against the derivative's 26,560 (9.5% SLVT). The
floorplan sized the core at 54% of 4,673.5 um\ :sup:`2` of scan-netlist cells
and 4,213.4 um\ :sup:`2` of macros, at the derivative's aspect ratio of 1.69:
core 98.658 x 166.860 um, die 99.198 x 167.400 um (16,606 um\ :sup:`2`). The
core is 91.35 M5 strap pitches wide, clear of the half pitch that laid a
second set of straps in run D-I01.

.. list-table::
   :header-rows: 1

   * - stage (flow's timing)
     - fast grade, 0.909 ns
     - derivative, 1.000 ns (rebuilt)
   * - placement, setup / hold at SS
     - +89.7 / +20.7 ps
     - +112.1 / +21.6 ps
   * - tree, setup SS / hold FF
     - +67.2 / +10.0 ps
     - +89.0 / +10.0 ps
   * - route, setup SS / hold FF
     - +68.6 / +8.7 ps
     - +94.1 / +7.0 ps
   * - after the ECO stage, setup SS / hold FF
     - +68.4 / +10.0 ps
     - +94.1 / +10.0 ps
   * - plane-ring read slack
     - +372.5 ps
     - +474.3 ps
   * - global-route overflow, router violations
     - 3 tracks on 3 edges, 0
     - 6 tracks on 6 edges, 0
   * - cells, SLVT
     - 34,455, 4,767 (13.8%)
     - 34,456, 3,562 (10.3%)
   * - utilisation
     - 59%
     - 59%

The flow needed no change for the partition: synthesis at the new period
moved the wall of datapath paths as a whole, and the setup repair, which
swaps no threshold (``-skip_vt_swap``), did the rest. The partition's
sign-off measured 39.5 mW on the workload (28.0 mW of cells and 11.5 mW of
SRAM) against the derivative's 36.56 mW, and a ``VDD_SRAD`` drop of 0.10%
(run F-S01 below).

Top (F-T01 to F-T03)
--------------------

F-T01 took the fast partition's views. The floorplan gave the same side,
``S`` = 352.08 um, now bound by the gap over the south leg (legs 348.84,
350.91, 320.56 and 352.08 um). The bump array is phased at 35.97 um in x and
24.42 um in y and gives every partition three ``VDD_SRAD`` bumps. Placement
met +59.3 ps, the route +69.8 ps and the ECO stage +69.4 ps, but the final
stage stopped on seven router violations of one kind::

    violation type: Metal Spacing
        srcs: net:VDD_AO obstruction:
        bbox = (178.2080, 175.2110) - (200.3520, 176.0400) on Layer M8

The partition is 0.27 um taller than the derivative's, the west channel's
row of bumps moved up by as much, and so did the mesh. A ``VDD_AO`` strap on
M8 then crossed the notch's south edge (y = 176.04 um), and the grid
generator laid a 0.75 um piece of it beside the edge, 0.83 um from the
notch, where wide metal needs 1.0 um. In the derivative the same strap lay
wholly inside the notch and was dropped. F-T02 takes such pieces out in the
grid stage (``flow/srad_top/pdn.tcl``): seven here, none in releases 1.0
and 1.1, whose final files kept their checksums.

F-T02 routed with no violation:

.. list-table::
   :header-rows: 1

   * - figure
     - F-T02, 0.909 ns
     - derivative, 1.000 ns (rebuilt)
   * - placement, setup SS
     - +59.3 ps
     - +72.3 ps
   * - tree, setup SS / hold FF
     - +12.4 / +15.0 ps
     - +74.1 / +15.0 ps
   * - route, setup SS / hold FF
     - +69.8 / +11.7 ps
     - +79.6 / +13.8 ps
   * - final, setup SS / hold FF
     - +69.4 / +15.4 ps
     - see the derivative's run record
   * - flat, setup SS / hold FF
     - +65.5 / +10.0 ps
     - +73.9 / +10.0 ps
   * - flat, links setup SS / hold FF
     - +194.2 / +30.8 ps
     - +238.0 / +29.9 ps
   * - ``s_axis_tvalid`` into a clock gate's enable
     - +89.4 ps
     - +160.8 ps
   * - cells, SLVT
     - 19,502, 627 (3.2%)
     - 19,728, 353 (1.8%)

The flat worst path is again the top's statistics unit, 3.9 ps under the
top's own figure. Through the partitions' views with sign-off's constraints
the port budgets held with room at 0.909 ns: the output stream +127.4 ps in
its 0.409 ns share, the input stream +81.7 ps, ``m_axis_tready`` +86.9 ps and
``rst_n`` +92.2 ps. The gate enable behind ``s_axis_tvalid`` has its clock
pin at 304.5 ps against 392.2 ps at the register that the budget counts
from, an offset of 87.7 ps and not the 240 ps that the plan took from an
early top, so neither cloning the gates nor ungating their registers was
needed. The tree stage's +12.4 ps is on placement estimates before the
route; the routed top is at +69.4 ps.

F-T03 gave the drop estimate at placement the fast partition's measured
39.5 mW in place of the derivative's 36.6 mW. The layout is that of F-T02
(the same final DEF):

.. list-table::
   :header-rows: 1

   * - estimate at placement
     - ``VDD_SRAD``
     - ``VDD_AO``
     - ``VSS``
   * - F-T02, 36.6 mW a partition
     - 2.10%
     - 2.46%
     - 1.50%
   * - F-T03, 39.5 mW a partition
     - 2.27%
     - 2.46%
     - 1.51%
   * - derivative, 36.6 mW (run D-T02)
     - 2.11%
     - 2.28%
     - 1.04%

The ``VDD_SRAD`` estimate stays under the 2.3% above which the grid would
have been strengthened, so the grid is the derivative's. ``VDD_AO`` and
``VSS`` read higher than the derivative's, with the top's cells at the slow
corner's default activity and 10% more clock; the sign-off figures follow.

Power by stage was not measured: sign-off's workload power is the only
power figure of the fast grade, on the final layouts.

Sign-off (F-S01)
----------------

``make signoff-x2_fast SIGNOFF_ARGS=--record`` at commit a99a0c5 (the
working tree held documents beyond it, and for the last minutes the change
of commit 7cb0cfd to the CI targets, which no step of the run uses) signed off the layouts of
F-I01 and F-T03 in 81 minutes, eight jobs, and wrote their figures into
``runs/signoff.csv`` (commit 7cb0cfd)::

    SIGNOFF PASS srad_iter_x2_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS srad_top_x2_fast: 31 passed; not applicable: frozen, antenna, record
    power_cycle netlist: PASS (303 s): 36422 cycles, two power cycles, 4096 beats matched after each
    scan_shift top: PASS (5 s): 37 chains of srad_top, 1782 cycles, pm_rail_en held at 1
    levels ir_sum/VDD_SRAD: PASS 0.104 % in the partition + 2.049 % in the top = 2.153 % at workload power (at most 2.4), 2.691 % at 1.25 times (at most 3.0)
    levels slvt: PASS 19695 of 157322 cells in the block (12.5 %, at most 35 %), 13.8 % in a partition, 3.2 % in the top
    levels slvt_partition: PASS 4767 of 34455 cells of a partition (13.8 %, at most 38 %)
    levels: PASS
    PASS readback of build/handoff_x2_fast/srad_top: all 17 checks passed

.. list-table::
   :header-rows: 1

   * - figure
     - partition ``srad_iter_x2_fast``
     - top ``srad_top_x2_fast``
   * - setup slack at SS, functional mode (0.909 ns)
     - +75.3 ps (``g_pass2[0].u_update.c_south_1[4]`` to
       ``divergence_2[19]``)
     - +74.1 ps (``u_stats.square_sum4[1]`` to ``u_stats.square_low[24]``);
       flat +65.5 ps
   * - hold slack
     - +12.7 ps (SS), +10.9 ps (TT), +9.7 ps (FF)
     - +39.2 ps (SS), +23.7 ps (TT), +12.7 ps (FF); flat +10.0 ps (FF)
   * - shift mode, setup at SS
     - +5,659 ps
     - +676.6 ps
   * - output stream, setup at SS
     - \-
     - +146.4 ps (``m_axis_tdata[26]``) in its 0.409 ns share
   * - power at TT on the measuring window
     - 39.46 mW (11.55 mW of SRAM, 4.99 mW of clock)
     - 169.7 mW in all
   * - static drop at workload power
     - ``VDD_SRAD`` 0.104%, ``VSS`` 0.107% (at most 0.2%)
     - ``VDD_SRAD`` 2.049% (at ``u_iter1``), ``VSS`` 1.124%, ``VDD_AO``
       1.520% (at most 2.2%)
   * - sustained rate
     - 1.96 voxels a cycle, worst plane 22 stall cycles
     - the same; ratio 1.1025 (at least 1); 2.16 Gvoxels a second at
       1.1 GHz
   * - cells, SLVT
     - 34,455 placed (26,751 in sign-off's count of the synthesized
       netlist), 13.8%
     - 19,502 placed, 3.2%; 157,322 in the block, 12.5%
   * - die, utilisation
     - 99.198 x 167.400 um (16,606 um\ :sup:`2`), 59.0% routed
     - L of side 352.08 um (123,960 um\ :sup:`2` square)
   * - coverage, lines / branches
     - 98.9% / 97.7%
     - 99.6% / 98.9%
   * - mutants caught, all / control
     - 28 of 30 / 18 of 20
     - 27 of 30 / 20 of 20
   * - faults (own checks on planted faults)
     - 2 of 2
     - 7 of 7, ``caps_swapped`` among them
   * - DRC
     - 0 violations in 36 of 170 windows
     - 0 violations in 260 of 1,296 windows

Against the derivative at 1.0 GHz, the partition's sign-off setup slack fell
from +100.5 to +75.3 ps and the top's from +83.5 to +74.1 ps, for 91 ps
less period; flat timing reads 8.6 ps under the top and 9.8 ps under the
partition. The partition draws 2.9 mW more (39.46 against 36.56 mW), the
whole of it in the cells, which is 12% more logic power for 10% more clock,
and the top's ``VDD_SRAD`` drop rose from 1.919% to 2.049%, 0.15 points
under its 2.2% share, as the estimate of F-T03 (2.27%, 10.8% above) gave.
The mutant survivors are those of the derivative: 6, 13 and 26 at the top
(``u_iter2``'s skid write pointer, bit 24 of ``u_clamp3``, a scan-out
gate's enable) and 6, 13, 103 and 111 at the partition.

Final files of F-S01, the layouts of release 1.3:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16 digits)
   * - ``build/srad_iter_x2_fast/final.def``, ``final.v``, ``final.gds``
     - a85f9e881ec63148, bb643ba05f9e2375, 100926ec9275f440
   * - ``build/srad_top_x2_fast/final.def``, ``final.v``, ``final.gds``
     - b53f1e8af64c9c5c, 9e5faf252b9e7d92, 4d235c442160379d

The releases built from the same checkout kept their signed-off final DEF,
netlist and GDS at every level: release 1.0 (``srad_iter``, ``srad_top``),
release 1.1 (``srad_iter_x2``, ``srad_top_x2``) and release 1.2's ECO'd tops
(``srad_top_eco1`` 32d958953589fe1d, 55d1f446bd0534d0, 78732dcb7fbbfb47 and
``srad_top_x2_eco1`` a5a3cded8f095eaa, 9009c04b04b823ae, f7abd175c267ba6a),
rebuilt in this checkout after the changes of commits 65427de and cde20c9.
Those levels were not signed off again here.

.. image:: img/srad_top_x2_fast_routed.png
   :alt: routed top of the fast grade

Release run (F-R01)
-------------------

In a fresh clone of commit 7cb0cfd, beside the locked limits, with an empty
``build/`` and an empty ``HOME``, ``make signoff-x2_fast
SIGNOFF_ARGS=--release`` rebuilt both fast levels from the committed files,
signed them off with the release bars (no open item, every recorded figure
compared with ``runs/signoff.csv``) and ran the own checks, the level check
and the hand-off. It took 104 minutes on eight jobs, with a CI run beside it
for its first 30::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS srad_iter_x2_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       7 of 7 items passed, 1765 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS srad_top_x2_fast: 32 passed; not applicable: frozen, antenna
    power_cycle netlist: PASS (272 s): 36422 cycles, two power cycles, 4096 beats matched after each
    scan_shift top: PASS (3 s): 37 chains of srad_top, 1782 cycles, pm_rail_en held at 1
    levels: PASS
    PASS readback of build/handoff_x2_fast/srad_top: all 17 checks passed

The release bars found nothing to fix. The final DEF, netlist and GDS of
both levels in the clone have the checksums of F-S01 listed above.
