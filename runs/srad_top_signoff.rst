Top sign-off, first whole runs (T-H11)
======================================

The top was taken through the whole sign-off for the first time, every check
in both modes, on the layout of ``make srad_top`` with the partition views of
run I17. Until then the top's DRC, LVS, power, IR drop, gate-level
simulation, coverage, equivalence and level checks had never been run.

First run
---------

30 checks passed. The only failure was the record check, since
``runs/signoff.csv`` had no row for the top yet::

    PASS  ir           3 of 3 items passed, 522 s
            note: static, with ideal supplies: VDD_AO at the 42 points of
            power.sources; VDD_SRAD at the 48 points of power.sources; VSS at
            the 135 points of power.sources
    PASS  gatesim      22 of 22 items passed, 694 s
    PASS  mutants      2 of 2 items passed, 1327 s
    PASS  drc          3 of 3 items passed, 1404 s
            note: the deck ran on 218 of the die's 1089 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL srad_top (not signed off): 30 passed; failed: record

The drop was judged with the bump array's feed points as the only sources,
several on the M9 straps under each pad (DR-9, DR-10), and each partition
counted with the power of its own run. The own check across the levels
(``make levels``) adds the partition's drop to the top's. The table gives
the first run, which took power over the whole workload run (24.47 mW a
partition), and the last, which took it over the workload's measuring window
(27.76 mW a partition, 121.6 mW in all):

.. list-table::
   :header-rows: 1

   * - rail
     - partition, first / last
     - top (limit 2.0%), first / last
     - sum (limit 2.4%), last
     - sum at 1.25 times the power (limit 3%), last
   * - ``VDD_SRAD``
     - 0.082% / 0.085%
     - 1.479% / 1.678%
     - 1.762%
     - 2.203%
   * - ``VSS``
     - 0.081% / 0.090%
     - 0.655% / 0.742%
     - 0.832%
     - 1.040%
   * - ``VDD_AO``
     - \-
     - 1.078% / 1.120%
     - 1.120%
     - 1.400%

The worst ``VDD_SRAD`` drop lies at ``u_iter0`` (46.4, 246.5 um), the
partition farthest up the west leg, and the worst ``VDD_AO`` drop at a hold
buffer in the output strip (309.2, 113.1 um).

Last run
--------

After the testbench's two new tests (commit 4922ef3) and the measuring
window for power (commit 9b392c8), ``make signoff SIGNOFF_ARGS=--record``
ran both levels whole, then the own checks and the level check::

    PASS  ir           3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 218 of the die's 1089 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS srad_top: 30 passed; not applicable: frozen, antenna, faults, record
    power_cycle netlist: PASS (164 s): 66024 cycles, two power cycles, 4096 beats matched after each
    scan_shift top: PASS (2 s): 37 chains of srad_top, 1436 cycles, pm_rail_en held at 1
    levels: PASS

Mutants at the top: 27 of 30 over all modules and 19 of 20 in control logic
(18 of 20 in the first run, before the power-down sweep of the testbench).
Coverage: 99.6% of lines and 98.9% of branches.

.. list-table::
   :header-rows: 1

   * - survivor
     - mutant
     - why no test reaches it
   * - 6
     - ``u_iter2``'s link receiver toggles its skid entry no more
     - it acts only after an odd number of skid writes, and a receiver
       refuses only a plane's first beat while the sender always offers the
       next one, so each refusal leaves exactly two beats in the skid
   * - 12
     - bit 24 of ``u_clamp3`` always open
     - output staging reads that voxel bit only under a valid that passes
       the same clamp, which is 0 whenever the bit would differ
   * - 26
     - a scan-out gate's enable inverted
     - the gate's input is tied to 0 in the RTL until the layout stitches
       the chain, so the output is 0 either way. A check of the chain there
       would fail on the RTL, and one that it stays 0 while shifting would
       fail on the routed netlists.
   * - 106
     - the base-scale select of input staging inverted
     - it matters only if a volume's schedule starts after the measured
       scale has changed, and the next header is taken as soon as
       ``u_iter0`` accepts its first beat, long before that

Flat timing of both routed levels (``make srad_top-flat``) met every mode
and corner. The thinnest figure is hold at FF, +0.6 ps, on the scan inputs
into the partitions' first scan flip-flops, where the partitions' trees are
about 34 ps later than the top's port reference. The top's final timing
report in the flow gives that path +13.6 ps through the partition's view. Of the 13 ps between
the two, 5.6 ps lie in the port reference itself. The constraints count the
ports' delays from a pin at the mean clock arrival of the registers, and the
flat run, with the partitions' own registers in view, puts that reference at
186.8 ps against 192.4 ps in the top's run. The remaining 7 ps lie between
the view's hold arc at the partition's pin and the flat path through the
partition's scan-input buffer to the flip-flop. Each partition's mean
register latency lies within 12.2 ps of the top's at SS and within 4.9 ps at
FF. SLVT is 9.0% of the block's 110,010 cells.

What stayed open: the four survivors above. DRC ran on 218 of the top's 1,089 windows,
as the command chooses, and LVS traced the partitions to their pins only,
since each partition has its own LVS. The top's timing in sign-off reads the
partitions through their Liberty views, so the flat run is the one that sees
paths inside them.
