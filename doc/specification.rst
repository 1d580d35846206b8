Gutteron-SRAD specification
===========================

Gutteron-SRAD is the volumetric speckle-reducing anisotropic diffusion (SRAD)
engine of a 4D matrix-probe ultrasound SoC. It takes volumes of 32 x 32 voxel
lines, one depth plane at a time, from the SoC's DMA over AXI4-Stream, runs
four diffusion iterations on them and returns the filtered volume on a second
AXI4-Stream port. It is built on ASAP7 for 1.0 GHz at the slow corner (SS,
0.63 V, 100 C).

The engine is a chain of four identical iteration partitions (``srad_iter``,
instances ``u_iter0`` to ``u_iter3``) on the switched supply ``VDD_SRAD``,
inside an always-on top (``srad_top``) on ``VDD_AO``. The top stages the
streams, measures the speckle scale of each volume, holds the configuration
behind a register-ring node and sequences the partitions' supply.

Port and register tables are in the interface description (``interface.rst``).
This page gives the function, the formats, the pipelines, the floorplan, the
clocking and the budgets.

Volumes and streams
-------------------

A volume has ``N`` planes, 1 to 512, set by the ``PLANES`` register as
``N - 1``. A plane is 32 rows of 32 voxels. A voxel is a 12-bit unsigned
intensity. A stream beat carries four voxels of one row in 16-bit slots:

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - slot ``i`` of a beat
     - ``tdata[16*i+11:16*i]``; input bits ``[16*i+15:16*i+12]`` are ignored,
       output bits there are 0
   * - beat ``b`` of a plane (0 to 255)
     - row ``y = b / 8``, voxels ``x = 4*(b % 8) + i``
   * - ``tlast``
     - on beat 255 of every plane
   * - ``tuser``
     - on beat 0 of plane 0 of every volume

Voxel ``(x, y, z)`` has ``x`` along the row, ``y`` across rows and ``z`` the
plane index in arrival order.

Diffusion iteration
-------------------

Every partition runs one iteration ``I -> I'`` on the whole volume in two
passes. Neighbours outside the volume are replaced by the nearest voxel inside
it (face replication): coordinates are clamped to ``0..31`` in ``x`` and ``y``
and to ``0..N-1`` in ``z``.

Pass 1: conductance
~~~~~~~~~~~~~~~~~~~

For each voxel with intensity ``I`` and its six neighbours ``I_k``
(``k`` = W, E, N, S, D, U for ``x-1``, ``x+1``, ``y-1``, ``y+1``, ``z-1``,
``z+1``):

.. list-table::
   :header-rows: 1

   * - quantity
     - definition
     - width
   * - ``d_k``
     - ``I_k - I``
     - 13 bits signed
   * - ``G2``
     - sum of ``d_k * d_k`` over the six neighbours
     - 27 bits
   * - ``S``
     - sum of ``I_k`` over the six neighbours
     - 15 bits
   * - ``L``
     - ``S - 6*I`` (the Laplacian)
     - 16 bits signed
   * - ``Nq``
     - ``max(0, 18*G2 - L*L)``
     - 31 bits
   * - ``D``
     - ``S*S``
     - 30 bits
   * - ``sh``
     - ``max(0, bitlen(D) - 12)``, where ``bitlen(0) = 0``
     - 5 bits
   * - ``Dt``
     - ``D >> sh``
     - 12 bits
   * - ``Nt``
     - ``min(Nq >> sh, 2**20 - 1)``
     - 20 bits
   * - ``num``
     - ``K1 * Dt * 256``
     - 38 bits
   * - ``den``
     - ``Nt * 2**15 + K2 * Dt``
     - 36 bits
   * - ``c``
     - 255 if ``den = 0``, else ``min(255, floor(num / den))``
     - 8 bits

This is the instantaneous coefficient of variation of the 3D SRAD model,
``q**2 = (G2/2 - L**2/36) / (I + L/6)**2``, multiplied through by 36 so that
every constant is an integer: ``q**2 = Nq / D``. The conductance against the
iteration's speckle scale ``s = q0**2`` is

``c(q) = 1 / (1 + (q**2 - s) / (s * (1 + s))) = (s + s**2) / (q**2 + s**2)``,

so with ``K1 = s + s**2`` and ``K2 = s**2`` it becomes ``K1*D / (Nq + K2*D)``.
``D`` and ``Nq`` are scaled down together until ``D`` fits 12 bits, which
keeps the divider 36 bits wide and the ratio to 11 significant bits. The
8-bit conductance ``c`` stands for ``c / 256``. Note that a zero neighbourhood
around a zero voxel gives ``den = 0`` and full conductance.

``K1`` and ``K2`` are 18-bit unsigned numbers with 15 fraction bits (U3.15).
They come with the volume's header, one pair for each iteration.

Pass 2: divergence update
~~~~~~~~~~~~~~~~~~~~~~~~~

With ``c(x, y, z)`` from pass 1, ``cC = c(x, y, z)``, ``cE = c(x+1, y, z)``,
``cS = c(x, y+1, z)`` and ``cU = c(x, y, z+1)`` (coordinates clamped as
above):

.. list-table::
   :header-rows: 1

   * - quantity
     - definition
     - width
   * - ``V``
     - ``cE*d_E + cC*d_W + cS*d_S + cC*d_N + cU*d_U + cC*d_D``
     - 24 bits signed
   * - ``P``
     - ``lambda * V``
     - 32 bits signed
   * - ``I'``
     - ``min(4095, max(0, I + ((P + 2**15) >>> 16)))``
     - 12 bits

``lambda`` is the 8-bit time step (``STEP`` register, value ``lambda/256``).
The explicit scheme is stable for ``lambda`` up to 42 (1/6); larger values
are accepted and computed as written. ``>>>`` is an arithmetic shift, so the
rounding is to the nearest value, halves upwards.

Speckle scale and schedule
--------------------------

The top measures each input volume over the region box of that volume's
configuration snapshot (``BOX_X``, ``BOX_Y``, ``BOX_Z0``, ``BOX_Z1``, bounds
inclusive). With ``n`` voxels in the box, ``S1`` their sum and ``S2`` the sum
of their squares:

.. list-table::
   :header-rows: 1

   * - quantity
     - definition
   * - measured scale ``sm``
     - ``min(65535, floor(32768 * (n*S2 - S1*S1) / (S1*S1)))`` (U1.15);
       when ``S1 = 0`` or ``n = 0`` the previous scale is kept
   * - base scale ``s`` of a volume
     - ``SCALE_INIT`` of the volume's own snapshot when ``CTRL.FIXED_SCALE``
       is 1, and until a volume accepted whole since ``rst_n`` has been
       measured; otherwise ``sm`` of the last volume that was accepted whole
       before this volume's first beat
   * - iteration ``i`` scale ``s_i``
     - ``min(65535, (s * SCHED_i) >> 7)``, ``SCHED_i`` being U1.7
   * - ``K2_i``
     - ``(s_i * s_i) >> 15``
   * - ``K1_i``
     - ``s_i + K2_i``

A volume is accepted whole when its last input beat is accepted, and every
such volume is measured, whatever ``CTRL.FIXED_SCALE``. Its measured scale
stands even if a power-down later discards its output. A volume that is
abandoned before its last input beat, or cut short, leaves the measured scale
unchanged. A box whose first bound lies beyond its last is empty.
The statistics, the scale and the configuration are kept while ``VDD_SRAD`` is
off, so the first volume after power-up uses the scale measured before
power-down. ``rst_n`` clears the measured scale.

Framing
-------

The input port counts beats against the snapshot that it took at the volume's
``tuser`` beat. The counts decide the structure, and ``tlast`` is only
checked:

.. list-table::
   :header-rows: 1

   * - input
     - outcome
   * - ``tuser`` beat while no volume is open
     - accepted, snapshot taken, volume opened
   * - beat without ``tuser`` while no volume is open
     - accepted and dropped, ``STATUS.FRAME_ERR`` set
   * - ``tlast`` missing on beat 255 or present elsewhere
     - beat used as counted, ``STATUS.FRAME_ERR`` set
   * - ``tuser`` beat while a volume is open (volume cut short)
     - not accepted; the open volume is completed with zero beats up to its
       plane count, ``STATUS.FRAME_ERR`` is set, and the ``tuser`` beat is
       accepted afterwards as the start of the next volume

A volume completed with zero beats is processed and output like any other,
and does not update the measured scale.

Configuration
-------------

The configuration registers are written over the register ring on
``ring_clk`` into a shadow set. Writing 1 to ``CTRL.COMMIT`` copies the shadow
set into a hold register and hands it to the ``clk`` domain by a four-phase
synchronised handshake. The ``clk`` domain keeps the last committed set, and
takes a snapshot of it at every ``tuser`` beat that it accepts. The snapshot
travels with the volume through staging: framing, the region box, the
schedule and the header all use it, so a commit never splits a volume.

Power sequencing
----------------

Clamps, clock gates and reset of the partitions are driven by the sequencer
(``srad_pwr_seq``) in the top. ``pm_pwr_req`` and ``pm_rail_good`` pass
two-flop synchronisers.

.. list-table::
   :header-rows: 1

   * - state
     - ``pm_rail_en``
     - partition clock
     - partition reset
     - clamps
     - ``pm_pwr_ack``
     - leaves when
   * - OFF
     - 0
     - stopped
     - asserted
     - closed
     - 0
     - ``pm_pwr_req`` = 1 and ``pm_rail_good`` = 0, both synchronised
   * - RAIL_UP
     - 1
     - stopped
     - asserted
     - closed
     - 0
     - ``pm_rail_good`` = 1
   * - RESET
     - 1
     - running
     - asserted
     - closed
     - 0
     - 16 cycles have passed
   * - ON
     - 1
     - running
     - released
     - open
     - 1
     - ``pm_pwr_req`` = 0
   * - STOP
     - 1
     - stopped
     - released
     - closed
     - 1
     - next cycle
   * - RAIL_DOWN
     - 0
     - stopped
     - asserted
     - closed
     - 1
     - ``pm_rail_good`` = 0, then to OFF

The synchronisers of OFF are refilled after ``rst_n`` before OFF can be left,
so a ``pm_rail_good`` that is still high from before a reset is never taken
for the answer to a new request: power-up starts only once ``pm_rail_good``
has been seen low. In ON and in the step to STOP the input port drops
``s_axis_tready`` as soon as ``pm_pwr_req`` is seen low, and the volume in
flight is abandoned: staging is emptied, an output beat that is already
presented is held until it is accepted, ``STATUS.ABANDONED`` is set and input
framing restarts at the next ``tuser`` beat. Power-down never waits for data.

In test mode (``test_mode`` = 1) kept gates hold ``pm_rail_en`` at 1, the
clamps open, the partition clock gates on and ``pm_pwr_ack`` at its value
when ``test_mode`` rose, so that shifting the sequencer's flip-flops never
switches the rail. Test starts only with the partitions powered.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - effect
   * - ``rst_n``
     - every ``clk`` flip-flop of the top
     - 4 ``clk`` cycles
     - sequencer to OFF (rail dropped, clamps closed, partition clocks
       stopped), staging emptied, framing closed, committed configuration to
       its reset values, measured scale cleared. The ring node keeps running;
       a commit in flight completes after the reset ends.
   * - ``ring_rst_n``
     - the ring node and the ``ring_clk`` side of the crossings
     - 4 ``ring_clk`` cycles
     - shadow registers to reset values, ring output idle, a commit in flight
       is dropped. The ``clk`` domain keeps its committed set.
   * - partition reset
     - every flip-flop of the four partitions
     - 16 ``clk`` cycles, by the sequencer
     - issued at every power-up with the partition clock running

No port accepts a transfer while the logic behind it is in reset:
``s_axis_tready`` and ``m_axis_tvalid`` are 0 during ``rst_n`` and while the
partitions are not ON, and ``ring_out_valid`` is 0 during ``ring_rst_n``.
Sizing
------

``LANES``, the number of voxels a partition takes per cycle, sets the size
of the engine; the specification accepts 1 to 3 and scales the throughput
with it. A plane takes ``32*ceil(32/LANES)`` cycles plus at most 64 stall
cycles, so the sustained rate is ``LANES`` voxels per cycle less the stalls.
The value was chosen at the first synthesis of the partition as the one that
comes nearest the estimate of 22,000 cells, with no function added or
removed. The counts come from the project's synthesis (slow corner, LVT and
SLVT, clock gating, registers kept):

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - flip-flops
     - clock gates
     - SLVT
     - distance from 22,000
   * - 1
     - 18,248
     - 5,712
     - 230
     - 8.2%
     - 3,752
   * - 2
     - 26,560
     - 7,095
     - 293
     - 9.5%
     - 4,560
   * - 3
     - 35,559
     - 8,618
     - 355
     - 10.8%
     - 13,559

``LANES`` is therefore 1. With four partitions of about 20,000 placed cells
and a top of about 11,000, the engine comes near the planned 100,000 placed
instances. The engine then sustains about one voxel per cycle; at
``LANES`` = 2 the same RTL sustains about two (see the run records).

Reference model and test vectors
--------------------------------

The reference model (``model/srad_model.py``) computes, bit for bit, the
output stream that the engine must produce for a sequence of input volumes.
It is functional and not cycle-accurate. It is written in Python 3 with the
standard library alone and uses only integers, so that every width, shift,
clamp and rounding of the sections above is reproduced exactly. You can
import it from a testbench script or a unit test of a partition.

.. list-table::
   :header-rows: 1

   * - function
     - result
   * - ``conductance(center, nbrs, k1, k2)``
     - ``c`` of one voxel, 0 to 255, with ``nbrs`` in the order W, E, N, S,
       D, U
   * - ``update(center, nbrs, c_center, c_east, c_south, c_up, step)``
     - ``I'`` of one voxel, 0 to 4095
   * - ``conductance_volume(volume, k1, k2)``
     - the conductance of every voxel, as pass 1 writes it
   * - ``iteration(volume, k1, k2, step)``
     - the volume after one iteration, with face replication
   * - ``schedule(s, sched4)``
     - the four ``(K1, K2)`` pairs of a base scale
   * - ``measure(volume, box)``
     - the measured scale ``sm`` of a volume, or ``None`` when the previous
       scale is kept
   * - ``process(records)``, ``run(records)``
     - the output volumes of a sequence, with the base scale carried from
       volume to volume (``process`` also gives the base scale and
       ``SCALE_MEAS`` of each volume)

A volume is a list of planes indexed ``volume[z][y][x]``. A record holds the
data and the configuration snapshot of one volume, with its kind and a flag
for an ``rst_n`` pulse before it. The model treats the sequence as follows:

* The base scale is ``SCALE_INIT`` of the volume's own snapshot when
  ``FIXED_SCALE`` is 1, and otherwise ``sm`` of the last volume accepted whole
  since ``rst_n``. Until such a volume has been measured, ``SCALE_INIT`` is
  used.
* Every volume accepted whole is measured, also when ``FIXED_SCALE`` is 1.
  A measurement that gives no result (``n = 0`` or ``S1 = 0``) keeps the
  previous scale.
* A cut-short volume is padded with zero beats to its plane count and
  processed in full. Neither it nor an abandoned volume changes the measured
  scale.

Output plane ``z`` depends on input planes up to ``z + 8``, because pass 2
uses ``c`` of the next plane, row and voxel and so reaches two planes further
in each iteration. For an abandoned volume the engine can therefore deliver
only a prefix of the output.

Checking the model
~~~~~~~~~~~~~~~~~~

Run the checks from the top of the repository:

.. code-block:: sh

   python3 model/srad_model.py --self-test
   python3 model/check_model.py

The self-test compares about 35 hand-computed results: a flat volume, a single
bright voxel in three planes and in one plane, ``den = 0``, saturation at 255,
clamping of ``I'`` at 0 and 4095, rounding of halves, face replication at the
corners, the schedule at its limit, the measured scale and the scale carried
through a sequence. ``check_model.py`` compares the conductance with the
closed form ``256 (s + s**2) / (q**2 + s**2)`` on random neighbourhoods, within
the quantisation of ``Dt`` and ``Nt`` plus one, and checks every width of the
tables against extreme inputs. It also checks that flat volumes and
``STEP = 0`` leave a volume unchanged, that ``V`` sums to zero over a volume,
that an iteration commutes with swapping axes, that a cut-short volume equals
its padded volume, and that every case file below agrees with the model.
Both scripts end with a line ``N passed, N failed`` and exit with 1 on a
failure.

Test vectors
~~~~~~~~~~~~

The testbench reads its vectors from ``tests/cases``, which is written by

.. code-block:: sh

   python3 model/gen_cases.py

with fixed seeds, so that the files are the same on every run. Every file
begins with a comment line saying that it is generated and must not be
edited. The files contain hex words and ``//`` comments only, for
``$readmemh``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``NAME.vol.hex``
     - 17 words for each volume, in the order of the table below, then the
       word ``ffffffff`` in place of a next record
   * - ``NAME.in.hex``
     - the input beats that the testbench sends, every volume in order, one
       64-bit ``tdata`` word of 16 hex digits a line
   * - ``NAME.out.hex``
     - the expected output beats of every volume in order, 16 hex digits a
       line, with bits ``[16*i+15:16*i+12]`` at 0. An abandoned volume is
       given in full, as if it had completed.
   * - ``NAME.count.hex``
     - the number of volumes, of input beats and of output beats
   * - ``NAME.scale.hex``
     - two words for each volume: the base scale and ``SCALE_MEAS`` after the
       volume's last input beat

.. list-table::
   :header-rows: 1

   * - word
     - field
     - meaning
   * - 0
     - ``planes_m1``
     - ``PLANES`` (``N - 1``)
   * - 1
     - ``step``
     - ``STEP``
   * - 2
     - ``scale_init``
     - ``SCALE_INIT``
   * - 3
     - ``fixed_scale``
     - ``CTRL.FIXED_SCALE``
   * - 4 to 7
     - ``sched0`` to ``sched3``
     - ``SCHED_0`` to ``SCHED_3``
   * - 8 to 13
     - ``box_x0``, ``box_x1``, ``box_y0``, ``box_y1``, ``box_z0``, ``box_z1``
     - region box, bounds inclusive
   * - 14
     - ``beats_sent``
     - input beats sent for the volume, ``256*N`` unless the volume is cut
       short or abandoned
   * - 15
     - ``kind``
     - 0, 1 or 2, as below
   * - 16
     - ``reset_before``
     - 1 when ``rst_n`` is pulsed before the volume, which then takes its
       base scale from its own ``scale_init``

The fields from ``planes_m1`` to ``box_z1`` are the configuration that must be
committed before the volume's ``tuser`` beat.

.. list-table::
   :header-rows: 1

   * - kind
     - input
     - output
     - measured scale
   * - 0, normal
     - ``256*N`` beats
     - checked in full
     - updated
   * - 1, abandoned
     - ``beats_sent`` beats are offered, then ``pm_pwr_req`` is lowered.
       Beats that are not accepted are dropped.
     - may stop after any prefix
     - unchanged
   * - 2, cut short
     - ``beats_sent`` beats, then the next volume's ``tuser`` beat
     - checked in full, with zero beats in place of the missing input
     - unchanged

The input data are a synthetic speckled phantom. Each voxel is a region mean
times fully developed speckle over 1 to 6 looks, drawn from a seeded integer
generator and clipped to 4095. Each volume has a background, a bright lesion
that often clips at 4095, a dark region at a quarter of the background, an
anechoic cyst at exactly 0 and a one-voxel reflector line at 4095. The region
box lies in the quadrant ``x < 16``, ``y < 16``, which holds background only.
The number of looks sets the measured scale, so the volumes of a case differ
in scale. In the cases ``workload``, ``volumes``, ``commit`` and ``limits``
the bits ``[16*i+15:16*i+12]`` of every input slot carry random values, which
the engine must ignore.

.. list-table::
   :header-rows: 1

   * - case
     - planes
     - what it exercises
   * - ``workload``
     - 6, 12, 3, 9, 4
     - back-to-back volumes with measured scales chained, ``STEP`` 30 to 34,
       one schedule of 0x80, 0x70, 0x60, 0x50. The sustained figures are
       taken on this case.
   * - ``stall``
     - 8, 8
     - the output held off for about 1,200 cycles in mid-plane
   * - ``volumes``
     - 1, 2, 16, 1, 2
     - up to four volumes inside the engine, each with its own plane count,
       time step and scale
   * - ``powerdown``
     - 4, 16, 16
     - power-down after 12 planes and 100 beats of the second volume. The
       third volume must take its base scale from the first.
   * - ``commit``
     - 5, 9, 3
     - ``PLANES``, ``STEP``, the schedule and ``FIXED_SCALE`` changed by a
       commit right after each ``tuser`` beat. ``STEP`` = 255 in the second
       volume clamps ``I'`` at 0 and 4095.
   * - ``frame``
     - 2, 16, 4
     - the second volume cut short after 10 planes
   * - ``reset``
     - 4, 4, 4
     - ``rst_n`` pulsed before the second volume, which has its own
       ``SCALE_INIT``
   * - ``single``
     - 16
     - one volume with the registers at their reset values, then idle. The
       power-cycle simulation uses it as its first volume.
   * - ``limits``
     - 3, 2, 1, 4, 6, 2
     - ``SCALE_INIT`` = 0xFFFF with ``SCHED`` = 0xFF, ``STEP`` = 0 and 255,
       salt-and-pepper and uniform noise (``Nt`` at its limit, ``den`` = 0),
       a box with ``S1 = 0`` and a box beyond the last plane (scale kept),
       schedule factors of 0, and a volume cut short in mid-row
