Release 1.6, live state through the reset clear (R-I01 to R-R03)
================================================================

Release 1.5's clear handshake, which follows each reset, dropped live state
of the other domain as well as its power-on state. The fault is in the RTL
of the always-on top, so every product's top was laid out again from its
register-map revision, synthesised whole, with no ECO stage. The partitions
are unchanged.

Fault and fix (R-I01, R-I02)
----------------------------

After ``rst_n`` the ring side cleared its commit handshake at the first
``ring_clk`` edge that showed the ``clk`` side's clear request, 2 to 3
``ring_clk`` cycles after ``rst_n`` ended. A ``COMMIT`` that the ring node
had taken since then was dropped with it, ``COMMIT_BUSY`` read 0 and the
next volume ran with the reset set. After ``ring_rst_n`` the ``clk`` side
cleared its pending status events in the same way, so a framing error or an
abandoned volume raised while ``ring_rst_n`` was low, or just after it,
never reached ``STATUS``.

The reset-crossing check (``make check-reset-cross``) gained two cases. In
``commit``, ``rst_n`` lasts 4 ``clk`` cycles in mid-operation and the
``COMMIT`` data word comes at each ``ring_clk`` edge from 2 before to 8 after
the end of ``rst_n``, at ten phases of the two clocks. In ``events``,
``ring_rst_n`` lasts 4 ``ring_clk`` cycles and a framing error or an
abandoned volume is raised in each ``ring_clk`` cycle from its fall to 8
cycles after its rise, at ten positions a cycle, and once more at ten
positions just after a fall that follows the rise of a status request by
1 ns. The ``drop`` case, which required the loss, is gone. On release 1.5's
``srad_cfg_sync`` (R-I01) the check failed 14 of its 47 runs, at one lane:

.. code-block:: text

   reset_cross rtl: FAIL (62 s): 14 of 47 runs failed (commit:0.7 ... commit:9.7 events:frame
     events:frame:aligned events:abandon events:abandon:aligned), commit:0.7 2 of 11 points
     failed (+1 +2); ... commit:9.7 3 of 11 points failed (+1 +2 +3); events:frame 72 of 130
     points failed (ring cycles 0, 1, 2, 3, 4, 5, 6, 7 at 0.5 1.5 ns); events:frame:aligned
     10 of 10 points failed (ring cycles 0); ...
   FAIL data word at edge +1: STATUS reads 0000 4 ring cycles after the data word, COMMIT_BUSY 0
     with the committed set at the reset set, expected the new set

So a data word 0.3 to 23.3 ns after ``rst_n`` ended was lost, and an event
up to 31.5 ns after ``ring_rst_n`` rose.

Each side now holds a 16-bit mark that its own reset writes, as the ``clk``
side already did for its events. At the clear, a ring side whose mark is
valid returns a pending or in-flight commit to pending and runs it once the
clear is over, with ``COMMIT_BUSY`` at 1. A ``clk`` side whose mark is valid
keeps its pending events and takes back those of the last status word it
loaded, which the ring side may have lost in its reset. A side still in its
power-on state drops both, as in release 1.5. With that (R-I02) the check
passed 47 of 47 runs at each product, in 42 to 59 s. The take-back is
reached only by the aligned runs: a copy of the RTL without it passed the
unaligned sweep and failed the aligned runs at 0.5 and 1.5 ns for both
kinds of event.

After ``rst_n`` a commit now waits for the clear. The first read of
``COMMIT_BUSY`` = 0 came at most 18 ``ring_clk`` cycles after the data word
(reads every 2 cycles), against ten without a reset:

.. list-table::
   :header-rows: 1

   * - data word, ``ring_clk`` edges after the end of ``rst_n``
     - -2
     - -1
     - 0
     - +1
     - +2
     - +3
     - +4
     - +5 to +8
   * - first read of 0, cycles after the data word, over ten phases
     - 16-18
     - 16
     - 14-16
     - 14
     - 12-14
     - 12
     - 10-12
     - 10

Every point landed the new set, those before the end of ``rst_n`` included,
since their commits were still busy when the ring side cleared. The figures
are the same at one lane, at two and on the fast grade's RTL.

The mutant check of every top again drew ``'!ring_clear_ack'`` stuck at 0
(the ``clk`` side never clears after ``ring_rst_n``) as a survivor, 26 of 30
caught. Release 1.5's ``drop`` case, which caught it, is gone; on a copy of
the RTL with that change the check fails the two aligned ``events`` runs
(2 of 47) and passes the rest.

Layouts and sign-off (R-T01 to R-T04, R-S01 to R-S07)
-----------------------------------------------------

Each top was built with release 1.5's flow (R-T01 one lane, R-T02
derivative, R-T03 fast grade). Every partition came out bit-identical to its
signed-off release (final DEF, netlist and GDS: one lane 2a7cc2181b2fac8b,
e21bafea063cd503, 6c8c8c5812248587; derivative 03533326cc82eb13,
8928ccc421aef061, 9ce630edf2327631; fast grade cc35e8ab2912c070,
a446b1360b159c47, b73b1cb6e2e6c84a). Flat timing of the tops, against
release 1.5's:

.. list-table::
   :header-rows: 1

   * - top
     - flat setup at SS, release 1.6 / 1.5
     - flat hold at FF, release 1.6 / 1.5
   * - one lane (R-T01)
     - +74.5 / +72.8 ps
     - +10.3 / +10.3 ps
   * - derivative (R-T02)
     - +65.4 / +86.3 ps
     - +10.0 / +10.0 ps
   * - fast grade (R-T03, R-T04)
     - +39.1 / +39.1 ps
     - +10.2 / +10.2 ps

Each partition was signed off whole again, since its bench runs the top's
RTL, and then its top with ``--record``.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - result
   * - R-S01
     - ``srad_iter_x2``
     - ``SIGNOFF PASS``, 29 checks, the figures of D-I02 (setup +100.5 ps,
       hold +9.4 ps at FF, drop 0.090%)
   * - R-S02
     - ``srad_top_x2``
     - ``SIGNOFF PASS``, 31 checks: setup +74.8 ps at SS (release 1.5
       +92.8), hold +14.8 ps at FF (+15.0), ``VDD_SRAD`` 1.919%, ``VSS``
       1.041%, ``VDD_AO`` 1.425%, 157.7 mW, 19,750 cells, faults 7 of 7,
       mutants 26 of 30 and 20 of 20
   * - R-S03
     - ``srad_iter_x2_fast``
     - ``SIGNOFF PASS``, 29 checks, the figures of S-S01 (setup +46.5 ps,
       hold +10.1 ps at FF, drop 0.091%)
   * - R-S04
     - ``srad_top_x2_fast``
     - ``SIGNOFF FAIL``: ``electrical`` 11 of 13, one pin's slew over its
       limit; every other check up to ``mutants`` passed, and the run was
       stopped there
   * - R-S05
     - ``srad_top_x2_fast``, on R-T04
     - ``SIGNOFF PASS``, 31 checks: setup +73.0 ps at SS (release 1.5 +48.2), hold +15.0 ps at FF (+14.7), ``VDD_SRAD`` 2.027%, ``VSS`` 1.074%, ``VDD_AO`` 1.017%, 170.4 mW, 21,545 cells, faults 10 of 10, mutants 26 of 30 and 20 of 20
   * - R-S06
     - ``srad_iter``
     - ``SIGNOFF PASS``, 29 checks, the figures of I19 (setup +93.2 ps, hold +7.9 ps at TT, drop 0.083%)
   * - R-S07
     - ``srad_top``
     - ``SIGNOFF PASS``, 31 checks: setup +85.4 ps at SS (release 1.5 +79.0), hold +15.2 ps at FF (+15.2), ``VDD_SRAD`` 1.676%, ``VSS`` 0.741%, ``VDD_AO`` 1.020%, 121.7 mW, 19,792 cells, faults 7 of 7 (``caps_lanes`` among them), mutants 26 of 30 and 20 of 20

R-S04's failing lines:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 115 s
           fail slew/func/SS: 1 pins over; worst hold8375/Y 0.3202 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst hold8375/Y 0.3202 ns (at most 0.32)

``hold8375`` is an ``HB1xp67`` that the ECO stage's hold repair put ahead of
two staging SRAM inputs 43 um apart (``wd_in[54]`` of ``u_buffer0`` and
``u_buffer1``). The flow's extraction read its output at 317.0 ps, 1% under
the limit, so the flow's own slew repair, which ran before the hold repair,
saw nothing to do. The ECO stage now takes a slew margin from the product's
settings and, where one is set, runs the slew repair after the hold repair
and the hold repair once more for what the resizing took (commit b532532).
The fast grade sets 5% (R-T04, final DEF, netlist and GDS deea1e4ac515a9d0,
ee7c443d7fc7ebbb, 972e247f5d5929d3): two cells were resized and 96 hold
buffers added, the flow's worst slew fell to 291.2 ps, and flat timing
stayed at +39.1 ps setup and +10.2 ps hold. In R-S05 the worst slew at SS was
302.5 ps (``load_slew1316/A``),
and ``electrical`` passed 13 of 13. The derivative's top, signed off in R-S02
before the change, sets none and was rebuilt bit-identical from commit
b532532 (05f71a1a1c3ca60c, fff304141732e6dc, b27b911ceb85959d), as was the
one-lane top (8c56abfc6239fae3, 874f4b0cff781221, cfe1ca9c04fe96f9). All
three tops came out the same again after a later commit that changes only a
comment in the top's settings. A first
trial that set 5% for every product and left out the second hold repair
resized two cells in the derivative's top as well, and left the fast
grade's flat hold at +8.0 ps at FF.

The level check passed on every top with no partition input under its
budget; the one-lane top's delay cell ahead of ``u_iter2/rst_n`` stays in
its ECO stage. The last lines of the runs:

.. code-block:: text

   SIGNOFF PASS srad_iter_x2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS srad_top_x2: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF PASS srad_iter_x2_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS srad_top_x2_fast: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF PASS srad_iter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS srad_top: 31 passed; not applicable: frozen, antenna, record

CI (``.ci/run``) passed on a clean clone of commit 8150da0 with an empty
``HOME`` in 1,297 s, beside R-S06 and R-S07.

Release runs (R-R01 to R-R03)
-----------------------------

Each product was then built and signed off from a clean clone of commit
fb33661 with an empty ``HOME`` and the release bars (``make
signoff-PRODUCT SIGNOFF_ARGS=--release``), one after the other.

.. list-table::
   :header-rows: 1

   * - run
     - product
     - result
   * - R-R01
     - fast grade
     - both levels ``SIGNOFF PASS`` with ``record`` 19 of 19 and 21 of 21,
       own checks, ``CAPS`` at both grades, level check and hand-off pass,
       2,347 s; final DEF, netlist and GDS of both levels bit-identical to
       R-S03 and R-T04
   * - R-R02
     - derivative
     - both levels ``SIGNOFF PASS`` with ``record`` 19 of 19 and 21 of 21,
       own checks, level check and hand-off pass, 2,688 s; final DEF,
       netlist and GDS of both levels bit-identical to R-S01 and R-T02
   * - R-R03
     - one lane
     - both levels ``SIGNOFF PASS`` with ``record`` 19 of 19 and 21 of 21,
       own checks, level check and hand-off pass, 1,904 s; final DEF,
       netlist and GDS of both levels bit-identical to R-S06 and R-T01

The ``lock`` check was not applicable in the clone, which has no copy of
the lock beside it; it ran and passed in R-S01 to R-S07.
