Two-lane derivative (D-I01, D-I02, D-T01, D-T02)
================================================

The derivative was built from the release 1.0 flow with ``PRODUCT=x2``,
which defines ``SRAD_LANES=2`` and adds ``flow/*/settings_x2.tcl``. Every
stage ran on eight threads. The specification's section "Two-lane
derivative" gives the outline and the bump plan that these runs decided.

Package change and release 1.0
------------------------------

``srad_pkg`` now takes ``LANES`` from ``SRAD_LANES`` (default 1). Release
1.0 was rebuilt in the working checkout from the changed package and the
changed flow scripts, all 47 stages from synthesis on, and its final files
were compared with those of the clean-checkout run I19 and T-H13:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16 digits), I19 and T-H13
     - after the rebuild
   * - ``build/srad_iter/final.def``
     - 2a7cc2181b2fac8b
     - 2a7cc2181b2fac8b
   * - ``build/srad_top/final.def``
     - 44674da77ce706a6
     - 44674da77ce706a6
   * - ``build/srad_iter/final.v``
     - e21bafea063cd503
     - e21bafea063cd503
   * - ``build/srad_top/final.v``
     - 5b4536fde57d4794
     - 5b4536fde57d4794
   * - ``build/srad_iter/final.gds``, ``build/srad_top/final.gds``
     - 6c8c8c5812248587, 7419fc1ddbe2f22f
     - the same

The equivalence stage of the rebuild proved the partition's final netlist
equal to the changed RTL (``EQUIVALENT``), and the committed bump list and
power sources of release 1.0 equal the rebuilt ones. The top's netlist is
compared with the changed RTL by sign-off's ``rtl`` and ``equiv`` checks in
the release run of the changed checkout.

Partition: M5 straps over the east macros (D-I01, D-I02)
--------------------------------------------------------

Synthesis gave 26,560 cells (7,095 flip-flops, 293 clock gates, 9.5% SLVT),
as the first synthesis at ``LANES`` = 2 had. The floorplan sized the core at
54% of 4,647.5 um\ :sup:`2` of cells and 4,213.4 um\ :sup:`2` of macros. The
aspect ratio of 1.68 came from the L (the south leg and the gap over it bind
together at a partition about 99 um wide). Placement met timing with room:
setup +109.4 ps and hold +19.1 ps at SS with scan flip-flops, clock gates,
5% OCV and the 30 ps uncertainty.

D-I01 routed with setup +75.5 ps, but the final stage stopped on ten router
violations, all of one kind::

    violation type: Metal Spacing
        srcs: net:VDD_SRAD net:VSS
        bbox = (93.3360, 0.5170) - (93.3600, 166.3040) on Layer M5

The core was 98.82 um wide, exactly 91.5 pitches of the M5 straps. The grid
generator laid the regular straps up to x = 93.28 um and a second set,
0.432 um to the west of the regular one, from x = 93.42 um to the core's
east edge, so each pair stood 24 nm apart over the east macros. Aspect
ratios of 1.66, 1.67, 1.69 and 1.70 gave no such pair. D-I02 takes 1.69,
whose core (98.550 x 166.590 um) gives the same side of the L.

.. list-table::
   :header-rows: 1

   * - figure
     - D-I01 (1.68)
     - D-I02 (1.69)
   * - die
     - 98.820 x 168.750 um
     - 99.090 x 167.130 um
   * - setup WNS, place / route (SS)
     - +109.4 / +75.5 ps
     - +112.1 / +94.1 ps
   * - hold WNS after the ECO stage (FF)
     - +10.2 ps
     - +10.0 ps
   * - router violations
     - 10
     - 0
   * - plane-ring read slack
     - +480.7 ps
     - +474.3 ps

Top: bumps and supply (D-T01, D-T02)
------------------------------------

With the new partition the floorplan gave ``S`` = 352.08 um. The bump script
first ran with release 1.0's rule (a column over the output strip and over
as many channels of the south leg as possible). A partition and a channel
now span 111.0 um, more than two pitches, and a model of the script over
partition widths of 85 to 106 um showed the trade:

.. list-table::
   :header-rows: 1

   * - core width
     - side ``S``
     - columns over strip, channel 2-3, channel 1-2
     - ``VDD_SRAD`` bumps over ``u_iter0`` to ``u_iter3``
   * - 88.0 um
     - 390.96 um
     - yes, yes, yes
     - 2, 2, 2, 2
   * - 94.0 um
     - 367.20 um
     - yes, yes, yes
     - 3, 3, 2, 3
   * - 98.5 um
     - 352.08 um
     - yes, yes, no
     - 3, 3, 3, 2
   * - 98.5 um, phased on the strip alone
     - 352.08 um
     - yes, no, no
     - 3, 3, 3, 3

No phase at any width up to 94 um gave every partition three supply bumps,
and keeping all three columns costs 15 um or more of the side. The
derivative therefore phases the array on the output strip alone and lets the
channels take ``VDD_AO`` from the mesh. The bump script now reports the
column over each band and refuses fewer than three ``VDD_SRAD`` bumps over a
partition.

The placement stage was given a drop estimate of all three rails, with the
partitions at their workload power (36.6 mW, from the partition's sign-off
in D-I02). On release 1.0 the same estimate read ``VDD_SRAD`` at 1.73%,
against 1.676% at sign-off:

.. list-table::
   :header-rows: 1

   * - estimate at placement
     - ``VDD_SRAD``
     - ``VDD_AO``
     - ``VSS``
   * - release 1.0 (27.7 mW a partition)
     - 1.73%
     - 1.66%
     - 1.42%
   * - derivative, 35.1 mW a partition (expected)
     - 2.02%
     - 2.28%
     - 1.04%
   * - derivative, mesh of 2.0 um straps at a 12 um period (dropped)
     - 1.97%
     - 2.42%
     - 1.23%
   * - derivative, 36.6 mW a partition (D-T02)
     - 2.11%
     - 2.28%
     - 1.04%

Straps of 2.0 um at the 10 um period read lower (1.54% ``VDD_SRAD``), but
the deck wants 1.0 um between straps of 1 um and more, which leaves 1.5 um
as the widest strap there. The ``VDD_AO`` estimate reads high because the
top's cells are taken at the slow corner's default activity. At the clamp
banks it stays low: 0.20% at ``u_clamp1`` by the elbow, 0.80% at
``u_clamp3`` by the output strip. The worst ``VDD_AO`` point lies at the
north end of the inner strip.

The top then placed with setup +72.3 ps, routed without violations, and
flat timing across both levels gave +73.9 ps of setup at SS and +10.0 ps of
hold at FF, with the links between partitions at +238.0 ps of setup and
+29.9 ps of hold.

Sign-off
--------

The first whole runs of both derivative levels passed every check but two.
The partition's planted faults failed on the clean copy: under ``make
signoff-x2`` the outer make had exported release 1.0's netlist paths, which
the check's own make took from the environment. ``tests/tests.mk`` no longer
takes them from there. The record check has no figures before a run with
``--record``, and the top's level check failed only on the partition's
verdict.

After ``make signoff-x2 SIGNOFF_ARGS=--record`` at commit 269612c, both
levels gave ``SIGNOFF PASS`` in 42 minutes, with every own check, the level
check and the hand-off read-back passing::

    SIGNOFF PASS srad_iter_x2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS srad_top_x2: 31 passed; not applicable: frozen, antenna, record
    power_cycle netlist: PASS (235 s): 36422 cycles, two power cycles, 4096 beats matched after each
    scan_shift top: PASS (3 s): 37 chains of srad_top, 1782 cycles, pm_rail_en held at 1
    reset_x netlist: PASS (3 s): 4 runs
    levels ir_sum/VDD_SRAD: PASS 0.090 % in the partition + 1.919 % in the top = 2.009 % at workload power (at most 2.4), 2.511 % at 1.25 times (at most 3.0)
    levels flat/func_FF: PASS setup +295.1 ps, hold +10.0 ps, across partition edges setup +462.0 ps and hold +29.9 ps
    levels slvt: PASS 14601 of 157552 cells in the block (9.3 %, at most 35 %), 10.3 % in a partition, 1.8 % in the top
    PASS readback of build/handoff_x2/srad_top: all 17 checks passed

.. list-table::
   :header-rows: 1

   * - figure
     - partition (D-I02)
     - top (D-T02)
   * - setup slack, SS
     - +100.5 ps
     - +83.5 ps (flat +73.9 ps)
   * - hold slack
     - +16.3 ps (SS), +14.6 ps (TT), +9.4 ps (FF)
     - +14.8 ps (FF) (flat +10.0 ps)
   * - power at TT, measuring window
     - 36.56 mW (11.53 mW of SRAM)
     - 157.7 mW in all
   * - static drop at workload power
     - ``VDD_SRAD`` 0.090%, ``VSS`` 0.073% (at most 0.2%)
     - ``VDD_SRAD`` 1.919%, ``VSS`` 1.040%, ``VDD_AO`` 1.436% (at most 2.2%)
   * - cells placed
     - 34,456 (26,553 in sign-off's count of the synthesized netlist)
     - 19,728, 157,552 in the block
   * - utilisation
     - 59.0% routed
     - \-
   * - coverage, lines / branches
     - 98.9% / 97.7%
     - 99.6% / 98.9%
   * - mutants caught, all / control
     - 28 of 30 / 18 of 20
     - 27 of 30 / 20 of 20
   * - faults (own checks on planted faults)
     - 2 of 2
     - 6 of 6

The sign-off's worst ``VDD_SRAD`` point is ``u_iter1``, as in the placement
estimate, which read 2.11% against sign-off's 1.919%.

The mutant survivors are the same mutants as release 1.0's, under other draw
numbers: 6, 13 and 26 at the top (the skid write pointer of ``u_iter2``'s
receiver, bit 24 of ``u_clamp3`` held open, a scan-out gate's enable), and
6, 13, 103 and 111 at the partition (``beat == 0`` in the beat plan, the
write enable of conductance macro 1, the reset values of ``u_ctrl.row`` and
``u_cond_ring.fc_pass2``). The next section reviews them at two lanes.

Mutant survivors at two lanes
-----------------------------

``tests/probes/run.sh LANES FOLDER`` builds the locked bench on the RTL at
the given lane count with ``tests/probes/survivors_probe.sv`` bound into it,
runs the twelve bench runs and prints, for each link receiver, the beats
pushed into its skid buffer (runs, odd runs, most between two resets) and,
for each conductance ring, the reads of macro 1 and the reads of an address
already read since its last write. The probe asserts nothing about the
design. It was seen to fail when the cell models were left out of its build
and when a run failed, and to count 2,485 such repeated reads a partition
on the ``single`` run when the beat plan's ``read`` was made true at every
beat but the first (a scratch copy of the RTL; the bench still passed that
run).

.. list-table::
   :header-rows: 1

   * - survivor
     - finding at two lanes
   * - 13 (partition), write enable of conductance macro 1 stuck at 1
     - The macro's model returns the old word on a write, so the mutant
       changes data only where an address is read again before its next
       write. The probe counted 1,608 to 10,912 reads of macro 1 a
       partition a run and no such repeated read in any partition or run,
       none while the pipeline stood. The reason of release 1.0 holds.
   * - 6 (partition), ``beat == 0`` inverted in the beat plan
     - At beat 0 the term is redundant at two lanes too: the beat's last
       voxel is x = 1 in word 0, and the word before x = 0 wraps to 7, so
       ``word != before_word`` already asks for the read. The inversion
       adds reads at the other beats, of the word that the register already
       holds (the scratch run above, where the same change in both beat
       plans passed the ``single`` run).
   * - 103 and 111 (partition), reset values of ``u_ctrl.row`` and
       ``u_cond_ring.fc_pass2``
     - The logic does not depend on ``LANES``: each step start sets the row
       to 0 before it is read, and ``fc_pass2`` is read only with
       ``fc_valid``, which resets to 0. The reasons of release 1.0 hold.
   * - 13 (top), bit 24 of ``u_clamp3`` held open
     - Bit 24 is bit 5 of the voxels at both lane counts (the scan outputs,
       the ready, the plane count and the first flag take bits 0 to 18).
       Output staging reads it only on a transfer whose valid passes the
       same clamp. The reason of release 1.0 holds.
   * - 26 (top), a scan-out gate's enable inverted
     - Independent of ``LANES``: the gate's input is tied to 0 in the RTL
       until the layout stitches the chain. The reason of release 1.0 holds.
   * - 6 (top), ``u_iter2``'s skid write pointer
     - Not explained. The probe found runs of exactly two pushes and no odd
       run in any receiver at either lane count, as release 1.0's record
       says, but ``u_iter2``'s receiver took 20 pushes between two resets on
       the ``stall`` run at two lanes (16 at one lane), which is more than
       "a refusal at a plane's first beat" covers. A hand-made fault of that
       register in ``u_iter2`` alone (the pointer held after its first push,
       or held at 0) failed the ``stall`` run in a scratch copy of the RTL,
       with 25 bench errors and an assertion in ``u_iter2.u_ctrl``, while
       the drawn mutant, as sign-off applies it, passes the same run. The
       drawn mutant is therefore a different change from the hand-made one,
       and what it changes was not found. The survivor stays open.

DRC with further seeds
----------------------

The drc check ran with seeds 2 and 3 on the final layouts of both levels,
each in its own folder, and ``flow/check/drc_windows.py`` counted the
distinct windows of the three runs of each level. No run found a violation.

.. list-table::
   :header-rows: 1

   * - level
     - windows of the die
     - sign-off
     - seed 2, new
     - seed 3, new
     - distinct in all
   * - partition
     - 170
     - 36
     - 24
     - 13
     - 73
   * - top
     - 1,296
     - 229
     - 117
     - 110
     - 456

The other windows were not checked.

Release runs of both products
-----------------------------

In a fresh clone of commit 1baa787, beside the locked limits and with an
empty ``build/``, ``make signoff SIGNOFF_ARGS=--release`` and then ``make
signoff-x2 SIGNOFF_ARGS=--release`` ran one after the other on eight
threads. Each rebuilt its product from the committed files, applied the
release bars (every recorded figure compared with ``runs/signoff.csv``, no
open item allowed) and ran the own checks, the level check and the hand-off.
Release 1.0 took 52 minutes and the derivative 49::

    SIGNOFF PASS srad_iter: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS srad_top: 32 passed; not applicable: frozen, antenna
    power_cycle netlist: PASS (167 s): 66024 cycles, two power cycles, 4096 beats matched after each
    levels: PASS
    PASS readback of build/handoff/srad_top: all 17 checks passed

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 5 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS srad_iter_x2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       6 of 6 items passed, 375 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS srad_top_x2: 32 passed; not applicable: frozen, antenna
    power_cycle netlist: PASS (253 s): 36422 cycles, two power cycles, 4096 beats matched after each
    scan_shift top: PASS (3 s): 37 chains of srad_top, 1782 cycles, pm_rail_en held at 1
    levels slvt: PASS 14601 of 157552 cells in the block (9.3 %, at most 35 %), 10.3 % in a partition, 1.8 % in the top
    levels: PASS
    PASS readback of build/handoff_x2/srad_top: all 17 checks passed

The release bars found nothing to fix. Release 1.0's final files in the
clone have the checksums of its signed-off runs (table above). The
derivative's final files in the clone, the layouts of release 1.1:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16 digits)
   * - ``build/srad_iter_x2/final.def``, ``final.v``, ``final.gds``
     - 03533326cc82eb13, 8928ccc421aef061, 9ce630edf2327631
   * - ``build/srad_top_x2/final.def``, ``final.v``, ``final.gds``
     - 004b386091eb7d76, a1f85eab61a67cdf, 9af2bf25f721d8a4

Another fresh clone of the same commit ran ``.ci/run`` with an empty
``HOME``, and it passed in 16 minutes.
