Partition routing and sign-off
==============================

Routing
-------

Global routing uses M2 to M6 with the platform's adjustment of 0.25. Every
run from I09 on ended without overflow with grids A and C. The first route
overflows, and the extra rounds clear it in 2 to 5, with the tightest gcell
at 93 to 94% of what detailed routing can fill. Detailed routing converged to
0 violations in 5 to 7 iterations in each run (I15: 1,589 markers to 0 in 6
iterations, 2 s).

Fillers (``FILLER`` and ``FILLERxp5`` in LVT and SLVT, about 200,000
instances) are placed after routing. Decap cells are not used, because their
M1 would meet routed wires. The filled layout is then checked for placement,
for the grid on both nets and for DRC, and the finishing step fails on any
marker. That DRC count was seen to fail once, when a VSS wire on M3 laid
across signal wires gave 3 short markers. The antenna check reports 0
because the ASAP7 technology LEF states no antenna rule, so it cannot find
any.

Sign-off of I13: failed
-----------------------

The first layout and timing run of sign-off, on I13, passed 11 checks and
failed electrical:

::

    4 ports meet logic with no buffer or pad between: scan_in[4], scan_in[5], scan_in[6], scan_in[7]

The repair at placement had taken out the input buffers of four scan
chains, whose paths the held ``scan_en`` leaves untimed there. The scan
stitching script now marks the scan port buffers ``dont_touch`` (I14). The
runs on I14 and I15 passed 12 checks with antenna not applicable (no rules in
the kit), so the verdict is SIGNOFF PARTIAL, in 142 s.

.. list-table::
   :header-rows: 1

   * - figure
     - I13 (sign-off)
     - I15 (sign-off)
   * - electrical
     - FAIL, 4 scan ports unbuffered
     - pass
   * - setup slack func SS / TT / FF
     - n/r
     - +87.3 / +187.6 / +225.8 ps
   * - hold slack func SS / TT / FF
     - n/r
     - +20.0 / +15.0 / +8.1 ps
   * - setup slack shift SS / FF
     - n/r
     - +5,636 / +5,783 ps
   * - TNS
     - n/r
     - 0 at every corner
   * - placed cells, cell area
     - n/r
     - 22,778, 3,766.9 um2
   * - utilisation (cells, taps, macros over the core)
     - n/r
     - 57.5%
   * - wire, vias, router violations
     - n/r
     - 120,911 um, 198,743, 0
   * - clock latency, skew, port skew, slew
     - n/r
     - 216 ps, 23.1 ps, 12.0 ps, 29.1 ps

On its own extraction the flow reads for I15 +82.2 ps slow setup, +8.6 ps
fast hold, +23.7 ps slow hold and +216.7 ps fast setup. The plane-ring read
(SRAM output through the slot-rotation mux and lane select) has +488.4 ps.
The final netlist is equivalent to the RTL (7 s).

ECO (I15-ECO)
-------------

The ECO stage ran once on sign-off's SS and FF parasitics. It read the same
FF hold as sign-off (+8.1 ps), added 726 hold buffers to reach its 10 ps
margin, routed clean (15 markers to 0) and gave +10.4 ps. It was not kept,
because routed timing meets, and the final files come from the routing
stage.

GDS
---

The GDS is streamed by KLayout from the final DEF with the platform's layer
map, the LVT and SLVT cell layouts kept as instances and the SRAMs left as
empty boxes, as the stock flow leaves them. Each pin shape of the top cell is
also drawn on its metal's datatype 0, because the kit's DRC deck reads metal
on datatype 0 only and a wire of the parent can land on a part of the pin
that no routed wire covers. The stream carries no time stamps, so the same
layout gives the same file. The script fails when a cell other than an SRAM
has no layout, which was seen once, with the SLVT cell layouts left out
(70 cells, exit 1).

A run of sign-off's DRC and LVS decks alone (185 s) gave lvs PASS 7/7 (metal
and vias traced to every pin, ports labelled, wells tied) and drc PASS 3/3
on 36 of the 160 windows, with 40,986 markers in the 12 rules that stock
blocks break too.

What was not checked
--------------------

- Sign-off's power and IR checks were not run (see the power grid record).
- DRC covered 36 of the 160 windows. The SRAMs are empty boxes in the GDS.
- No antenna rule exists in the kit, so antennas are unchecked.
- Flat timing across the top is in the top's routing record.

.. image:: img/srad_iter_routed.png
   :width: 50%
   :alt: routed partition

The picture is the routed partition of I15.
