Partition placement
===================

Runs I05b to I08 place the ``LANES`` = 2 partition and time it with
placement parasitics (the platform's ``setRC`` values) and an ideal clock.
Hold is not repaired at this stage.

Setup margin at placement (I06)
-------------------------------

After I05b showed that placement alone moves slack by about 40 ps, I06 runs
``repair_timing -setup`` with a 60 ps margin after legalizing. With threshold
swaps allowed it reached +114 ps, but swapped 6,127 cells and took SLVT to
26%. Without swaps it reached +95.5 ps with SLVT at 12.4%, and utilisation
went from 55.1 to 56.1%. The version without swaps was kept, so the SLVT
budget stays free for the tree and hold stages.

Worst setup paths of I06:

::

    g_pass1[1].u_cv.difference_1[5][1]   -> g_pass1[1].u_cv.gradient_square_2[26]  +95.5 ps
    g_pass1[0].u_cv.difference_1[5][2]   -> g_pass1[0].u_cv.gradient_square_2[26]  +98.5 ps
    g_pass2[1].u_update.divergence_2[15] -> g_pass2[1].u_update.result[11]        +99.8 ps

New RTL (I07, I08)
------------------

I07 took new RTL of ``srad_iter``, ``srad_iter_ctrl``, ``srad_link_tx`` and
``srad_beat_plan`` together with M5 straps every 1.08 um (see the power grid
record), and I08 a new ``srad_iter_ctrl`` on the same flow. Both keep the
setup repair of I06. Worst paths of I07, then of I08:

::

    g_pass1[1].u_cv.difference_1[3][2]  -> g_pass1[1].u_cv.gradient_square_2[24]  +93.9 ps
    g_pass1[1].u_cv.dt[2]               -> g_pass1[1].u_div.scaled_1[26]          +96.0 ps

    g_pass1[1].u_cv.difference_1[2][2]  -> g_pass1[1].u_cv.gradient_square_2[25]  +106.1 ps
    g_pass1[1].u_cv.difference_1[1][3]  -> g_pass1[1].u_cv.gradient_square_2[26]  +108.1 ps
    g_pass2[0].u_update.c_south_1[0]    -> g_pass2[0].u_update.divergence_2[22]    +113.5 ps

The placed netlist of I08 is equivalent to the RTL (13 s).

Ports and the plane-ring read
-----------------------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - I06
     - I08
   * - output after the clock
     - 370 ps
     - 170 ps (``out_valid``)
     - 166 ps (``in_ready``)
   * - worst link input, inside the partition
     - 370 ps
     - 232 ps (to ``u_ctrl.sets_used[2]``)
     - 180 ps (to ``u_link_tx.en``)
   * - ``rst_n`` inside the partition
     - 470 ps
     - 280 ps (to ``u_link_tx.out_k2[1]``)
     - 262 ps (to ``u_window.g_position_count.next_row[5]``)
   * - plane-ring read, SRAM to ``u_plane_ring.f_c2``
     - slack
     - +471 ps (bit 20, arrives at 475 ps)
     - +466 ps (bit 23)

The SRAM's clock to output is 218 ps, 240 ps with the 10% derate, and rests
on its typical-only view.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS
     - SLVT placed
     - utilisation
     - hold WNS (scan shift, ideal clock)
   * - I05
     - +50.8 ps
     - 14.8%
     - 55.2%
     - +24.2 ps
   * - I05b
     - +17.2 ps
     - 12.9%
     - 55.0%
     - +26.0 ps
   * - I06
     - +95.5 ps
     - 12.4%
     - 56.1%
     - +26.9 ps
   * - I08
     - +106.1 ps
     - 12.0%
     - 56.4%
     - +22.0 ps

Checks
------

The partition's own placement check was seen to fail, with exit code 1, on
13 copies of the I06 database, each spoiled by one fault (a misspelt port in
the constraints, a missing output delay, overlapping cells, a misplaced or
turned macro, a cell inside a keep-out, a pin on the wrong edge, a cut
supply pin, broken scan chains, a strap on M7, 6,000 extra buffers and 8,000
cells swapped to SLVT). Some of the lines it printed:

::

    FAIL get_ports in_valid_typo
    FAIL There are 189 output ports missing set_output_delay.
    FAIL 58.8% against 54% +- 3
    FAIL u_plane_ring.g_macro[0].u_sram.u_macro (R0) has its pins west
    FAIL 1 faults {VDD_SRAD on M7}
    FAIL 40.3% of 28710 cells, at most 35%

An early sign-off run on the placed DEF of I05 passed lock, placement (taps),
exceptions, constrained and sdc, with SIGNOFF PARTIAL in 95 s. It needed a
trial configuration with port budgets, because the partition's configuration
had no port entries then, and without them sdc fails on every port.

What was not checked
--------------------

- Hold was not repaired (ideal clock). The scan shift paths stood at +26.9 ps
  in I06.
- The static drop against the partition's 0.4% share (2.8 mV) was only
  estimated roughly (see the power grid record).
- Timing after the clock tree and routing came with I09 and later runs.

.. image:: img/srad_iter_placed.png
   :width: 50%
   :alt: placed partition, SRAMs along the long edges, pins on the north edge

The picture is the placed partition of the final flow at ``LANES`` = 1.
