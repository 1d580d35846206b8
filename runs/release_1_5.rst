Release 1.5, reset crossings and the fast grade's bump array (C-I01 to C-S08)
==============================================================================

The crossings of releases 1.0 to 1.4 took transfers from a domain that had
not been reset yet, and reloaded the status hold register under the ring
side's copy after ``rst_n``. The fault is in the RTL of the always-on top,
so every product's top was laid out again from its register-map revision,
synthesised whole, with no ECO stage. The fast grade's new top also restores
the bump array's alternation of ``VSS`` with supply. The partitions are
unchanged.

Fault and fix (C-I01, C-I02)
----------------------------

The reset-crossing check (``make check-reset-cross``) starts the top at RTL
from random two-state values and applies each reset alone, the other one 0
to 30 ``ring_clk`` cycles later, and ``rst_n`` in each ``clk`` cycle of a
status transfer. On the released RTL (C-I01) 7 of its 17 runs failed, at one
lane and at two:

.. code-block:: text

   reset_cross:   58.0 ns  FAIL committed set FIXED_SCALE 1 PLANES 235 STEP 176 ...
   reset_cross: 75632.5 ns  FAIL volume without commit: output incomplete ...
   reset_cross: 46905.0 ns  FAIL STATUS reads 000e: FRAME_ERR 1 ABANDONED 1, expected 0 and 0
   reset_cross: 1125155.0 ns  FAIL 10 of 35 reset points failed, at transfer cycles 13 to 22

At transfer cycles 19 to 22 the hold register was reloaded after the ring
side's synchroniser had taken the acknowledge and before its copy. At cycles
13 to 18 the reset left the two sides out of step, and the ring side then
copied each word 7.5 ns after it was loaded.

Each side of ``srad_cfg_sync`` now runs a clear handshake with the other
after its own reset, and the status side loads its hold register only at an
acknowledge that follows a request seen low. With that alone, 1 of 40
random starts of the ``ring_rst_n`` case still read ``FRAME_ERR`` 1: the
``clk`` domain, not yet reset, raised a framing event 83 ns after power-on,
after the clear, and the ring side took it before ``rst_n`` came. A 16-bit
mark that ``rst_n`` writes now gates the events. With both (C-I02) the check
passed 81 runs (40 random starts of each case and the sweep) at one lane
and at two, and 33 on the fast grade's RTL. A case added after that
(``drop``: a framing error while ``ring_rst_n`` is low must not reach
``FRAME_ERR``) fails on a copy whose ``clk`` side never clears and passes on
the RTL. The check as it stands (16 random starts of each reset case, the
sweep and ``drop``) failed 13 of its 34 runs on the released
``srad_cfg_sync``, every case among them:

.. code-block:: text

   reset_cross rtl: FAIL (28 s): 13 of 34 runs failed (clk:4 clk:5 clk:7 clk:9 clk:11 clk:13 clk:14 ring:5 ring:7 ring:10 ring:13 status drop) The commit's timing at the rated clocks is unchanged (3.2 to 3.3
``ring_clk`` cycles to the ``clk`` domain, ``COMMIT_BUSY`` clear at +9,
15,600 commits on the RTL before and after).

The mutant check of release 1.0's top drew ``'!ring_clear_ack'`` stuck at 0
(the ``clk`` side never clears) as a survivor, one of four with 26 of 30
caught. The locked bench does not reach it; the ``drop`` case of the
reset-crossing check does.

Bump array of the fast grade (B-T01 to B-T03)
---------------------------------------------

Release 1.4 made the ``VSS`` bump nearest each partition's centre a fourth
``VDD_SRAD`` bump, so row B02 read ``VDD_SRAD`` at six neighbouring sites.
No phase gives a partition a fourth supply site while the array keeps a
column over the output strip and a row over the west channel: a partition of
99.74 um spans two columns and three rows, and either checkerboard puts three
supply bumps on it. The drop came from where the sites fell. With the lines
centred in their bands, the corners of ``u_iter0`` and ``u_iter1`` at the
west end of their shared channel lay 92 to 100 um from any ``VDD_SRAD``
bump, and both partitions loaded the same far bumps (29.2 and 26.5 mA at
B06_01 and B02_01, the others 12.8 to 22.3 mA).

.. list-table::
   :header-rows: 1

   * - run
     - array
     - estimate at placement, ``VDD_SRAD`` / ``VDD_AO`` / ``VSS``
     - sign-off ``ir``, top
   * - release 1.4, rebuilt; S-S01
     - centred, a fourth ``VDD_SRAD`` bump a partition
     - 2.28 / 2.71 / 1.24%
     - 1.814 / 1.434 / 1.648% (S-S01)
   * - B-T01
     - centred, alternating, three bumps a partition
     - 2.377 / 2.71 / 1.15%
     - 2.046 / 1.434 / 1.123%
   * - B-T02
     - centred, the other checkerboard
     - 2.28 / 1.52 / 1.52%
     - not run
   * - B-T03
     - phase and checkerboard of least mean distance to a ``VDD_SRAD`` bump
     - 2.06 / 1.86 / 1.59%
     - 2.027 / 1.056 / 1.074%

B-T01 already met the 2.2% share at sign-off, but its estimate stood over
the flow's trigger of 2.3%. The bump stage now takes, where a product asks,
the phase in 0.5 um steps with every line at least 1 um inside its band and
the checkerboard of least mean distance from the partitions' area to their
nearest ``VDD_SRAD`` bump. For the fast grade that is 45.00 um in x and
30.00 um in y: 16 ``VSS``, 12 ``VDD_SRAD`` and 5 ``VDD_AO`` bumps, ``VSS``
alternating with supply in both directions. A sweep of 140 phases and
checkerboards gave estimates of 1.84 to 2.70%; the best lay on band edges,
hence the margin. The per-bump currents fell to 7.9 to 25.5 mA, and the worst
point moved to ``u_iter3``'s corner by the output strip. The phase cost the
top 9 ps of setup in the flow (+52.1 against +61.1 ps at SS); flat timing
was unchanged. B-T01 to B-T03 ran on the released RTL; releases 1.0 and the
derivative write the same bump lists and power sources as before.

Layouts and sign-off (C-T01 to C-T04, C-S01 to C-S08)
-----------------------------------------------------

Each top was built with the release's flow unchanged but for the bump stage
(C-T01 one lane, C-T02 derivative, C-T03 fast grade). Every partition came
out bit-identical to its signed-off release (final DEF, netlist and GDS:
one lane 2a7cc2181b2fac8b, e21bafea063cd503, 6c8c8c5812248587; derivative
03533326cc82eb13, 8928ccc421aef061, 9ce630edf2327631; fast grade
cc35e8ab2912c070, a446b1360b159c47, b73b1cb6e2e6c84a, the same as a build of
commit 5a8720f).

The first whole sign-off of the derivative's top (C-S01) failed ``levels``:
"srad_iter: no run of its own has judged this GDS", since the cache of
earlier sign-off reports was gone and only a partial partition run
(``placement``, ``ir``) stood. Every other check up to ``goals`` had passed
(mutants 26 of 30 and 20 of 20); the run was stopped there. Each partition
was then signed off whole again before its top.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - result
   * - C-S02
     - ``srad_iter_x2``
     - ``SIGNOFF PASS``, 30 checks, figures as recorded for release 1.1
       (setup +100.5 ps, hold +9.4 ps at FF, drop 0.090%)
   * - C-S03
     - ``srad_top_x2``, ``--record``
     - ``SIGNOFF PASS``, 31 checks: setup +92.8 ps at SS (release 1.1
       +83.5), hold +15.0 ps at FF (+14.8), ``VDD_SRAD`` 1.919%, ``VSS``
       1.041%, ``VDD_AO`` 1.443%, 157.6 mW, 19,453 cells, faults 7 of 7
       (``caps_swapped`` among them), mutants 26 of 30 and 20 of 20
   * - C-S04
     - ``srad_iter_x2_fast``, ``--record``
     - ``SIGNOFF PASS``, 29 checks, the figures of S-S01 (setup +46.5 ps,
       hold +10.1 ps at FF, drop 0.091%), none rewritten
   * - C-S05
     - ``srad_top_x2_fast``, ``--record``
     - ``SIGNOFF PASS``, 31 checks: setup +48.2 ps at SS (release 1.4
       +62.8), hold +14.7 ps at FF (+14.9), ``VDD_SRAD`` 2.027%, ``VSS``
       1.075%, ``VDD_AO`` 1.019%, 170.6 mW, 21,570 cells, faults 10 of 10,
       mutants 26 of 30 and 20 of 20
   * - C-S06
     - ``srad_iter``, ``--record``
     - ``SIGNOFF PASS``, 29 checks, the figures of I19 (setup +93.2 ps, hold
       +7.9 ps, drop 0.083%), none rewritten
   * - C-S07
     - ``srad_top``, ``--record``
     - ``SIGNOFF FAIL``, 30 checks passed, ``faults`` 5 of 7: the level
       timing check failed on the clean design, so the planted
       ``flat_hold_miss`` and ``boundary_hold_better`` could not be judged
   * - C-S08
     - ``srad_top``, ``--record``, on C-T04
     - ``SIGNOFF PASS``, 31 checks: setup +79.0 ps at SS (release 1.0
       +127.7), hold +15.2 ps at FF (+15.9), ``VDD_SRAD`` 1.676%, ``VSS``
       0.741%, ``VDD_AO`` 0.985%, 121.6 mW, 19,516 cells, faults 7 of 7
       (``caps_lanes`` among them), mutants 26 of 30 and 20 of 20

C-S07's log and the level check of its layout:

.. code-block:: text

   ERROR faults       5 of 7 items passed, 745 s
           error flat_hold_miss: the command fails without the fault: make: *** [Makefile:353: levels-timing] Error 1
   levels boundary/func_FF: FAIL views against flat nearest to the bound +0.2 ps (u_iter1/in_voxels[10] hold, at most 2.0), inputs under the partition's budget: rst_n 45.9 < 50

The one-lane top brought ``u_iter2/rst_n`` in 45.9 ps after that
partition's mean clock arrival at FF (arrival 236.3 ps, latency 190.4 ps),
under the 50 ps that the partition's constraints assume for its reset input.
Flat hold was met (+10.3 ps at FF), since the partition's own paths from the
pin have room, but the partition was signed off on the budget, and the flow's
hold repair sees only the partition's view, which the path meets. The ECO
stage now puts a delay cell (``HB2xp67``) ahead of each partition input that
the product's settings list, ``u_iter2/rst_n`` on the one-lane top and none
on the others (C-T04). The pin then arrives 70.3 ps after the partition's
clock, flat timing stayed at +72.8 ps setup and +10.3 ps hold, and the
level timing check passed.
The derivative's top, rebuilt from the changed scripts, gave C-S03's final
DEF, netlist and GDS again (3b886327d40ba863, 7219c1904ee06055,
90d30f85bb97cc6d), and the fast grade's top C-S05's (5fa0853142e42363,
58ab088276ef7ffc, 61ddf36a1c38770d).

The last lines of the tops' runs:

.. code-block:: text

   SIGNOFF PASS srad_top_x2: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF PASS srad_top_x2_fast: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF PASS srad_top: 31 passed; not applicable: frozen, antenna, record

The own checks (power intent, power cycle on the final netlists, scan shift
of both levels, four-state reset on RTL and netlists), ``CAPS`` as the bench
reads it, the level check and the hand-off with its read-back passed on each
product's layouts:

.. list-table::
   :header-rows: 1

   * - check
     - one lane
     - derivative
     - fast grade
   * - power cycle, final netlists
     - 66,024 cycles, 4,096 beats matched after each power-up
     - 36,422 cycles, the same
     - 36,422 cycles, the same
   * - ``CAPS``
     - 0x0011
     - 0x0012
     - 0x0122, and 0x0022 at the default grade
   * - drop sum, ``VDD_SRAD`` at workload power and at 1.25 times
     - 1.756%, 2.195%
     - 2.009%, 2.511%
     - 2.117%, 2.647%
   * - flat timing, setup at SS and hold at FF
     - +72.8 ps, +10.3 ps
     - +86.3 ps, +10.0 ps
     - +39.1 ps, +10.2 ps
   * - views against flat, nearest to the bound in ``shift``
     - +0.8 ps of 2.2
     - +2.4 ps of 3.8
     - +2.8 ps of 3.8
   * - SLVT share, block and partition
     - 8.7%, 10.1%
     - 9.3%, 10.3%
     - 12.0%, 13.5%
   * - hand-off read-back
     - 17 of 17
     - 17 of 17
     - 17 of 17, spare lists 896 and 928

The partition's own drop is read from its sign-off, the top's from its own,
and the level check adds them.

The one-lane top's setup fell from release 1.0's +127.7 to +79.0 ps at
sign-off; its worst path is now inside the statistics unit
(``u_stats.wide_a`` to ``u_stats.sum_a_kept``), which the fix does not
touch, so the new placement moved it. The fast grade's fell from +62.8 to
+48.2 ps, of which the bump phase took about 9 ps in the flow. Neither was
recovered. During C-S08's ``faults`` check the clean power-cycle run of the
one-lane top went ten minutes without a line at cycle 53,127 before it
finished and passed; the same check had taken 459 s in ``make checks``.
