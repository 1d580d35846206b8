Gutteron-SRAD integration notes
===============================

``srad_top`` is the volumetric speckle-reducing diffusion engine of the 4D
ultrasound SoC, hardened on ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V,
100 C). You place it as one hard block in the shape of an L that wraps the
receive beamformer. Inside it, four instances of the hardened partition
``srad_iter`` (``u_iter0`` to ``u_iter3``) run on the switched supply
``VDD_SRAD``, and the rest of the block runs on the always-on supply
``VDD_AO``. Both rails are 0.7 V. The block takes volumes on one AXI4-Stream
port and returns them on another, holds its configuration behind a node of the
chip's register ring, and asks your power controller to switch ``VDD_SRAD``
through a four-wire handshake. It takes its supplies from the bumps above it.

The function, the stream formats and the registers are given in the
specification (Gutteron-SRAD specification) and in the interface description
(Gutteron-SRAD interface).

Normal operation
----------------

After reset the sequencer of the block is in OFF, with ``VDD_SRAD`` off and
the partitions isolated. You bring the block up and run it as follows.

.. list-table::
   :header-rows: 1

   * - step
     - what you do
     - what the block does
   * - 1
     - With ``VDD_AO`` up, run ``clk`` and ``ring_clk`` and hold ``rst_n``
       and ``ring_rst_n`` low for at least their minimum lengths (see
       "Resets").
     - ``pm_rail_en``, ``pm_pwr_ack`` and ``s_axis_tready`` are 0.
   * - 2
     - Write the configuration registers over the ring (``PLANES``, ``STEP``,
       ``SCALE_INIT``, ``SCHED01``, ``SCHED23``, the region box and
       ``CTRL.FIXED_SCALE``), then write 1 to ``CTRL.COMMIT``.
     - ``STATUS.COMMIT_BUSY`` clears nine ``ring_clk`` cycles after the
       data word of the commit, so a read whose data word comes ten or more
       cycles later sees 0. Within a few cycles of the end of ``rst_n`` it
       can take up to 18 (interface description, section "Commit").
   * - 3
     - Raise ``pm_pwr_req`` while ``pm_rail_good`` is low.
     - ``pm_rail_en`` rises.
   * - 4
     - Switch ``VDD_SRAD`` on and raise ``pm_rail_good`` once the rail is
       within its limits.
     - The partitions are reset with their clocks running, the clamps open
       and ``pm_pwr_ack`` rises.
   * - 5
     - Send volumes on ``s_axis``, each opened by a ``tuser`` beat, and take
       the results from ``m_axis``.
     - The engine sustains about one voxel per cycle, and the two-lane
       derivative about two.
   * - 6
     - After the last output beat of the last volume, lower ``pm_pwr_req``.
     - ``s_axis_tready`` falls, the clamps close, the partition clocks stop
       and ``pm_rail_en`` falls.
   * - 7
     - Switch ``VDD_SRAD`` off and lower ``pm_rail_good``.
     - ``pm_pwr_ack`` falls.

Because the configuration stays in the always-on top, you can return from
step 7 to step 3 without writing the registers again. The register map and
the ring protocol are in the interface description (sections "Registers" and
"Register ring"). The node is one hop of your ring. It registers each word,
which adds one ``ring_clk`` cycle to the ring, and it serves a request whose
header arrives with ``HOPS`` and ``DONE`` at 0.

Outline and beamformer keep-out
-------------------------------

The die is a square of side ``S`` = 329.40 um less its north-east quadrant,
which is left to the beamformer. Both legs of the L are 164.70 um wide.
Coordinates are in um from the south-west corner of the block.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die polygon
     - (0, 0), (0, 329.40), (164.70, 329.40), (164.70, 164.70),
       (329.40, 164.70), (329.40, 0)
   * - bounding square
     - 329.40 x 329.40 um, 108,504 um\ :sup:`2`
   * - area of the L
     - 81,378 um\ :sup:`2`
   * - core
     - the same L, 1.08 um inside the edges of the die
   * - beamformer quadrant
     - x = 164.70 to 329.40, y = 164.70 to 329.40
   * - edges facing the beamformer
     - the inner north edge (y = 164.70, x = 164.70 to 329.40) and the inner
       east edge (x = 164.70, y = 164.70 to 329.40)

The side follows from the partition's outline, as the specification derives
in "Size of the L". A new partition netlist, for example at another
``LANES``, therefore gives a new outline. The blocks inside the L stand as
follows in the final layout:

.. list-table::
   :header-rows: 1

   * - instance
     - lower-left corner
     - orientation
     - size
   * - ``u_iter0``
     - (1.104, 168.750)
     - R180
     - 90.504 x 155.790 um
   * - ``u_iter1``
     - (6.480, 1.080)
     - R0
     - as ``u_iter0``
   * - ``u_iter2``
     - (108.864, 1.080)
     - R0
     - as ``u_iter0``
   * - ``u_iter3``
     - (211.248, 1.080)
     - R0
     - as ``u_iter0``
   * - input staging SRAMs (``u_stage_in``)
     - (92.688, 285.264), (145.820, 285.264)
     - MY, R0
     - 16.72 x 42.0 um
   * - output staging SRAMs (``u_stage_out``)
     - (310.520, 82.896), (310.520, 39.840)
     - R0
     - 16.72 x 42.0 um

The channels between the partitions are 11.88 um wide. The logic of the top
fills the inner strip of the west leg (x = 91.61 to 163.62), the output strip
at the east end of the south leg (x = 301.75 to 328.32) and the channels.

The block draws no row, pin, power strap or wire in the quadrant, and no pin
stands on the two inner edges. Signal wires of the top run in the core margin
up to about 0.2 um from the inner edges (an M5 wire ends at y = 164.51 um), so
keep the beamformer's shapes at the PDK's spacing from those edges. The bumps
over the quadrant belong to the beamformer.

Pins
----

All signal pins stand on the outer edges. The floorplan places each interface
in a region of its edge, and the spans below are those of the final layout.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - pins
     - edge
     - layers (pins)
     - span in the final layout
     - region allowed
   * - input stream
     - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tdata[63:0]``,
       ``s_axis_tlast``, ``s_axis_tuser``
     - 68
     - north edge of the west leg (y = 329.40)
     - M5 (37), M7 (31)
     - x = 93.61 to 161.17
     - x = 93.61 to 161.62
   * - output stream
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata[63:0]``,
       ``m_axis_tlast``, ``m_axis_tuser``
     - 68
     - east edge of the south leg (x = 329.40)
     - M4 (40), M6 (28)
     - y = 66.58 to 152.21
     - y = 3.08 to 161.62
   * - register ring
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data[15:0]``, ``ring_out_valid``, ``ring_out_data[15:0]``
     - 36
     - west edge (x = 0)
     - M4 (20), M6 (16)
     - y = 67.86 to 69.78
     - y = 10.0 to 70.0
   * - power handshake
     - ``pm_pwr_req``, ``pm_rail_good``, ``pm_rail_en``, ``pm_pwr_ack``
     - 4
     - west edge
     - M4 (3), M6 (1)
     - y = 69.80 to 70.00
     - y = 10.0 to 70.0
   * - clock, reset and test mode
     - ``clk`` (M6, y = 167.82), ``rst_n`` (M4, y = 158.41), ``test_mode``
       (M4, y = 159.56), ``scan_en`` (M6, y = 165.01)
     - 4
     - west edge
     - M4 (2), M6 (2)
     - y = 158.41 to 167.82
     - y = 156.87 to 168.75
   * - scan chains
     - ``scan_in[36:0]``, ``scan_out[36:0]``
     - 74
     - west edge
     - M4 (42), M6 (32)
     - y = 156.88 to 168.72
     - y = 156.87 to 168.75

The block has 254 signal pins and the three supply pins ``VDD_AO``,
``VDD_SRAD`` and ``VSS``. The ring and handshake pins enter near the
south-west corner, and their wires run north along the 5.40 um corridor west
of ``u_iter1``. The clock, reset and test pins sit at the mouth of the channel
between ``u_iter0`` and ``u_iter1``. The pin shapes themselves are in the
abstract and the DEF (see "Hand-off views").

Bumps and power grid
--------------------

The bump list (``power/srad_top.bumps.csv``, copied into the hand-off) is
written by the bump script from the floorplan. It gives the name, net
and centre of each bump in block coordinates.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - array
     - 50 um pitch in x and y, 16 um pads
   * - bump centres
     - x = 5.31 + 50 i, y = 12.81 + 50 j (i, j integers)
   * - pads kept
     - those that lie wholly on the die and off the beamformer's quadrant
   * - count
     - 30 bumps: 15 ``VSS``, 8 ``VDD_SRAD``, 7 ``VDD_AO``
   * - nets
     - ``VSS`` alternates with supply in both directions. A supply bump whose
       centre lies over a partition is ``VDD_SRAD``, and the other
       supply bumps are ``VDD_AO``.
   * - landing layer
     - your bump lands on the pad layer over the M9 supply pins of the block

The bump array of the chip must have pads at exactly these centres. Choose
the origin of the block on the chip to put them on your grid. The phase puts
``VDD_AO`` bumps over the output strip, over both channels of the south leg
and over the west channel, besides those over the inner strip. The assignment,
with rows from north to south:

.. list-table::
   :header-rows: 1

   * - y \\ x
     - 55.31
     - 105.31
     - 155.31
     - 205.31
     - 255.31
     - 305.31
   * - 312.81
     - ``VDD_SRAD``
     - ``VSS``
     - ``VDD_AO``
     - beamformer
     - beamformer
     - beamformer
   * - 262.81
     - ``VSS``
     - ``VDD_AO``
     - ``VSS``
     - beamformer
     - beamformer
     - beamformer
   * - 212.81
     - ``VDD_SRAD``
     - ``VSS``
     - ``VDD_AO``
     - beamformer
     - beamformer
     - beamformer
   * - 162.81
     - ``VSS``
     - ``VDD_AO``
     - ``VSS``
     - beamformer
     - beamformer
     - beamformer
   * - 112.81
     - ``VDD_SRAD``
     - ``VSS``
     - ``VDD_SRAD``
     - ``VSS``
     - ``VDD_SRAD``
     - ``VSS``
   * - 62.81
     - ``VSS``
     - ``VDD_AO``
     - ``VSS``
     - ``VDD_AO``
     - ``VSS``
     - ``VDD_AO``
   * - 12.81
     - ``VDD_SRAD``
     - ``VSS``
     - ``VDD_SRAD``
     - ``VSS``
     - ``VDD_SRAD``
     - ``VSS``

Under the bumps, M8 and M9 carry all three rails as a mesh of 1.5 um straps,
one every 2.5 um in the order ``VSS``, ``VDD_AO``, ``VSS``, ``VDD_SRAD``. The
mesh is phased to the array so that a ``VSS`` strap runs under each bump line
and each pad has straps of its net under it. M7 takes ``VDD_AO`` down to
the top's grid outside the partitions, and ``VDD_SRAD`` down to the M6 pins of
the grid of each partition. No ``VDD_AO`` strap comes down over a partition.
The grids of both levels are described in the specification, section "Grids".

The static-drop budget of the block covers the path from the bumps to the
cells. It is 2.4% of 0.7 V at the power of the sustained workload (2.0% in the
top and 0.4% in the partitions), which is the 3% limit at 1.25 times that
power. The drop in your package and bumps comes on top of it. At the
121.6 mW of the workload (TT, of which 27.7 mW in each partition) the
sign-off of runs I19 and T-H13 measured the following drops, which rest on the SRAM power
estimates and are therefore estimates too:

.. list-table::
   :header-rows: 1

   * - rail
     - top
     - partition
     - sum
   * - ``VDD_SRAD``
     - 1.676%
     - 0.080%
     - 1.756%
   * - ``VSS``
     - 0.741%
     - 0.083%
     - 0.825%
   * - ``VDD_AO``
     - 1.039%
     -
     - 1.039%

Power intent
------------

The power intent is ``power/srad_top.upf`` (UPF 2.1), with ``srad_top`` as
its design top. Read it at the scope of the block's instance in the chip's
power intent, and connect your supply nets to its three supply ports.

.. list-table::
   :header-rows: 1

   * - item
     - content
   * - supply ports and nets
     - ``VDD_AO``, ``VDD_SRAD``, ``VSS``, all inputs
   * - supply sets
     - ``SS_AO`` (``VDD_AO``, ``VSS``), ``SS_SRAD`` (``VDD_SRAD``, ``VSS``)
   * - ``PD_AO``
     - the whole top (staging, statistics, configuration, sequencer, clamps,
       clock and scan gates), primary supply ``SS_AO``, state ON only
   * - ``PD_SRAD``
     - ``u_iter0`` to ``u_iter3``, primary supply ``SS_SRAD``, default
       isolation supply ``SS_AO``, states ON and OFF (logic corrupt)
   * - power state table ``srad_pst``
     - RUN (``VDD_AO`` on, ``VDD_SRAD`` on) and IDLE (``VDD_AO`` on,
       ``VDD_SRAD`` off)
   * - isolation ``iso_srad_out``
     - all outputs of ``PD_SRAD``, at the parent, clamp value 0, isolation
       signal ``u_pwr_seq.u_test_clamp_open/Y`` active low, isolation supply
       ``SS_AO``
   * - interface cell
     - ``srad_clamp``, built of ``AND2x2``, ``AND2x4`` and ``AND2x6`` cells of
       the L and SL flavours
   * - left out of isolation
     - ``u_iter3/out_last``, ``u_iter3/out_step``, ``u_iter3/out_k1``,
       ``u_iter3/out_k2``, which have no reader
   * - switches, level shifters, retention
     - none

The block contains no power switch. Your regulator switches ``VDD_SRAD`` on
``pm_rail_en``. The library has no isolation cells, so the clamps are
ordinary AND gates that are already in the netlist, and the isolation
strategy describes them without inserting anything. No state of the table has
``VDD_AO`` off while ``VDD_SRAD`` is on. ``make check-upf`` reads each command
of the file on the top's database.

Power controller handshake
--------------------------

The sequencer ``srad_pwr_seq`` in the top drives the clamps, the partition
clock gates and the partition reset, and handshakes with your power
controller. Its two inputs are asynchronous. Its two outputs are registered
from the next state in the ``clk`` domain and never glitch.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
     - in the block
   * - ``pm_pwr_req``
     - in
     - 1 asks for ``VDD_SRAD`` on, 0 for off
     - two-flop synchroniser ``u_pwr_seq.u_sync_request`` on ``clk``, reset
       value 0
   * - ``pm_rail_good``
     - in
     - ``VDD_SRAD`` is within its limits
     - two-flop synchroniser ``u_pwr_seq.u_sync_rail_good`` on ``clk``, reset
       value 1
   * - ``pm_rail_en``
     - out
     - switch ``VDD_SRAD`` on
     - register, then the kept gate ``u_pwr_seq.u_test_rail_en``, which holds
       it at 1 while ``test_mode`` is 1
   * - ``pm_pwr_ack``
     - out
     - partitions powered and released (1), or isolated and off (0)
     - register, then the kept gate ``u_pwr_seq.u_test_pwr_ack``, which holds
       it at 1 while ``test_mode`` is 1. It is also synchronised onto
       ``ring_clk`` as ``STATUS.POWERED``.

An input change is first sampled at some ``clk`` edge, counted below as edge
1. It reaches the state machine at edge 2 and acts at edge 3.

.. list-table::
   :header-rows: 1

   * - event
     - edge
     - response (state)
   * - ``pm_pwr_req`` rises in OFF, ``pm_rail_good`` low
     - 3
     - ``pm_rail_en`` rises (RAIL_UP)
   * - ``pm_rail_good`` rises in RAIL_UP
     - 3
     - The partition clocks start with the partition reset asserted (RESET).
   * -
     - 19
     - The partition reset is released, the clamps open, ``pm_pwr_ack`` rises
       and ``s_axis_tready`` may rise (ON).
   * - ``pm_pwr_req`` falls in ON
     - 3
     - ``s_axis_tready`` falls, no new ``m_axis`` beat is presented, the clamps
       close and the partition clocks stop (STOP).
   * -
     - 4
     - ``pm_rail_en`` falls and the partition reset is asserted (RAIL_DOWN).
   * - ``pm_rail_good`` falls in RAIL_DOWN
     - 3
     - ``pm_pwr_ack`` falls (OFF).

The sequencer has no time-out. It waits in RAIL_UP until ``pm_rail_good``
rises and in RAIL_DOWN until it falls. It reads ``pm_pwr_req`` only in OFF and
ON. A change of request during a sequence is therefore served once the
sequence has finished. Your controller must keep these rules:

.. list-table::
   :header-rows: 1

   * - rule
     - reason
   * - Raise ``pm_rail_good`` only after ``pm_rail_en`` has risen and
       ``VDD_SRAD`` is within its limits.
     - The partition clocks start and the clamps later open on that sample
       alone.
   * - Lower ``pm_rail_good`` once ``VDD_SRAD`` is off after ``pm_rail_en``
       has fallen, and keep it low while the rail is off.
     - Power-down completes only when the sample shows the rail low, and OFF
       is left only on a sample that shows the request high and the rail low.
   * - Hold each level of ``pm_pwr_req`` until ``pm_pwr_ack`` has followed it.
     - A change that is undone before the sequencer reads it is missed, or
       costs a whole power cycle.
   * - Drive ``pm_pwr_req`` and ``pm_rail_good`` from glitch-free sources.
     - Each synchronised sample is taken as a level, and a sampled glitch
       acts like a real change.
   * - Synchronise ``pm_rail_en`` and ``pm_pwr_ack`` on the controller's clock.
     - They are ``clk``-domain registers, timed only to a 1 ns bound at the
       ports.
   * - Lower ``pm_pwr_req`` only after the last output beat of the last
       volume, unless you mean to abandon the volume in flight.
     - Power-down does not wait for data (see below).

The synchroniser of ``pm_rail_good`` resets to 1, so after ``rst_n`` a rail
that is still reported good is never taken for the answer to a new request.
Power-up starts only once ``pm_rail_good`` has been seen low. Because
``rst_n`` puts the sequencer in OFF and drops ``pm_rail_en``, a reset of the
``clk`` domain while the partitions are powered runs a whole power cycle
through your controller.

Power-down abandons the volume in flight. An ``m_axis`` beat already presented
is held until it is taken, ``STATUS.ABANDONED`` is set, and input framing
restarts at the next ``tuser`` beat. The specification gives the details in
"Power sequencing". The four-state power-cycle simulation of the final
netlists (``make check-power-cycle``) forces all ``VDD_SRAD`` nets unknown
while the rail is off and checks that no top output and no always-on
flip-flop goes unknown, and that the first 16-plane volume after power-up
matches the reference model.

Clocks and port budgets
-----------------------

You drive both clocks at their ports. The block has no generated clock. Each
partition takes ``clk`` through a clock gate in the top (``u_icg0`` to
``u_icg3``), which passes the clock on unchanged.

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - uncertainty, setup and hold
     - sinks
   * - ``clk``
     - 1.0 GHz (1,000 ps)
     - 100 MHz (10,000 ps)
     - 30 ps, 8 ps
     - the top's flip-flops and clock gates, the four staging SRAMs, the four
       partition clock gates
   * - ``ring_clk``
     - 100 MHz (10,000 ps), asynchronous to ``clk``
     - 100 MHz
     - 300 ps, 300 ps
     - the ring node and the ring side of the crossings (284 flip-flops)

You may stop ``ring_clk`` while ``STATUS.COMMIT_BUSY`` is 0 and no request is
on the ring. The ``clk`` domain keeps processing volumes meanwhile.

The block was signed off with 5% early and late derates on all cells and
wires, 10% on the SRAMs, a ``BUFx2_ASAP7_75t_L`` driving each input and
10 fF on each output. Check that your drivers and loads are no worse, or
time the block again in place with yours.

Budgets count from the mean clock arrival at the registers of the block, not
from the clock port. In the constraints of the block, each budget refers to
the clock at the register whose latency is nearest the mean latency of the
registers of that clock. A 450 ps input budget on ``clk`` therefore leaves
the block 1,000 - 30 - 450 = 520 ps from the port to its registers, and a
500 ps output budget leaves it 470 ps. The sign-off of run T-H13 measured
these mean arrivals at the registers of the top:

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 365 ps
     - 273 ps
     - 221 ps
   * - ``ring_clk``
     - 187 ps
     - 142 ps
     - 116 ps

The budgets, as maximum and minimum delay outside the block:

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - ``func``
     - ``shift``
   * - input stream
     - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tlast``,
       ``s_axis_tuser``
     - ``clk``
     - input 450 ps / 0
     - input 450 ps / 0
   * -
     - ``s_axis_tready``
     - ``clk``
     - output 500 ps / 0
     - output 500 ps / 0
   * - output stream
     - ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast``,
       ``m_axis_tuser``
     - ``clk``
     - output 500 ps / 0
     - output 500 ps / 0
   * -
     - ``m_axis_tready``
     - ``clk``
     - input 450 ps / 0
     - input 450 ps / 0
   * - reset
     - ``rst_n``
     - ``clk``
     - input 450 ps / 0
     - input 450 ps / 0
   * - register ring
     - ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - input 4,000 ps / 0
     - input 4,000 ps / 0
   * -
     - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - output 4,000 ps / 0
     - output 4,000 ps / 0
   * - scan chains on ``clk``
     - ``scan_in``, ``scan_out`` but bit 4
     - ``clk``
     - 250 ps / 0 each way
     - 4,000 ps / 0 each way
   * - scan chain 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``ring_clk``
     - 2,500 ps / 0 each way
     - 4,000 ps / 0 each way
   * - power handshake
     - ``pm_pwr_req``, ``pm_rail_good``
     - none
     - 1 ns to the first synchroniser stage, no hold check
     - as ``func``
   * -
     - ``pm_rail_en``, ``pm_pwr_ack``
     - none in ``func``, ``clk`` in ``shift``
     - 1 ns from the output register, no hold check
     - output 4,000 ps / 0
   * - test mode
     - ``test_mode``, ``scan_en``
     - static
     - held at 0
     - held at 1

The scan ports are quiet in ``func`` and get a quarter of the period there.
In ``shift`` the tester takes 4 ns of each 10 ns cycle on either side. The
exceptions of both modes, each with its reason:

.. list-table::
   :header-rows: 1

   * - exception
     - mode
     - reason
   * - ``set_case_analysis 0`` on ``test_mode`` and ``scan_en``
     - ``func``
     - The clamps, the partition clock gates and the power outputs follow the
       sequencer alone.
   * - ``set_case_analysis 1`` on ``test_mode`` and ``scan_en``
     - ``shift``
     - The chains are held in shift. ``test_mode`` keeps the clamps open, the
       partition clock gates on and ``pm_rail_en`` at 1 through kept gates.
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``pm_pwr_req`` and
       ``pm_rail_good``, with ``set_false_path -hold``
     - both
     - The inputs come from the power controller with no clock and pass
       two-flop synchronisers.
   * - ``set_max_delay 1000 -ignore_clock_latency`` to ``pm_rail_en`` and
       ``pm_pwr_ack``, with ``set_false_path -hold``
     - ``func``
     - The power controller synchronises them.
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``ring_clk`` to
       ``clk`` and back, with ``set_false_path -hold`` both ways
     - both
     - Configuration and status cross only by a synchronised four-phase
       handshake, and the two clocks are asynchronous.

Resets
------

Both reset ports are synchronous and active low, and each clears its own
domain alone. The block has no synchroniser on them. You must drive
``rst_n`` from the ``clk`` domain and ``ring_rst_n`` from the ``ring_clk``
domain, within their port budgets, and keep each clock running while its reset
is low.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what it leaves alone
   * - ``rst_n``
     - 4 ``clk`` cycles
     - The sequencer goes to OFF (rail dropped, clamps closed, partition
       clocks stopped). Staging is emptied, framing closed, the committed
       configuration returns to its reset values, the measured scale and
       ``VOLUMES`` are cleared and pending status events are dropped. Once
       it ends, the ring side of the crossings is cleared, and a commit
       that has not yet landed runs again after the clear.
     - The ring node keeps forwarding and serving, and the shadow registers
       keep what was written.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (40 ns)
     - The shadow registers and sticky status bits return to their reset
       values, the ring output goes idle, and the ring side of a commit in
       flight is abandoned. Once it ends, the ``clk`` side of the crossings
       is cleared.
     - The ``clk`` domain keeps processing volumes with its committed set,
       and events that it raises during or after the reset set
       ``FRAME_ERR`` and ``ABANDONED`` once the clear is over.
   * - partition reset (inside the block)
     - 16 ``clk`` cycles, issued by the sequencer
     - the partition flip-flops that have a reset, at each power-up, with
       the partition clock running
     -

The sequencer and the registers of ``s_axis_tready`` and ``m_axis_tvalid``
take the ``rst_n`` pin itself and answer at its first edge. The rest of the
``clk`` domain resets one edge later from a registered copy. After ``rst_n``
the committed set is back at its reset values. Commit the configuration
again before the next volume, at any time after ``rst_n`` ends, and poll
``COMMIT_BUSY`` until it reads 0, which takes longer than usual while the
clear runs (interface description, section "Commit"). Expect the power-up
sequence described in "Power controller handshake". What each port shows during the resets is
in the interface description, section "Ports during resets, power-down and
test". How a commit meets the resets is in the specification, section
"Resets".

Scan
----

All flip-flops are ASAP7 ``SDFH`` scan flip-flops with their reset in the
logic ahead of ``D``. The block has 37 chains, none of which mixes clocks or
supplies.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bit
     - chain
     - clock
     - flip-flops
     - end to end
   * - 0, 1
     - top chains 0 and 1
     - ``clk``
     - 637 each
     - inverted
   * - 2, 3
     - top chains 2 and 3
     - ``clk``
     - 638 each
     - not inverted
   * - 4
     - top chain 4
     - ``ring_clk``
     - 284
     - not inverted
   * - ``5 + 8*p + j``
     - chain ``j`` of ``u_iter<p>`` (32 chains)
     - ``clk`` through ``u_icg<p>``
     - 714 each
     - not inverted

To shift, you set ``test_mode`` and ``scan_en`` to 1 and drive ``clk`` and
``ring_clk`` at 100 MHz. The chains run from ``QN`` to ``SI``, so a bit is
inverted at each flip-flop it passes, and a chain of odd length inverts from
``scan_in`` to ``scan_out``. Your pattern tool must take this inversion from
the netlist. Each ``scan_out`` bit passes a kept AND gate with ``scan_en``
and reads 0 while ``scan_en`` is 0.

Raise ``test_mode`` only while ``pm_pwr_ack`` is 1 and keep ``VDD_SRAD`` on
for the whole test. While ``test_mode`` is 1 the kept gates hold
``pm_rail_en`` and ``pm_pwr_ack`` at 1, the clamps open and the partition
clock gates on, so that shifting the sequencer's flip-flops never switches the
rail. ``make check-scan-shift`` shifts through all 37 chains of the top with
its partitions, with ``pm_rail_en`` held at 1 and no unknown on ``scan_out``.

Hand-off views
--------------

First build both levels with ``make srad_iter srad_top``, then run ``make
handoff ECO=``. It copies the final databases, netlists and parasitics of
both levels, writes the top's abstract, timing views and constraints from the
routed top, reads the views back against the final netlist and DEF, and
lists each file with its size and checksum.

The files below are those of release 1.0 in ``build/handoff``. Release 1.2
hands off the top with ECO 1. Build it with ``make srad_top-eco1`` (``make
srad_top-eco1-x2`` for the derivative), and ``make handoff`` then writes the
same files into ``build/handoff_eco1``, or ``make handoff-x2`` into
``build/handoff_x2_eco1`` (section "ECO 1 and the capability register").

.. list-table::
   :header-rows: 1

   * - file
     - content
     - use
   * - ``build/handoff/srad_top/srad_top.lef``
     - abstract of the top: ``SIZE 329.4 BY 329.4``, obstructions over the L
       on every layer up to M9, the L as an ``OVERLAP`` polygon, the signal
       pins of the DEF, and each bump as a port of the M9 straps of its net
       under its pad, cut to the pad (two straps for a supply bump, three for
       ``VSS``). The pad layer is left open.
     - chip floorplan, placement and routing
   * - ``build/handoff/srad_top/srad_top_SS.lib``, ``srad_top_TT.lib``,
       ``srad_top_FF.lib``
     - timing view of the top in ``func``, written from the routed top with
       its parasitics, at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), with the derates folded into the setup and hold arcs
     - chip timing with the block as one cell
   * - ``build/handoff/srad_top/srad_top.func.SS.sdc``,
       ``srad_top.func.TT.sdc``, ``srad_top.func.FF.sdc``,
       ``srad_top.shift.SS.sdc``, ``srad_top.shift.TT.sdc``,
       ``srad_top.shift.FF.sdc``
     - the constraints of each mode with plain numbers, one file for each
       corner, budgets counted from the clock ports
     - checking your side of each port, and timing the block in place
   * - ``build/handoff/srad_top/final.v``
     - netlist of the top, with ``srad_iter`` and the staging SRAMs as
       instances
     - flat chip timing, gate-level simulation, equivalence
   * - ``build/handoff/srad_top/final_SS.spef``, ``final_TT.spef``,
       ``final_FF.spef``
     - parasitics of the top, one extraction given once for each corner
     - flat chip timing
   * - ``build/handoff/srad_top/final.def``, ``final.odb``
     - final layout of the top, with the partitions as blocks and the full
       M9 supply straps as pins
     - chip power-grid and IR analysis, ECO on the database
   * - ``build/handoff/srad_top/final.gds``
     - layout of the top merged with the partitions' layout, SRAMs as empty
       cells
     - chip GDS merge, DRC and LVS
   * - ``build/handoff/srad_top/srad_top.upf``
     - power intent
     - chip power intent and low-power checks
   * - ``build/handoff/srad_top/srad_top.bumps.csv``
     - bump name, net and centre
     - chip bump plan and package
   * - ``build/handoff/srad_iter/srad_iter.lef``
     - abstract of the partition, 90.504 x 155.790 um, signal pins on M5 on
       its north edge, supply pins on M6
     - reading the top's DEF, database and netlist with the partitions as
       blocks
   * - ``build/handoff/srad_iter/srad_iter_SS.lib``, ``srad_iter_TT.lib``,
       ``srad_iter_FF.lib``
     - timing views of the partition, with the 5% derates folded into the
       setup and hold arcs
     - timing the top's netlist with the partitions as cells
   * - ``build/handoff/srad_iter/final.v``, ``final_SS.spef``,
       ``final_TT.spef``, ``final_FF.spef``
     - netlist and parasitics of the partition
     - flat chip timing
   * - ``build/handoff/srad_iter/final.def``, ``final.odb``, ``final.gds``
     - final layout of the partition, SRAMs as empty cells
     - checks of the partition alone
   * - ``build/handoff/checks.txt``
     - the read-back of the views against the netlist and DEF, and of each
       hand-off SDC against the block's constraints
     - confirming the views before use (each line reads ``PASS``)
   * - ``build/handoff/manifest.txt``
     - each file with its size and SHA-256
     - confirming what you received
   * - ``tests/power_cycle/``
     - the four-state power-cycle simulation (``make check-power-cycle``)
     - rerunning it on your netlists

Note the following when you use the views:

- The technology LEF of the kit has the ``OVERLAP`` layer commented out.
  Enable it in your copy, or the LEF reader drops the L-shaped overlap
  polygon with a warning and sees only the square.
- The top's Liberty models ``func`` only. ``test_mode`` and ``scan_en`` have
  no arcs, ``scan_out`` none either, and ``pm_pwr_req`` and ``pm_rail_good``
  have setup arcs only. The ``clk`` and ``ring_clk`` pins carry the
  insertion delay of the clock trees of the block, against which your clock
  tree builder can balance. The view was written without an input driver.
  The derates of the block are folded into its setup and hold arcs, which
  your timing must not derate again, and its delay arcs are left to
  your own derates, as in the partition's views.
- Each hand-off SDC converts the budgets to the clock port. An input's
  ``-max`` is the budget plus the late latency, at that corner, of the
  register that the budget refers to, and its ``-min`` the budget plus the
  early latency. An output's ``-max`` is the budget less the early latency
  and its ``-min`` the budget less the late one. The header of each file
  gives the latencies. Drivers, loads and derates are left to your timing,
  and the exceptions are the same as above. The read-back times the final
  layout with each hand-off SDC and requires that no port reads a better
  slack than with the constraints of the block.
- The kit has one set of extraction rules, and the three SPEF files of a
  level are the same extraction. Only the timing views differ by corner.
- For flat timing, read ``srad_iter/final.v`` and ``srad_top/final.v``, link
  ``srad_top`` as a hierarchy, read the top's SPEF and then the partition's
  SPEF once for each of ``u_iter0`` to ``u_iter3`` (``read_spef -path``),
  and read the Liberty views of the kit's cells and SRAMs at the corner.

Two-lane derivative
-------------------

The derivative is the same block at ``LANES`` = 2, built with ``make
srad_iter-x2 srad_top-x2`` and handed off with ``make handoff-x2 ECO=``
into ``build/handoff_x2/``, with the files named as above. Its ports, pin
rules, clocks, modes, supplies, power intent, budgets and register map are
those of release 1.0. What differs is the size, the bumps and the rate:

.. list-table::
   :header-rows: 1

   * - item
     - derivative
     - release 1.0
   * - side ``S`` of the L, legs
     - 352.08 um, 176.04 um
     - 329.40 um, 164.70 um
   * - die polygon
     - (0, 0), (0, 352.08), (176.04, 352.08), (176.04, 176.04),
       (352.08, 176.04), (352.08, 0)
     - as in "Outline and beamformer keep-out"
   * - bounding square, area of the L
     - 123,960 um\ :sup:`2`, 92,970 um\ :sup:`2`
     - 108,504 um\ :sup:`2`, 81,378 um\ :sup:`2`
   * - partition, lower-left corners
     - 99.090 x 167.130 um; ``u_iter0`` (1.110, 180.090) R180, ``u_iter1``
       (6.480, 1.080), ``u_iter2`` (117.456, 1.080), ``u_iter3``
       (228.432, 1.080)
     - 90.504 x 155.790 um
   * - staging SRAMs
     - input (101.280, 307.920) MY and (157.160, 307.920); output
       (333.200, 88.560) and (333.200, 45.504)
     - as above
   * - ``s_axis`` pins, north edge of the north leg
     - x = 102.25 to 172.94
     - x = 93.61 to 161.17
   * - ``m_axis`` pins, east edge of the south leg
     - y = 56.65 to 157.07
     - y = 66.58 to 152.21
   * - ring and power handshake pins, west edge
     - y = 67.86 to 70.00
     - the same
   * - clock, reset and scan pins, west edge
     - y = 168.30 to 180.01
     - y = 156.88 to 168.72
   * - bumps (``power/srad_top_x2.bumps.csv``)
     - 33: 17 ``VSS``, 12 ``VDD_SRAD`` (three over each partition), 4
       ``VDD_AO``; array phase 35.80 um in x, 24.15 um in y
     - 30: 15 ``VSS``, 8 ``VDD_SRAD``, 7 ``VDD_AO``
   * - power on the sustained workload (TT)
     - 157.7 mW, of which 36.6 mW in each partition
     - 121.6 mW, of which 27.7 mW in each partition
   * - sustained rate
     - 1.918 voxels per cycle, at most 22 stall cycles a plane
     - 0.964 voxels per cycle, at most 38 stall cycles a plane

The derivative's array puts no bump column over the two channels of the
south leg. Their clamps and link buffers take ``VDD_AO`` from the M8 and M9
mesh, which your package must feed at all four ``VDD_AO`` bumps. The
derivative's static-drop budget is 0.2% in the partition and 2.2% in the
top, 2.4% in all at the workload power as for release 1.0.

ECO 1 and the capability register
---------------------------------

Release 1.2 is both products with ECO 1, which adds the read-only register
``CAPS`` at ring address 0x13. It holds the lane count in bits ``[3:0]`` and
the register-map revision in bits ``[7:4]``, and no reset, power-down or mode
changes it. Release 1.4 is the fast grade with ECO 2, which raises the
revision to 2 and adds the speed grade in bits ``[11:8]``: 0 for ``clk`` at
1.0 GHz and 1 for 1.1 GHz. The parts read as follows:

.. list-table::
   :header-rows: 1

   * - part
     - ``CAPS`` (0x13)
   * - releases 1.4 and 1.5, fast grade (two lanes, 1.1 GHz)
     - 0x0122
   * - releases 1.2 and 1.5, one lane
     - 0x0011
   * - releases 1.2 and 1.5, two lanes, and release 1.3, fast grade
     - 0x0012
   * - release 1.0 (one lane) and release 1.1 (two lanes)
     - 0, an unused address

Read ``CAPS`` once the ring is out of reset, before you choose the volume
rate and the clock. A revision of 2 means that bits ``[3:0]`` give the
lanes and bits ``[11:8]`` the grade. A revision of 1 means that bits
``[3:0]`` give the lanes and that the grade is unknown: parts of release 1.3
run at 1.1 GHz and read 0 in bits ``[11:8]``, as the 1.0 GHz parts of
release 1.2 do. The engine sustains about one voxel per cycle at one lane
and about two at two lanes. A revision of 0 means that the part has no
capability register and that its lane count is unknown. Parts of releases
1.0 and 1.1 cannot be told apart by their registers, nor can those of
releases 1.2 and 1.3 at two lanes, so your software must then know the part
by other means. The register is given in full in the interface description
(section "Registers").

Since release 1.5 every top is laid out from its revision's RTL, with
``CAPS`` in its synthesised logic. It keeps each product's ports, pins, outline and
partitions, and the bump map of the one-lane product and of the derivative,
so your floorplan, pin and bump plans for them stay as they are. The fast
grade's bump map changes (section "Fast grade with spare cells and ECO 2").
In release 1.2, ECO 1 was made on each product's signed-off routed top and
kept its placement and clock tree as well.

Fast grade
----------

Release 1.3 adds the fast grade: the two-lane part of release 1.2 (ECO 1
included, so ``CAPS`` reads 0x0012) implemented again for ``clk`` at
1.1 GHz (0.909 ns), which gives a peak of 2.2 Gvoxels a second. You build
it with ``make srad_iter-x2_fast srad_top-x2_fast`` and get its views with
``make handoff-x2_fast`` in ``build/handoff_x2_fast/``, named as above. Its
RTL, ports, pin rules, modes, supplies, power intent and register map are the
derivative's. ``CAPS`` reads 0x0012 on both grades, so your SoC tells a fast
part from a derivative only by the clock setting that it gives the engine.
Clocking a derivative part at 1.1 GHz is not signed off.

.. list-table::
   :header-rows: 1

   * - item
     - fast grade (release 1.3)
     - derivative (releases 1.1 and 1.2)
   * - ``clk`` in the functional mode
     - 0.909 ns, 30 ps setup and 8 ps hold uncertainty
     - 1.000 ns, the same uncertainties
   * - ``clk`` in shift, ``ring_clk``
     - 10 ns; 10 ns with 300 ps
     - the same
   * - stream port budgets
     - 0.45 ns in, 0.50 ns out, so the block keeps 0.459 ns of the input
       cycle and 0.409 ns of the output cycle
     - 0.45 ns in, 0.50 ns out (0.55 and 0.50 ns kept)
   * - ``pm_*`` and crossing bounds
     - 0.909 ns, one functional period
     - 1.0 ns
   * - side ``S`` of the L, bounding square
     - 352.08 um, 123,960 um\ :sup:`2`
     - the same
   * - partition, lower-left corners
     - 99.198 x 167.400 um; ``u_iter0`` (1.098, 180.360) R180, ``u_iter1``
       (6.480, 1.080), ``u_iter2`` (117.600, 1.080), ``u_iter3``
       (228.672, 1.080)
     - 99.090 x 167.130 um; ``u_iter0`` (1.110, 180.090) R180, ``u_iter1``
       (6.480, 1.080), ``u_iter2`` (117.456, 1.080), ``u_iter3``
       (228.432, 1.080)
   * - staging SRAMs
     - input (101.376, 307.920) MY and (157.160, 307.920); output
       (333.200, 88.560) and (333.200, 45.504)
     - input (101.280, 307.920) MY and (157.160, 307.920); output the same
   * - ``s_axis`` pins, north edge of the north leg
     - x = 102.35 to 126.35
     - x = 102.25 to 172.94
   * - ``m_axis`` pins, east edge of the south leg
     - y = 55.57 to 143.92
     - y = 56.65 to 157.07
   * - clock, reset and scan pins, west edge
     - y = 168.49 to 180.30
     - y = 168.30 to 180.01
   * - ring and power handshake pins, west edge
     - y = 67.86 to 70.00
     - the same
   * - bumps (``power/srad_top_x2_fast.bumps.csv``)
     - 33: 17 ``VSS``, 12 ``VDD_SRAD`` (three over each partition), 4
       ``VDD_AO``; array phase 35.97 um in x, 24.42 um in y
     - 33, the same nets; phase 35.80 um, 24.15 um
   * - views
     - Liberty at SS, TT and FF from the fast constraints; hand-off SDC of
       both modes at each corner with ``clk`` at 0.909 ns
     - from the derivative's constraints

The bump array moves with the partition, 0.27 um taller, so your package's
bump map for the fast grade is ``power/srad_top_x2_fast.bumps.csv``, not the
derivative's. On the sustained workload the fast
grade draws 169.7 mW (TT), 39.5 mW in each partition, and sustains 1.918
voxels a cycle with at most 22 stall cycles a plane, 2.11 Gvoxels a second
at 1.1 GHz. Its static drop at workload power is 0.104% in the partition and
2.049% in the top on ``VDD_SRAD``, under the same 0.2% and 2.2% budgets as
the derivative's, with the same grid, so your package must hold the same
supply quality at the bumps.

Fast grade with spare cells and ECO 2
-------------------------------------

Release 1.4 is the fast grade's base revision with spare cells at both
levels and ECO 2 on its top, which sets ``CAPS`` to 0x0122 (revision 2,
grade 1 for 1.1 GHz, two lanes). You build it as before with ``PRODUCT=x2_fast``;
``make handoff-x2_fast`` hands off the ECO'd top (level
``srad_top_x2_fast_eco2``) with the base revision's partition in
``build/handoff_x2_fast_eco2/``. Clocks,
budgets, modes, supplies, power intent and pin rules are those of release
1.3. The spares are placed cells, so the partition and the L grow and the
positions that your floorplan takes change:

.. list-table::
   :header-rows: 1

   * - item
     - releases 1.5 and 1.6
     - release 1.3
   * - side ``S`` of the L, bounding square
     - 354.24 um, 125,486 um\ :sup:`2`
     - 352.08 um, 123,960 um\ :sup:`2`
   * - partition, lower-left corners
     - 99.738 x 168.210 um; ``u_iter0`` (1.086, 181.170) R180, ``u_iter1``
       (6.480, 1.080), ``u_iter2`` (118.128, 1.080), ``u_iter3``
       (229.728, 1.080)
     - 99.198 x 167.400 um; see the section "Fast grade"
   * - staging SRAMs
     - input (101.904, 310.080) MY and (158.240, 310.080); output
       (335.360, 89.136) and (335.360, 46.032)
     - see the section "Fast grade"
   * - ``s_axis`` pins, north edge; ``m_axis`` pins, east edge
     - x = 102.83 to 173.97; y = 65.04 to 155.92
     - x = 102.35 to 126.35; y = 55.57 to 143.92
   * - clock, reset and scan pins; ring and power handshake pins, west edge
     - y = 169.36 to 181.16; y = 67.86 to 70.00
     - y = 168.49 to 180.30; the same
   * - bumps (``power/srad_top_x2_fast.bumps.csv``)
     - 33: 16 ``VSS``, 12 ``VDD_SRAD`` (three over each partition), 5
       ``VDD_AO``, ``VSS`` alternating with supply; array phase 45.00 um in
       x, 30.00 um in y
     - 33: 17 ``VSS``, 12 ``VDD_SRAD``, 4 ``VDD_AO``
   * - ``CAPS``
     - 0x0122
     - 0x0012

The array's phase and checkerboard differ from release 1.3's, so your
package's bump map for the fast grade must be taken from this release's list.
At workload power the static drop is 0.091% in the partition and 2.027% in
the top on ``VDD_SRAD``, 1.075% on ``VSS`` and 1.019% on ``VDD_AO``, under
the same budgets.

The hand-off lists the spare cells of each level
(``srad_iter.spares.txt`` and ``srad_top.spares.txt`` beside the views:
instance, kind, location and supply), written from the final layouts. A
later metal-only change must take its cells from that list. The partition
has 64 clusters on ``VDD_SRAD``, and the top 58 on ``VDD_AO``, all of them
free since release 1.5, whose top holds ``CAPS`` revision 2 in its synthesised
logic.

Known limits
------------

The sign-off of runs I19 and T-H13 gave ``SIGNOFF PASS`` at both levels.
These are the limits that you inherit with the block.

.. list-table::
   :header-rows: 1

   * - limit
     - what rests on it
   * - The kit's SRAM views (``fakeram_256x64``, ``fakeram7_256x32``) are
       typical only and have no layout.
     - Each path through an SRAM was timed on the typical view with a 10%
       derate, so the SRAM path slacks are estimates. The SRAM power is the
       specification's fixed figure (1.8 mW for each 256x64 and 1.1 mW for each
       256x32, 11.2 mW in each partition and 7.2 mW of staging in the top), so
       the power and IR-drop figures are estimates. The GDS holds the SRAMs as
       empty cells named after their masters, and DRC and LVS took them as
       their LEF pins. A real SRAM
       with the same footprint and pins must take their place.
   * - DRC ran on a sample of windows.
     - The deck of 258 rules ran on 218 of the top's 1,089 windows and on 36
       of the partition's 160 in the sign-off, and with two further seeds on
       384 distinct windows of the top and 67 of the partition, with no
       violation. The 217,240 markers of the top (in 15 rules) and the 41,305
       of the partition (in 12 rules) lie in rules that stock blocks break too
       and were not judged. Your full-chip DRC covers the rest.
   * - ASAP7 has no LVS deck.
     - LVS traced the metal and vias of the GDS to the cells' pins and
       extracted no device. It found no short, no open of the top's 20,714
       nets or the partition's 25,512, and a label on every port. At the top
       the partitions were traced to their pins and checked inside only at
       their level.
   * - The scan capture cycle was not timed as a separate mode.
     - Sign-off timed ``func`` and ``shift``. A capture with ``scan_en`` at 0
       and ``test_mode`` at 1 rests on those two modes.
   * - ``LANES`` is 1 in release 1.0.
     - The engine sustains about one voxel per cycle, and the two-lane
       derivative about two. The sustained workload
       measured a worst plane of 38 stall cycles, so 0.964 voxels per cycle,
       and the input needs only one beat every four cycles. The two-lane
       derivative above sustains two voxels per cycle in a larger L.
