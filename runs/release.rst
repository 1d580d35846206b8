Sign-off from a clean checkout and release 1.0 (I19, T-H13)
===========================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
6a20923 with an empty ``build/``. It rebuilt both levels from the committed
files, ran the whole sign-off of the partition and then of the top, the
project's own checks, the level check and the hand-off, in 36 minutes on
eight threads. The layouts it built are the same files as those of runs I18
and T-H12 (equal checksums of both final DEFs), so the DRC runs with other
seeds below, made on the working checkout, judged the same layouts. The
clone sat outside the folder that holds the locked limits, so its lock check
was not applicable. The release run below was made where the lock is read.

::

    SIGNOFF PASS srad_iter: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS srad_top: 30 passed; not applicable: lock, frozen, antenna, record
    upf power/srad_top.upf: PASS
    power_cycle netlist: PASS (191 s): 66024 cycles, two power cycles, 4096 beats matched after each
    scan_shift top: PASS (2 s): 37 chains of srad_top, 1436 cycles, pm_rail_en held at 1
    reset_x netlist: PASS (3 s): 4 runs
    levels flat/func_FF: PASS setup +308.9 ps, hold +10.3 ps, across partition edges setup +445.2 ps and hold +33.0 ps
    levels boundary/func_FF: PASS views against flat nearest to the bound +0.3 ps (u_iter1/in_voxels[10] hold, at most 2.0)
    levels: PASS
    PASS readback of build/handoff/srad_top: all 17 checks passed

.. list-table::
   :header-rows: 1

   * - figure
     - partition (I19)
     - top (T-H13)
   * - setup slack, SS
     - +93.2 ps
     - +127.7 ps (flat +87.7 ps)
   * - hold slack
     - +7.9 ps (TT), +8.9 ps (FF)
     - +15.9 ps (FF) (flat +10.3 ps)
   * - power at TT, measuring window
     - 27.74 mW (11.35 mW SRAM)
     - 121.6 mW in all
   * - static drop at workload power
     - ``VDD_SRAD`` 0.080%, ``VSS`` 0.083%
     - ``VDD_SRAD`` 1.676%, ``VSS`` 0.741%, ``VDD_AO`` 1.039%
   * - cells placed
     - 23,577 (18,241 synthesized)
     - 19,190, 113,498 in the block
   * - utilisation
     - 57.9% routed
     - \-
   * - coverage, lines / branches
     - 98.9% / 97.7%
     - 99.6% / 98.9%
   * - mutants caught, all / control
     - 28 of 30 / 17 of 20
     - 27 of 30 / 20 of 20
   * - faults (own checks on planted faults)
     - 2 of 2
     - 6 of 6

The levels added give static drops of 1.756% on ``VDD_SRAD``, 0.825% on
``VSS`` and 1.039% on ``VDD_AO`` (2.195%, 1.031% and 1.299% at 1.25 times the
power, against 3%). SLVT is 8.7% of the block's cells.

Mutant survivors
----------------

Each of the nine survivors of runs I17 and T-H11 got a directed test, written
from the specification. The one that reached its mutant stays in the
testbench, and the others stay listed with the test that was tried.

.. list-table::
   :header-rows: 1

   * - survivor
     - mutant
     - test tried
     - result and reason
   * - 106 (top)
     - the base-scale select of input staging inverted
     - ``handover``: each one-plane volume's ``tuser`` beat offered 112 to
       136 cycles after the last beat of the volume before, two volumes at
       each offset
     - caught. At offset 128 volume 33 lands in staging buffer 1 in the
       cycle in which the scale of volume 32 becomes known, and the mutant
       gives it the scale of volume 31. Holding ``m_axis_tready`` low across
       a volume boundary, tried first, did not reach it, because
       ``u_iter0`` takes a refused plane's first beat into its link
       register and staging sees the header taken at once.
   * - 6 (top)
     - ``u_iter2``'s link receiver keeps its skid write pointer
     - ``m_axis_tready`` in patterns of periods 3, 5 and 7 on the
       ``stall``, ``volumes`` and ``powerdown`` runs, and a probe that
       counted runs of skid writes over all runs
     - not reached. A refusal writes exactly two beats into the skid, since
       the sender always offers the next beat. Back pressure reaches the
       partitions only at a plane's first beat. The probe found no odd run
       of skid writes in any receiver.
   * - 12 (top)
     - bit 24 of ``u_clamp3`` held open
     - the same patterns, and the ``powerdown`` run, which closes the clamps
       with a beat presented
     - not reached. Output staging reads the bit only on a transfer whose
       valid passes the same clamp.
   * - 26 (top)
     - a scan-out gate's enable inverted
     - none at the ports
     - not reached. The gate's input is tied to 0 in the RTL until the
       layout stitches the chain, and the scan flush of the stitched
       netlists covers the gate.
   * - 7 (partition)
     - ``beat == 0`` inverted in the plane ring's beat plan
     - every top run on the partition's mutant build
     - not reached. The term is redundant at beat 0, and the extra reads
       return the word already held.
   * - 13 (partition)
     - write enable of conductance macro 1 stuck at 1
     - every top run, and a probe that counted reads repeated while the
       pipeline stood
     - not reached. The pipeline stands only at a plane's first beat, where
       pass 2 issues no conductance read. The probe counted none.
   * - 101 (partition)
     - ``u_ctrl.row`` resets to 1
     - every top run
     - not reached. Each step start sets the row to 0 before it is read,
       and the row is not in the register map.
   * - 107 (partition)
     - ``u_cond_ring.fc_pass2`` resets to 1
     - every top run
     - not reached. It is read only with ``fc_valid``, which resets to 0 and
       loads at the same edge.
   * - 110 (partition)
     - ``u_ctrl.tentative`` updated outside the idle state
     - every top run
     - not reached. It is read only while the step waits at the gate, where
       the value it would take equals the one of the step start.

The reasons are from analysis and probes, not proofs. The ``handover`` run
added 0.5 s to the bench, whose twelve runs take 7.8 s of simulation.

A later probe of the bench at both lane counts (run record "Two-lane
derivative", section "Mutant survivors at two lanes") found that the reason
given for survivor 6 at the top does not explain it: ``u_iter2``'s receiver
took 16 pushes between two resets on the ``stall`` run at one lane, all in
runs of two, and a hand-made fault of its write pointer failed that run. That
survivor stays open without a reason.

DRC beyond the sampled windows
------------------------------

Sign-off's DRC runs the deck on a sample of windows, which ``--seed`` draws
anew. The drc check of each level ran with seeds 2 and 3 on the final
layouts, each in its own folder (``signoff run ... --only drc --seed N``),
besides the run of the whole sign-off. ``flow/check/drc_windows.py`` counts
the distinct windows of the three runs. It tells windows apart by the
extent and shape count of their layers, so windows over the beamformer's
quadrant that hold only the same edge shapes count once.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - windows
     - new
     - violations
     - time
   * - partition
     - whole sign-off
     - 36 of 160
     - 36
     - 0
     - 442 s
   * - partition
     - seed 2
     - 36
     - 21
     - 0
     - 305 s
   * - partition
     - seed 3
     - 36
     - 10
     - 0
     - 280 s
   * - top
     - whole sign-off
     - 218 of 1,089 (200 by content)
     - 200
     - 0
     - 1,007 s
   * - top
     - seed 2
     - 218 (196)
     - 95
     - 0
     - 1,196 s
   * - top
     - seed 3
     - 218 (201)
     - 89
     - 0
     - 1,200 s

Together the runs covered 67 of the partition's 160 windows and 384
distinct windows of the top, with no violation. The markers in the rules that
stock blocks break too (38,615 to 42,814 in the partition, 217,240 to 217,761
in the top) are not judged by the command. The remaining windows were not
checked.

Hand-off
--------

``make handoff`` built the views of both levels into ``build/handoff/`` and
read them back. The top's LEF, its three Liberty views and the DEF agree
with the netlist on 254 ports, and each hand-off SDC gives every port a slack
no better than the project's constraints and at most 14.6 ps worse (the
spread between early and late latency at SS). The views and their use are in
the integration notes.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` then ran in a fresh clone of commit
38954dc, the commit that holds the record above, beside the locked limits.
It rebuilt both levels from an empty ``build/`` (the same layouts again),
applied the release bars, which compare every recorded figure with the
record and allow no open item, and ran the own checks, the level check and
the hand-off, in 35 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS srad_iter: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       6 of 6 items passed, 197 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS srad_top: 32 passed; not applicable: frozen, antenna
    power_cycle netlist: PASS (139 s): 66024 cycles, two power cycles, 4096 beats matched after each
    levels: PASS
    PASS readback of build/handoff/srad_top: all 17 checks passed

The release bars found nothing to fix. The checks that were not applicable
are so by the design: nothing is frozen by the configuration, the kit
states no antenna rule, and the partition has no committed view to hold
equal nor a hardened block of its own. No pending row exists at either
level. Two notes of the release run stay as limits: the partition's
sequential equivalence with the RTL is not a full proof (213 of 18,054
compare points rest on 20,000 random cycles), and both equivalence checks
compare with ``scan_en`` at 0 and leave the scan outputs out, which the scan
flush covers.
