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
     - ``SCALE_INIT`` for the first volume after ``rst_n`` and whenever
       ``CTRL.FIXED_SCALE`` is 1; otherwise ``sm`` of the last volume that
       was accepted whole before this volume's first beat
   * - iteration ``i`` scale ``s_i``
     - ``min(65535, (s * SCHED_i) >> 7)``, ``SCHED_i`` being U1.7
   * - ``K2_i``
     - ``(s_i * s_i) >> 15``
   * - ``K1_i``
     - ``s_i + K2_i``

A volume that is abandoned or cut short leaves the measured scale unchanged.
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
