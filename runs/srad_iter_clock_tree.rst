Partition clock tree and hold
=============================

The clock enters at a pin on the north edge (M5, at x = 47.9 um on the
``LANES`` = 2 outline). The tree is built of LVT ``BUFx12f``, ``BUFx8``,
``BUFx6f`` and ``BUFx4f``, with clock wires estimated on M5, a skew bound of
30 ps and trunks routed on M4 to M6. It serves the flip-flops and the
inferred clock gates (293 at ``LANES`` = 2, 230 at ``LANES`` = 1). Both
corners are timed in one run, SS and FF, with the SRAMs' typical view and the
10% derate at both. The layout's constraints leave ``scan_en`` free with a
multicycle of 10, because it switches only in the 10 ns shift mode, so hold
repair sees the QN to SI shift paths.

SRAM clock pins (I09, I10)
--------------------------

The first plan took the SRAM clock pins off the clock net before the tree and
hung them afterwards on the nearest leaf that no clock gate stops. Most leaves
lie behind gates, and the nearest free one was up to 25 um away, so the SRAMs
arrived at 230 to 295 ps against the flip-flops' 238 to 252 ps. Left on the
clock net as sinks, they were balanced with the flip-flops by the tree
builder (237 to 244 ps, flip-flops 226 to 250 ps). The SRAMs stay sinks of
the tree. Latencies are at SS on placement estimates, and the hold figures
below are before repair.

.. list-table::
   :header-rows: 1

   * - SRAM clocks
     - slow hold WNS
     - fast hold TNS
     - hold buffers after repair (margin 5 ps)
     - skew report
   * - nearest free leaf after the tree
     - -40.5 ps
     - -2.65 ns
     - 2,466
     - 141 ps
   * - sinks of the tree (kept)
     - -4.5 ps
     - -1.18 ns
     - 2,457
     - 124 ps

Note that a first version of the reconnection took the nearest leaf of any
kind and put two SRAMs on gated leaves, which would have changed the
function. Any such reconnection must follow ungated buffers only.

Root cell (I14)
---------------

Up to I13 the tree had a fixed root cell (``BUFx16f``). The tree builder took
it for the root of every gated branch too, and placed 149 ``BUFx16f``
driving about 23 flip-flops each, which were the worst spots of the static
drop. I14 drops the fixed root cell.

Hold margin (I15)
-----------------

With a 15 ps hold margin the tree stage added 5,285 hold buffers at
``LANES`` = 2 (4.5% more area), and with 5 ps it added 2,457. Almost all of
them sit on QN to SI shift paths and on the line-buffer shift registers,
whose hold slack lies between 0 and 20 ps. Allowing the HB delay cells saved
only 8% of them (2,283), so those cells stay excluded.

I15 uses 10 ps because flat timing at the top can read hold inside a
partition 4 to 6 ps worse than the partition alone. That costs 1% of area
against 5 ps, and sign-off then reads +8.1 ps at FF. The top's flat timing
later read +4.2 ps at FF on ``scan_in[12]`` into ``u_iter0``'s register
``u_ctrl.set_k2[3][55]``.

.. list-table::
   :header-rows: 1

   * - run
     - hold margin
     - hold buffers (tree stage + global route stage)
     - fast hold WNS (flow)
     - slow setup WNS (flow)
     - design area without fillers
   * - I09 (``LANES`` = 2)
     - 5 ps
     - 2,469 + 681
     - +6.1 ps
     - +88.7 ps
     - 9,544 um2
   * - I10
     - 5 ps
     - 1,450 + 614
     - +4.9 ps
     - +101.2 ps
     - 7,983 um2
   * - I14
     - 5 ps
     - 1,291 + 644
     - +5.3 ps
     - +80.8 ps
     - 7,951 um2
   * - I15
     - 10 ps
     - 2,311 + 616
     - +8.6 ps
     - +82.2 ps
     - 8,030 um2

The tree of I15
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - buffers, levels, leaf buffers (SS, placement estimate)
     - 275, 8, 260
   * - latency (SS, placement estimate)
     - 228.6 to 250.8 ps
   * - tree skew, largest register slew (SS, placement estimate)
     - 22.2 ps, 39.4 ps
   * - clock wire
     - 10,185 um
   * - SRAM clock pins, routed and extracted (late, derated)
     - 223 to 233 ps, against a mean register arrival of 219 ps
   * - sign-off latency, skew, port skew, clock slew
     - 216 ps, 23.1 ps, 12.0 ps, 29.1 ps

What was not checked
--------------------

- The SRAMs' clock arrival rests on their typical-only views with a 10%
  derate.
- The comparison of hold margins was made at ``LANES`` = 2 and was not
  repeated at ``LANES`` = 1.
