Top clock trees, hold and scan
==============================

From T-H1 on, the top is built on the routed ``LANES`` = 1 partition
(abstract 90.504 x 155.790 um with 143 M6 supply pins, SS, TT and FF views)
and a top netlist of 11,531 cells, with the whole flow on eight threads.
Both corners are timed in one run (SS and FF, 5% derates, 10% on the SRAMs),
with ``scan_en`` left free and a multicycle of 10.

Hold on ring_clk (T-H1, T-H2)
-----------------------------

The ring clock carries a hold uncertainty of 300 ps, so every path into its
284 registers, the shift paths and the ring ports included, needs about
300 ps of delay. In T-H1 the default hold repair stopped at its share of
buffers:

::

    final | 2 | 4021 | 0 | +0.7% | -210.357 | -90342.920 | clockgate$_86/ENA
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

T-H2 allows the LVT delay cells (HB1 to HB4) for hold repair alone and
raises the buffer share to 60%. Hold then closed at both corners. In the
final layout about 3,770 hold cells serve the ring clock (ring node 1,738,
ring side of the crossings 1,912, ring outputs 120) and about 2,960 serve
``clk``, most of them at the SRAM inputs (about 50 ps each) and the input
stream.

.. list-table::
   :header-rows: 1

   * - run
     - hold SS / FF
     - setup SS / FF
     - hold cells
   * - T-H1 (after the tree)
     - -136.1 / -210.4 ps
     - +35.0 / +194.3 ps
     - 4,021
   * - T-H2 (routed)
     - +27.8 / +14.0 ps
     - +64.6 / +247.1 ps
     - 5,741 + 840
   * - T-H9 (routed)
     - +13.6 / +10.2 ps
     - +45.9 / +248.8 ps
     - 6,743 (6,497 delay cells)

Balance with the partitions (T-H9)
----------------------------------

The tree builder counts the partitions' insertion delay (the views'
``max_clock_tree_path``), so it feeds the four ``srad_icg`` gates from the
second level of the tree and the top's registers some 230 ps later. The
clock tree script reads each view's insertion at the pin's slew and fails
beyond 30 ps of difference (SS, placement estimate):

::

    top registers on clk: 3121, latency 380.0 to 394.8 ps, mean 384.6 ps
    u_iter0: clk pin 147.2 ps, inside 231.5 ps, registers 378.7 ps, -5.9 ps from the top's mean
    u_iter1: clk pin 143.0 ps, inside 231.0 ps, registers 374.0 ps, -10.6 ps from the top's mean
    u_iter2: clk pin 152.9 ps, inside 231.2 ps, registers 384.1 ps, -0.5 ps from the top's mean
    u_iter3: clk pin 159.6 ps, inside 231.3 ps, registers 390.8 ps, +6.2 ps from the top's mean

The check was seen to fail with its tolerance set to 2 ps in a trial copy:
"u_iter0 u_iter1 u_iter3 not balanced with the top's registers within 2 ps".
The staging SRAMs' clock pins (383 to 390 ps) each hang on a leaf buffer of
the register tree whose parent also drives clock gates of the top's
registers, and no separate macro tree was built. Flat timing of the routed
levels gives these mean register latencies on ``clk`` (late, derated):

.. list-table::
   :header-rows: 1

   * - level
     - SS
     - FF
   * - top
     - 357.7 ps (353.0 to 368.5)
     - 216.3 ps (208.6 to 222.0)
   * - ``u_iter0``
     - 368.6 ps
     - 214.3 ps
   * - ``u_iter1``
     - 364.3 ps
     - 212.9 ps
   * - ``u_iter2``
     - 371.0 ps
     - 218.6 ps
   * - ``u_iter3``
     - 377.5 ps
     - 224.9 ps

The deep tree costs the paths into the inferred clock gates, whose clock
pins are about 240 ps earlier than the registers. After the tree the worst
setup paths run from ``rst_n`` and ``s_axis_tvalid`` into gate enables.
T-H7 showed how far that goes when the tree grows: with the ring node fenced
into the inner strip, setup read -372.6 ps at SS after the tree.

Scan
----

The top has four chains on ``clk`` (780, 780, 780 and 781 flip-flops) and
chain 4 on ``ring_clk`` (284). Each is cut from its clock's flip-flops in
the order of a Hilbert curve after the first global placement. The second
stage of each synchroniser follows its first in the chain, so no first stage
ends a chain or feeds anything but its own next stage. ``scan_en`` enters
through one port buffer and a repaired tree (the largest leaf net has 65
scan enables). The 87 inferred clock gates take ``scan_en``, and the four
partition gates keep ``test_mode``.

What was not checked
--------------------

- The balance report is on placement estimates at SS. The routed balance is
  only seen through the flat latencies above.
- Sign-off's constrained check fails on ``u_pwr_seq.u_test_pwr_ack/CLK``, a
  ``DHLx1`` latch that holds ``pm_pwr_ack`` while ``test_mode`` is 1 and is
  clocked in no mode, because both modes hold ``test_mode`` constant. It
  needs a change of the RTL or a third mode.
