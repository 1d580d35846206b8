Partition power grid
====================

The partition's grid runs on M1 to M6 with its supply pins on the M6 straps,
where the top joins it. The figures below are the flow's own static drop
estimates, not sign-off's, and judge them against the partition's share of
0.4% of 0.7 V (2.8 mV).

Denser M5 straps (I07)
----------------------

A rough drop analysis at TT with the tool's default activity (about 90 mW),
fed at every M6 strap every 4 um as sign-off feeds a block at its pins, put
the worst drop in clusters of busy datapath cells. On the same netlist it
read 28 mV with M5 straps every 2.16 um and 14 mV with straps every 1.08 um
(average 0.66 and 0.29 mV), because the M1 and M2 rails between straps carry
most of it. Global routing of both placements ended without overflow
(2.13 M and 1.93 M tracks of resource, 13.7% and 15.2% used), so the denser
straps were kept. With the new RTL of I07 the worst drop was 19 mV at 97 mW,
with an average of 0.33 mV.

Activity of the estimate
------------------------

Repeated at ``LANES`` = 2, the estimate read 13.6 mV worst and 0.20 mV
average at 79 mW of logic. The activity propagated from the inputs reaches
over a hundred transitions a cycle at some XOR gates of the adders and
squarers (one ``XOR2x2`` at 176 uW, a 4 x 4 um window at 3.8 mW), which no
zero-delay workload can give. The drop script therefore sets an activity of
0.2 on every data net, keeps clocks at their rate, takes the SRAMs at their
stated 1.8 and 1.1 mW and the kit's sheet and cut resistances as sign-off
takes them, and solves logic and SRAMs apart. It also reports the logic
power at which the worst node reaches 2.8 mV.

Strap pitch (I10 to I13)
------------------------

The grids were compared on the placement of I13 at ``LANES`` = 1, with only
the grid rebuilt:

.. list-table::
   :header-rows: 1

   * - grid
     - activity 0.2 (29.2 mW), worst VDD / VSS, average
     - activity 0.5 (39.0 mW), worst VDD / VSS
     - propagated activity (65.4 mW), worst VDD / VSS
   * - A: M5 0.12 um every 1.08 um, M6 0.288 um every 4.32 um
     - 0.94 / 0.90 mV, 0.058 mV
     - 1.12 / 0.96 mV
     - 14.6 / 16.3 mV
   * - C: M5 0.12 um every 1.08 um, M6 0.288 um every 2.16 um (kept)
     - 0.90 / 0.82 mV, 0.040 mV
     - 0.93 / 0.86 mV
     - 13.0 / 13.5 mV
   * - E: M5 0.12 um every 0.864 um, M6 every 2.16 um
     - 1.02 / 0.75 mV, 0.030 mV
     - 1.04 / 0.77 mV
     - n/r
   * - B: M5 0.12 um every 0.72 um, M6 every 2.16 um
     - 0.83 / 0.68 mV, 0.026 mV
     - 0.85 / 0.73 mV
     - n/r

The worst nodes sit at large clock buffers, where the M1 and M2 rails
(0.018 um) and the single stacks of V2 to V4 carry the current. Denser M5
straps help there, but their via stacks block M3 and M4, and global routing
overflowed with grids B and E (I11 with 8 tracks over on M3 and M5, I12 with
12). Wider M6 straps (0.576 um) moved the worst node by under 0.1 mV.
Doubling the M6 straps (grid C) costs 0.5% of wire and 0.9% of vias, gives
the top 143 M6 supply pins in place of 72 and takes a third off the average
drop, so grid C was kept.

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - worst drop VDD / VSS (activity 0.2)
     - wire
     - vias
     - global route overflow
   * - I10
     - A
     - 1.18 / 0.88 mV
     - 120,775 um
     - 197,859
     - 0
   * - I13
     - C
     - 0.90 / 0.82 mV
     - 121,363 um
     - 199,577
     - 0
   * - I15
     - C
     - 1.03 / 0.80 mV
     - 120,911 um (sign-off)
     - 198,743 (sign-off)
     - 0

Final drop (I15)
----------------

On the final layout the estimate reads 1.03 mV (0.147%) on ``VDD_SRAD`` and
0.80 mV (0.114%) on ``VSS``, at 17.5 mW of logic and 11.2 mW of SRAM. With
the same spread of power the 2.8 mV share holds up to 47.8 mW of logic on
``VDD_SRAD`` and 61.5 mW on ``VSS``.

What was not checked
--------------------

- Sign-off's power and IR checks, which need the testbench's workload
  activity on the final netlist, were not run. Every drop figure here is the
  flow's estimate at a set activity, with SRAM power taken from the
  specification's estimates.
- The per-instance SRAM power from sign-off's power report is therefore not
  available for this record.
