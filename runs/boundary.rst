Boundary budgets and partition views
====================================

Runs I18 and T-H12 (commits 722adbd and ce1af74). After the first whole
sign-off (I17, T-H11) flat timing of both routed levels met hold at FF by
only +0.6 ps, on the scan inputs into the partitions' first scan
flip-flops, while the top's own timing gave the same path +13.6 ps through
the partition's view. Three causes lay between the two figures, and each was
fixed where it arose.

Views without derates
---------------------

The partition's views were written from its constraints with the derates
taken out, on the reasoning that the top derates the views' arcs itself. It
does so for delay arcs only. The setup and hold arcs of a view are timing
checks, which the top's ``set_timing_derate`` leaves alone, so the 5% late
derate on the partition's clock tree (about 110 ps at FF) and the early
derate on its input paths were lost. A trial view of the same database with
the derates kept raised the FF hold arc of ``scan_in[7]`` from 113.2 to
120.2 ps and left every clock-to-output arc as it was. The views are now
written with the derates in place (``flow/srad_iter/views.tcl``).

A new stage tabulates, for every partition pin, the worst setup and hold
slack of the paths through it, once in the flat netlist and once through the
views (``flow/srad_top/boundary.tcl``), and ``flow/check/boundary.py``
compares the two.

.. list-table:: Largest difference between views and flat on boundary paths with under 100 ps of slack, ``func`` mode
   :header-rows: 1

   * - layout and views
     - FF
     - SS
   * - I17 / T-H11, views without derates
     - 15.8 ps (``scan_in``), 6.8 to 9.7 ps on the others
     - 12.7 ps, 11.7 to 23.6 ps with more slack
   * - same layouts, derated views
     - 7.1 ps (``scan_in``), 0.7 ps on the others
     - 9.8 ps (``scan_in``), 0.7 ps on the others
   * - I18 / T-H12
     - 0.3 ps
     - 0.1 ps

Port reference
--------------

The top's port budgets count from the register clock pin nearest the mean
arrival of the registers. In the flat netlist the partitions' 22,876
registers outnumber the top's 2,554, so the same SDC picked another pin
there: 186.8 ps at FF against the top's own 192.4 ps, which left 5.6 ps of
the scan input's difference. Flat timing now names the pin that the top's
own timing picks, which the view-based run writes down, so both read the
same budgets. The views of a trial with both fixes then agreed within 0.7 ps
everywhere except three scan inputs of ``u_iter2``, 3.9 ps apart.

Port wires inside the partition
-------------------------------

The scan input buffers were placed by the incremental placement after
stitching, up to 80 um from their ports. A view lumps the wire between a
port and its first cell into the pin, so the top's driver saw a lighter load
than the real distributed wire and was timed 4 ps fast. The buffers on the
scan ports and on ``scan_en`` are now moved to their ports after placement
(``flow/srad_iter/place.tcl``), as the port buffers of every other input
already were.

Minimum input budgets
---------------------

The partition had credited every input with a minimum input delay of 50 ps.
Flat timing at FF measured the earliest arrival at the partition's edge,
counted from the mean early clock arrival at its registers, at 41.3 ps on
the link, 60.8 ps on ``rst_n`` and 24.9 ps on the scan inputs, so the credit
was kinder than what the top delivered on two of them. The budgets are now
30 ps on the link, 50 ps on ``rst_n`` and 0 on the scan inputs, which the
partition meets itself. After the rebuild the same measurement gives 44.0,
68.4 and 27.3 ps, and ``make levels`` checks each input against its budget
at every corner.

Results
-------

Detailed routing left hold below the repair margin at both levels (8.4 ps
at FF in each, against margins of 10 and 15 ps), so the final stage of each
level now takes the hold repair on the routed database
(``flow/srad_iter/eco.tcl``, ``flow/srad_top/eco.tcl``), which the flow had
held as an option.

.. list-table::
   :header-rows: 1

   * - figure
     - I17 / T-H11
     - I18 / T-H12 without the repair
     - I18 / T-H12
   * - flat hold, FF
     - +0.6 ps
     - +8.4 ps
     - +10.3 ps (inside a partition), +33.0 ps across the edges
   * - flat setup, SS
     - +41.1 ps
     - +84.0 ps
     - +87.7 ps
   * - partition sign-off timing, setup / hold
     - +87.3 / +8.1 ps
     - +93.1 / +6.3 ps
     - +93.2 / +7.9 ps
   * - top sign-off timing, setup / hold
     - +51.8 / +12.5 ps
     - +89.8 / +7.7 ps
     - +127.7 / +15.9 ps
   * - views against flat, worst on paths under 100 ps of slack
     - 15.8 ps
     - 0.7 ps
     - 0.7 ps (shift, FF)

The sign-off figures in the last two columns are from ``signoff run --only
timing`` at each level. The partition's worst hold is now on ``in_k2[8]``
into the link receiver's header register, and the top's on its output
staging's SRAM inputs.

::

    levels boundary/func_SS: PASS views against flat nearest to the bound +0.2 ps (u_iter1/in_k1[28] hold, at most 2.0)
    levels boundary/func_FF: PASS views against flat nearest to the bound +0.3 ps (u_iter1/in_voxels[10] hold, at most 2.0)
    levels boundary/shift_SS: PASS views against flat nearest to the bound +2.7 ps (u_iter2/scan_out[1] hold, at most 3.7)
    levels flat/func_FF: PASS setup +308.9 ps, hold +10.3 ps, across partition edges setup +445.2 ps and hold +33.0 ps

What stays as a limit: a scan output with 272 ps of hold slack reads 2.7 ps
apart in ``shift`` at SS, where its wire runs across the top. The check
allows 1% of the slack above 100 ps for such paths. The measurements were
made at the corners' own views and one mode a session.
