Partition synthesis and size
============================

Every partition run synthesizes the whole ``srad_iter`` RTL at the slow corner
with LVT and SLVT cells, flat except in I04. Runs I01 to I09 are at
``LANES`` = 2 and I10 onward at ``LANES`` = 1. I01 to I08 stop after
placement and are timed there with placement parasitics, an ideal clock and
no hold repair. The RTL did not change between I01 and I06.

First synthesis (I01)
---------------------

The first netlist had 32,172 cells against the estimate of 22,000 (ceiling
44,000) and 7,059 flip-flops. Most of the flip-flops are window and pipeline
registers that load under an enable, and each carried its own hold
multiplexer. At 54% the core came out at 101.5 x 175.2 um, against the first
guess of 88 x 152 um.

Clock gating (I02, I03)
-----------------------

About 6,900 of the 7,059 flip-flops load under an enable. Gating sets of 8
bits and more gave 878 clock gates. Sets of 24 bits and more gave 292 gates
for 6,861 bits and 26,992 cells, 16% fewer cells and 8% less area than I01,
with slack still positive. The threshold stays at 24 bits because 292 gates
keep the tree builder's work moderate. The scan step joins each gate's test
enable to ``scan_en``.

Note that with ``scan_en`` held at 1, as the shift constraints hold it, the
timer passes no clock edge through these gates. Shift hold on the gated
registers is therefore repaired with ``scan_en`` left free in the flow's own
constraints.

Hierarchy and effort (I04, I05)
-------------------------------

Keeping ``srad_cv``, ``srad_div``, ``srad_update`` and ``srad_window_pass``
as hierarchy added 601 cells and 11 registers, because equal registers are no
longer merged across the borders. It gave nothing at placement and puts ``/``
into instance names, which sign-off's ``read_saif`` cannot take, so synthesis
stays flat. High effort (I05) gave 26,431 cells and 8,245 um2 in 14 s of
synthesis and was kept.

Port buffers (I05b)
-------------------

Sign-off wants a buffer at every port that switches, so I05b added buffers on
``scan_in`` and ``scan_en``. The cell count did not change, yet global placement
came to another result and slack fell from +50.8 to +17.2 ps on a pass 1
squarer, 23 full-adder cells in a row for one 16-bit square in one stage:

::

    g_pass1[1].u_cv.laplacian_1[0] -> laplacian_square_2[28]   +17.2 ps

Placement alone moves slack by about 40 ps from one netlist to the next. The
setup margin at placement that followed is in the placement record.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - flip-flops
     - clock gates
     - SLVT synth / placed
     - utilisation
     - setup WNS at placement
   * - I01
     - 32,172
     - 7,059
     - 0
     - 8.6% / 13.8%
     - 55.3%
     - +55.1 ps
   * - I03
     - 26,992
     - 7,059
     - 292
     - 9.8% / 12.4%
     - 55.0%
     - +31.1 ps
   * - I04
     - 27,593
     - 7,070
     - n/r
     - 10.9% / n/r
     - 55.1%
     - +45.5 ps
   * - I05
     - 26,431
     - 7,059
     - 292
     - 9.9% / 14.8%
     - 55.2%
     - +50.8 ps
   * - I05b
     - 26,431
     - 7,059
     - 292
     - 9.9% / 12.9%
     - 55.0%
     - +17.2 ps

Choice of LANES
---------------

``LANES`` sets the partition's size, and the value is the one whose
synthesis comes nearest the estimate of 22,000 cells. The project's
synthesis of the same RTL at each accepted value gave:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - flip-flops
     - clock gates
     - SLVT
     - setup WNS (synthesis estimate)
   * - 1
     - 18,248
     - 5,712
     - 230
     - 8.2%
     - -48.9 ps
   * - 2
     - 26,560
     - 7,095
     - 293
     - 9.5%
     - -74.7 ps
   * - 3
     - 35,559
     - 8,618
     - 355
     - 10.8%
     - -76.1 ps

``LANES`` = 1 is 3,752 cells from the estimate and ``LANES`` = 2 is 4,560,
so ``LANES`` = 1 was chosen and the RTL package was changed between I09 and
I10. The negative slack is synthesis's own estimate. At ``LANES`` = 2 the
same netlist met with +106.1 ps after placement (I08), and at ``LANES`` = 1
the routed partition meets (I15). The routed partition at ``LANES`` = 1 has
22,778 placed cells as sign-off counts them.

Throughput follows ``LANES``. A simulation of four partitions in a chain, the
source always ready and the output never stalled, each output volume checked
against the reference model, measured the steady-state plane time at each
value (RTL of the partition as committed with the partition, outside
sign-off):

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - plane time (cycles)
     - stall cycles
     - voxels per cycle
   * - 1
     - 1,062
     - 38.0
     - 0.965
   * - 2
     - 534
     - 22.0
     - 1.919
   * - 3
     - 369
     - 27.7
     - 2.777

What was not checked
--------------------

- ``LANES`` = 3 was synthesized only, never placed.
- Hold was not repaired in I01 to I08, and their figures of +22.0 to
  +26.9 ps are the scan shift paths with an ideal clock.
