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
inside an always-on top (``srad_top``) on ``VDD_AO``. Each partition runs one
iteration and passes its result to the next. The top stages the two streams,
measures the speckle scale of each volume, holds the configuration behind a
register-ring node on its own clock and sequences the partitions' supply with
the SoC power controller. The SoC switches ``VDD_SRAD`` off whenever 4D
imaging is idle, and the partitions retain nothing.

The die is an L that wraps the SoC's receive beamformer. The partitions run
along its outer edges in data-flow order, and the top fills the strips and
channels between them. You find the ports, the partition link and the
registers in the interface description (Gutteron-SRAD interface).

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
     - ``tdata[16*i+11:16*i]``. Input bits ``[16*i+15:16*i+12]`` are ignored,
       output bits there are 0.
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
it (face replication), that is, coordinates are clamped to ``0..31`` in ``x``
and ``y`` and to ``0..N-1`` in ``z``.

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
The explicit scheme is stable for ``lambda`` up to 42 (1/6). Larger values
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
     - ``min(65535, floor(32768 * (n*S2 - S1*S1) / (S1*S1)))`` (U1.15).
       When ``S1 = 0`` or ``n = 0`` the previous scale is kept.
   * - base scale ``s`` of a volume
     - ``SCALE_INIT`` of the volume's own snapshot when ``CTRL.FIXED_SCALE``
       is 1, and until a volume accepted whole since ``rst_n`` has been
       measured with ``n`` > 0 and ``S1`` > 0 (a measurement without a
       result does not end the use of ``SCALE_INIT``). Otherwise ``sm`` of
       the last volume that was accepted whole before this volume's first
       beat.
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
unchanged. A box whose first bound lies beyond its last is empty. The
statistics, the scale and the configuration are kept while ``VDD_SRAD`` is
off, so the first volume after power-up uses the scale measured before
power-down. ``rst_n`` clears the measured scale.

Configuration
-------------

The configuration registers are written over the register ring on
``ring_clk`` into a shadow set. Writing 1 to ``CTRL.COMMIT`` copies the shadow
set into a hold register and hands it to the ``clk`` domain by a four-phase
synchronised handshake. The ``clk`` domain keeps the last committed set. When
a ``tuser`` beat opens a volume, the input port takes a snapshot of the
committed set, and the snapshot travels with the volume through staging.
Framing, the region box, the schedule and the header all use it, so a commit
never splits a volume. How commits meet one another and the ``tuser`` beat is
given in the interface description (section "Commit"), and how they meet the
resets in "Resets" below.

Framing
-------

The input port counts beats against the snapshot of the open volume. The
counts decide the structure, and ``tlast`` is only checked:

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
     - The open volume is completed with zero beats up to its plane count
       and ``STATUS.FRAME_ERR`` is set. The ``tuser`` beat waits in the input
       port meanwhile, then opens the next volume.

A volume completed with zero beats is processed and output like any other,
and does not update the measured scale. The interface description (section
"Stream ports") gives what the handshake does while a ``tuser`` beat waits.

Sizing
------

``LANES``, the number of voxels a partition takes per cycle, sets the size
of the engine. The specification accepts 1 to 3 and scales the throughput
with it. A plane takes ``32*ceil(32/LANES)`` cycles plus at most 64 stall
cycles, so the sustained rate is ``LANES`` voxels per cycle less the stalls.
The value was chosen at the first synthesis of the partition as the one that
comes nearest the estimate of 22,000 cells, with no function added or
removed. The counts come from the project's synthesis (slow corner, LVT and
SLVT, clock gating, registers kept), as recorded in the run record
"Partition synthesis and size" (section "Choice of LANES"):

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

``LANES`` is therefore 1, set in ``srad_pkg``. The four partitions and the
top then hold 4 x 22,778 + 19,673 = 110,785 placed cells (runs I15 and T-H9),
near the planned 100,000 placed instances. The engine sustains about one
voxel per cycle, and the same RTL sustains about two at ``LANES`` = 2 (see
"Plane time and stall budget").

Partition
---------

A partition runs one diffusion iteration on a stream of planes. Its input link
writes each plane into one of five intensity macros. A step then reads the
planes around plane ``a`` and plane ``b = a - 1`` once, row by row, and feeds
two windows from the same reads. Pass 1 computes the conductance of plane
``a``, and pass 2 updates plane ``b`` with it. Pass 2 takes the conductance of
plane ``a`` straight from pass 1 as its upper neighbour ``cU``, and the
conductances of plane ``b`` from a two-macro conductance ring, where pass 1
left them one step earlier. The output link sends plane ``b`` on.

``LANES`` voxels move per cycle, and a row takes ``R = ceil(32/LANES)`` beats.
Lane ``l`` of beat ``k`` holds voxel ``x = k*LANES + l``, and a lane past
``x = 31`` carries 0.

.. list-table::
   :header-rows: 1

   * - unit
     - contents
   * - ``srad_link_rx``
     - input register, skid buffer of two beats, header register
   * - ``srad_iter_ctrl``
     - link position counters, plane tags, step sequencer, release,
       parameter sets
   * - ``srad_plane_ring``
     - five ``srad_sram_256x64``, word gather, read stage, rotation and lane
       select
   * - ``srad_window``
     - line buffers and windows of both passes, pass 2 delay
   * - ``srad_cv``, ``srad_div``
     - pass 1, one of each per lane
   * - ``srad_cond_ring``
     - two ``srad_sram_256x32``, row 0 capture, line buffer of row ``y``
   * - ``srad_update``
     - pass 2, one per lane
   * - ``srad_link_tx``
     - output register and skid entry, pipeline enable, output header

Link receiver
~~~~~~~~~~~~~

A beat is accepted when ``in_valid`` and ``in_ready`` are both 1, and goes
into the input register. From there it is written into the plane ring in the
next cycle, or waits in the skid buffer when the ring has no free macro. The
receiver holds at most three beats. ``in_ready`` is a register and falls once
two beats are held, so a beat accepted in the cycle in which it falls still
has room. The header is captured with every accepted beat that has
``in_first`` set. A partition holds one first beat at a time, because volumes
are at least ``32*R`` beats apart.

The partition frames the stream by its own beat and plane counts, as the
interface description says (section "Partition link").

Plane ring
~~~~~~~~~~

Planes are numbered in stream order, and plane ``p`` is written into slot
``p mod 5``. The link starts a plane only when fewer than five planes are
held, that is when the plane five places back has been released. A word of a
macro holds the voxels ``4w`` to ``4w+3`` of row ``y`` in 16-bit slots, at
address ``8*y + w``. The link gathers ``LANES`` voxels a beat into words
and writes a word once its slot 3 is filled.

A step uses four roles, each mapped onto the slot of its plane:

.. list-table::
   :header-rows: 1

   * - role
     - plane
     - slot
     - read for
   * - C1
     - ``a``
     - ``slot(a)``
     - pass 1 centre, pass 2 upper neighbour
   * - U1
     - ``a + 1``
     - ``slot(a) + 1``
     - pass 1 upper neighbour
   * - C2
     - ``b``
     - ``slot(a) - 1``
     - pass 2 centre, pass 1 lower neighbour
   * - D2
     - ``b - 1``
     - ``slot(a) - 2``
     - pass 2 lower neighbour

Slots count modulo 5. A role is not read where its plane lies beyond a face
of the volume, and its window input takes the centre value instead. A step
fetches 33 rows of ``R`` beats:

.. list-table::
   :header-rows: 1

   * - fetch row
     - C1 and C2
     - U1 and D2
     - window row
   * - 0
     - row 0
     - none
     - none
   * - 1 to 31
     - row ``r``
     - row ``r - 1``
     - ``r - 1``
   * - 32
     - none
     - row 31
     - 31

Each macro is read once per word step, by the first beat that touches the
word. The word stays in a word register of its role for the later beats of
the word, and at ``LANES`` = 3 a beat takes its first voxel from that register
and the others from the new word. The macro output goes through the rotation
mux and the lane select into the fetched-beat register in the cycle after the
read. While the pipeline stands, the read of the held beat is repeated,
because a macro output is undefined after a cycle without an access. The link
writes only into a macro that no role reads.

Release
^^^^^^^

Plane ``b - 1`` is the lower neighbour of pass 2 until pass 2 has finished
plane ``b``. When a step with pass 2 ends, the planes before ``b`` are
released, and ``b`` itself when it is the last plane of its volume. The
release takes effect in the cycle after the last read of the step has left
the read stage, which is three cycles after that read was issued.

Step start
^^^^^^^^^^

A plane is readable when it is complete and one row of the next plane has
been written, or when it is complete and the last plane of its volume. Pass 2
owes plane ``b`` after pass 1 has done it. When a step ends, the next one is
chosen in one decision cycle:

.. list-table::
   :header-rows: 1

   * - pass 2 owes ``b``
     - ``b`` is the last plane of its volume
     - plane ``a`` readable
     - next step
   * - yes
     - no
     - yes
     - both passes
   * - yes
     - yes
     - yes
     - both passes, with the bounded wait at the gate
   * - yes
     - yes
     - no
     - pass 2 alone on ``b``
   * - no
     -
     - yes
     - pass 1 alone on ``a``

Otherwise the sequencer waits. A step with pass 1 fetches row 0 and then
waits at the gate before row 1, which is where U1 is first read:

.. list-table::
   :header-rows: 1

   * - plane ``a`` in its volume
     - the gate opens when
   * - below plane ``N - 2``
     - ``a + 1`` is complete and row 0 of ``a + 2`` is written
   * - plane ``N - 2``
     - ``a + 1`` is complete and ``R + 3`` enabled cycles have passed since
       the step started
   * - plane ``N - 1``
     - ``R + 3`` enabled cycles have passed since the step started

At planes ``N - 2`` and ``N - 1`` the upper face replicates, so no row of the
next volume is needed. The fixed time makes these planes take as long as the
others. Without it they would run 5 cycles short, and the next plane would
wait for both of those cycles, because the partition upstream keeps its own
pace. A fixed time also means that the end of the input stream cannot hold
these planes up.

Bounded wait
^^^^^^^^^^^^

When ``b`` is the last plane of its volume, pass 2 on ``b`` needs nothing from
plane ``a``. Waiting for ``a`` without a bound would deadlock a source that
sends plane 0 of the next volume and then waits for the output of the
current one. The gate of such a step therefore gives up after ``R + 24``
enabled cycles. Pass 1 is then dropped from the step, pass 2 finishes ``b``
alone, and pass 1 starts ``a`` in a step of its own. When plane ``a`` is not
readable at the decision, pass 2 runs alone at once. The gate normally opens
5 cycles after row 0, so the bound is reached only when the next volume has
stopped coming.

Windows and line buffers
~~~~~~~~~~~~~~~~~~~~~~~~

Each pass has a line buffer of ``2R`` entries of ``LANES`` voxels, which
shifts on every fetched beat of its centre plane. When beat ``k`` of row
``y + 1`` arrives, row ``y`` at beat ``k`` sits at entry ``R - 1`` and row
``y - 1`` at entry ``2R - 1``. The west and east neighbours of the outer lanes
come from entries ``R`` and ``R - 2``. Pass 1 takes its lower neighbour from a
buffer of ``R`` entries of plane ``b``, and pass 2 takes its upper neighbour
from entry ``R - 1`` of the pass 1 buffer. The window registers replicate the
faces:

.. list-table::
   :header-rows: 1

   * - neighbour
     - replaced by the centre when
   * - west
     - ``x = 0``
   * - east
     - ``x = 31``
   * - north
     - ``y = 0``
   * - south
     - ``y = 31``
   * - down
     - the plane is plane 0 of its volume
   * - up
     - the plane is plane ``N - 1`` of its volume

Datapath pipelines
~~~~~~~~~~~~~~~~~~

Every lane holds one ``srad_cv``, one ``srad_div`` and one ``srad_update``.
Each is a pipeline of fixed latency that takes a voxel every cycle. Its
registers load when ``en`` is 1 and hold when ``en`` is 0, so you stall a unit
by lowering ``en``, and synthesis turns ``en`` into clock gates. ``in_valid``
travels with the data and leaves as ``out_valid`` after exactly as many
enabled cycles as the latency. Only the valid bits are reset, so the data
outputs are defined only while ``out_valid`` is 1.

.. list-table::
   :header-rows: 1

   * - unit
     - latency in enabled cycles
     - constant in ``srad_pkg``
   * - ``srad_cv``
     - 3
     - ``CV_LATENCY``
   * - ``srad_div``
     - 5
     - ``DIV_LATENCY``
   * - ``srad_update``
     - 3
     - ``UPDATE_LATENCY``

No unit registers its inputs. The first stage computes straight from the
ports, and every port, ``k1``, ``k2`` and ``step`` included, is sampled once,
at the edge that takes the voxel in. Every input is therefore driven from a
register of the window or the parameter sets, and the output register of
``srad_cv`` drives ``nt`` and ``dt`` of ``srad_div`` directly.

A stage holds one tree of partial products that ends in one carry-propagate
adder, or two chained 37-bit subtractions. The longest stages are the squares
of ``srad_cv``, the products of ``srad_div`` that start from its ports, and
the divergence of ``srad_update``. After placement the worst paths of the
partition are the squares of ``srad_cv`` (runs I06 to I08, run record
"Partition placement").

Coefficient of variation (``srad_cv``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - stage
     - computes
     - registers (bits)
   * - 1
     - the six differences ``d_k``, ``S``, and ``L`` in an adder tree of its
       own
     - ``d_k`` 6 x 13, ``S`` 15, ``L`` 16 (109)
   * - 2
     - ``G2`` as one tree of the six squares, ``L*L`` and ``D = S*S``
     - ``G2`` 27, ``L*L`` 30, ``D`` 30 (87)
   * - 3
     - ``18*G2 - L*L``, ``sh`` from the leading one of ``D``, both shifted,
       ``Nt`` saturated
     - ``nt`` 20, ``dt`` 12 (32)

Note that the clamp of ``Nq`` at zero never acts. ``L`` is the sum of the six
differences, so ``L*L`` is at most ``6*G2`` and ``Nq`` is at least
``12*G2``. The unit leaves the clamp out, and no test input can give a
negative ``Nq``.

Conductance divider (``srad_div``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The quotient saturates exactly when ``num >= 256*den``, that is when
``A = K1*Dt`` is at least ``den``. This test also covers ``den = 0``.
Otherwise ``A < den``, and the eight quotient bits come from restoring
division of ``256*A`` by ``den``, two bits a stage. Each step doubles the
remainder and subtracts ``den`` where it fits. The remainder stays below
``den``, so 36 bits hold it and bit 36 of each trial difference is its sign.

.. list-table::
   :header-rows: 1

   * - stage
     - computes
     - registers (bits)
   * - 1
     - ``A = K1*Dt`` and ``den = Nt*2**15 + K2*Dt``, one product tree each
     - ``A`` 30, ``den`` 36 (66)
   * - 2
     - saturation test, quotient bits 7 and 6
     - flag 1, quotient 2, remainder 36, ``den`` 36 (75)
   * - 3
     - quotient bits 5 and 4
     - flag 1, quotient 4, remainder 36, ``den`` 36 (77)
   * - 4
     - quotient bits 3 and 2
     - flag 1, quotient 6, remainder 36, ``den`` 36 (79)
   * - 5
     - quotient bits 1 and 0, 255 on saturation
     - ``conductance`` 8

Divergence update (``srad_update``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The three terms that share ``cC`` are summed first, as
``cC*(d_W + d_N + d_D)``, which equals the six products exactly. The centre
voxel enters the product sum at bit 16 and the rounding half at bit 15, so
``(P + I*2**16 + 2**15) >>> 16`` gives ``I + ((P + 2**15) >>> 16)`` with a
single carry-propagate adder.

.. list-table::
   :header-rows: 1

   * - stage
     - computes
     - registers (bits)
   * - 1
     - ``d_E``, ``d_S``, ``d_U`` and ``d_W + d_N + d_D``
     - differences 3 x 13 + 15, ``I`` 12, conductances 4 x 8,
       ``lambda`` 8 (106)
   * - 2
     - ``V``
     - ``V`` 24, ``I`` 12, ``lambda`` 8 (44)
   * - 3
     - ``lambda*V + I*2**16 + 2**15``, arithmetic shift by 16, clamp to
       0 to 4095
     - ``result`` 12

Pass alignment
~~~~~~~~~~~~~~

The conductance of a voxel leaves ``srad_div`` ``L1 = CV_LATENCY +
DIV_LATENCY`` enabled cycles after its pass 1 window. Pass 2 therefore works
on the fetched beats of its centre plane, its lower plane and the upper values
from the pass 1 buffer, delayed by ``DELAY = max(L1 + 1, 3)`` enabled cycles,
and builds its own window from them. ``cU`` is the divider output held in one
register, taken in the same edge as the pass 2 window. At least three stages
are needed, so that the conductance reads can be issued ahead of the window.
With the current units ``L1`` is 8 and ``DELAY`` is 9.

Conductance ring
~~~~~~~~~~~~~~~~

Pass 1 writes the conductances of each of its planes into the two
``srad_sram_256x32`` macros in turn, four to a word. Pass 2 reads the macro of
plane ``b`` once per word step for row ``y + 1``, which gives ``cS`` and then
enters a line buffer of 32 x 8 bits that gives ``cC`` and ``cE`` of row ``y``.
Row 0 of a plane is not read. Pass 1 leaves it in a capture buffer of
32 x 8 bits as it computes it, and the capture shifts into the line buffer
while the next step fetches row 0. A read of row 0 at that time would meet
the last writes of row 31 into the same macro. At plane ``N - 1`` of a volume
``cU`` is ``cC``.

Parameter sets
~~~~~~~~~~~~~~

The partition holds four parameter sets, one for each volume between the link
and the output. The link takes a set when it writes the first beat of a
volume, and holds that beat while all four are in use. Each slot is tagged
with the set of its volume and with whether its plane is the first or the
last one. Pass 1 loads ``K1`` and ``K2`` of entry 0 when the first beat of
plane 0 reaches the divider, and pass 2 loads the time step when the first
window beat of plane 0 enters the update. The output header is loaded when
the first beat of a volume enters the output buffer, which frees the set.
``out_k1`` and ``out_k2`` carry entries 1 to 3 of the input header in
entries 0 to 2, and 0 in entry 3.

Output and pipeline enable
~~~~~~~~~~~~~~~~~~~~~~~~~~

The output link has an output register and one skid entry. The pipeline
enable ``en`` is a register and falls when both will hold a beat, so a beat
pushed under the old enable still finds room. Every pipeline register of the
partition advances with ``en``. The gap between two planes moves through the
pipeline while the next partition is not ready, and the fetch of the next
plane starts while the last beats of the previous one are still on their way
out.

Plane time and stall budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In steady state a step takes ``33R + 6`` cycles:

.. list-table::
   :header-rows: 1

   * - part
     - cycles
   * - rows 0 to 32
     - ``33R``
   * - decision between steps
     - 1
   * - first beat of the new plane taken after row 0 has started
     - 2
   * - last word of its row 0 written, row counted, gate registered
     - 3

The first line of the new plane is transferred while row 0 is fetched, so the
gate wait does not depend on ``R``. A simulation of four partitions in a
chain, with the source always ready and the output never stalled, measured
exactly these times (run record "Partition synthesis and size", section
"Choice of LANES"):

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``R``
     - ``1024/LANES``
     - plane time
     - stall cycles
     - voxels a cycle
   * - 1
     - 32
     - 1024
     - 1062
     - 38
     - 0.964
   * - 2
     - 16
     - 512
     - 534
     - 22
     - 1.918
   * - 3
     - 11
     - 341.3
     - 369
     - 27.7
     - 2.775

The stall cycles stay below the limit of 64 at every ``LANES``. At
``LANES`` = 3 the row of 11 beats carries one empty lane, which accounts for
10.7 of the stall cycles.

Top
---

The top takes the input stream into a double-buffered input staging,
measures each volume's speckle scale on the way in, hands the staged planes
with their header to ``u_iter0``, collects the result of ``u_iter3`` in a
double-buffered output staging and presents it on ``m_axis``. It also holds
the register-ring node on ``ring_clk``, the crossings between the two
clocks, the power sequencer and the clamps on every partition output. The
four partitions take the same ``LANES`` as the top, with no parameter
override.

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``srad_axis_in``
     - two-entry input slice with a registered ``s_axis_tready``, framing,
       configuration snapshot when a ``tuser`` beat opens a volume
   * - ``srad_stage_in``
     - two ``srad_sram_256x64`` written and read by plane in turn, the
       snapshot and base scale of each staged first plane, link sender to
       ``u_iter0``
   * - ``srad_stats``
     - sums over the region box, measured scale
   * - ``srad_sched``
     - ``K1`` and ``K2`` of the four iterations, which drive the header of
       ``u_iter0``
   * - ``srad_stage_out``
     - two ``srad_sram_256x64`` written and read by plane in turn
   * - ``srad_axis_out``
     - two-entry output slice, ``VOLUMES`` count and volumes in flight
   * - ``srad_ring_node``
     - register-ring node, shadow registers, sticky status
   * - ``srad_cfg_sync``
     - commit and status handshakes between ``ring_clk`` and ``clk``
   * - ``srad_pwr_seq``
     - power sequencer and the test-mode gates
   * - ``srad_clamp``
     - one instance per partition (``u_clamp0`` to ``u_clamp3``), one kept
       ``AND2x2_ASAP7_75t_L`` per output bit
   * - ``srad_scan_gate``
     - one kept ``AND2x2_ASAP7_75t_L`` per ``scan_out`` bit

``rst_n`` is registered once in the top before it fans out, so the ``clk``
domain gets a whole cycle for its reset tree (see "Resets").

Staging and rates
~~~~~~~~~~~~~~~~~

The framed beats are written into the input buffer in use at the address
of their beat index, one beat a cycle. When beat 255 is written the plane
is complete and the next plane goes to the other buffer, once that buffer
has been read out. A complete plane is read one word at a time into a
four-entry word FIFO, a read being issued only while the FIFO has room for
it. A voxel queue turns the four voxels of each word into link beats of
``LANES`` voxels, with a short last beat in each row where ``LANES`` does not
divide 32. The beats leave through a two-entry slice, so ``in_ready`` of
``u_iter0`` only steers that slice. A volume's first plane is read only
once its header is ready.

The output side is the mirror image. Beats from ``u_iter3`` are gathered
into words of four voxels and written into the output buffer of their plane
as soon as a word is full. A plane is read out once all of its 256 words are
written, through a four-entry FIFO and the output slice, at up to one beat a
cycle. ``out_ready`` of ``u_iter3`` is a register, and is low only when the
next plane has no free buffer.

.. list-table::
   :header-rows: 1

   * - point
     - rate
   * - ``s_axis`` into input staging
     - one beat (four voxels) a cycle
   * - input staging to ``u_iter0``
     - one beat of ``LANES`` voxels a cycle, ``32*ceil(32/LANES)`` cycles a
       plane
   * - ``u_iter3`` into output staging
     - one beat a cycle, one word written every ``4/LANES`` cycles
   * - output staging to ``m_axis``
     - up to one beat a cycle
   * - each staging macro
     - written or read, never both, in any cycle

A plane is written in 256 cycles at the full input rate and read in at
least 352 cycles (``LANES`` = 3), so the next plane is always complete before
the link needs it, and staging never limits the rate. To keep up, the input
needs one beat every ``4/LANES`` cycles.

Statistics and schedule
~~~~~~~~~~~~~~~~~~~~~~~

Every beat written into input staging also enters the statistics pipeline.
Four stages mask the voxels against the region box of the volume's
snapshot, square them from products of their 6-bit halves and add the beat,
and a fifth accumulates ``n`` (20 bits), ``S1`` (31 bits) and ``S2`` (43 bits,
its low 26 bits a cycle ahead of the carry into the rest). A volume that was
padded, or has ``n`` = 0 or ``S1`` = 0, leaves the measured scale as it is.

For the other volumes a sequential unit forms ``n*S2`` and ``S1*S1`` side by
side by shift and add, a bit every two cycles, subtracts them, tests
``n*S2 - S1*S1 >= 2*S1*S1`` for the saturation at 65535, and otherwise forms
the 16 quotient bits of ``32768*(n*S2 - S1*S1) / (S1*S1)`` by restoring
division. No carry runs through more than 33 bits in a cycle. The scale is
known at most 128 cycles after the volume's last beat. The last beat of a
volume waits while the divider still works on the volume before, which never
happens in practice, because a volume has at least 256 beats.

Power-down never flushes the statistics. Beats that the port accepted before
``s_axis_tready`` fell, the one taken at the edge at which the sequencer
enters STOP included, and that still sit in the input slice when staging is
emptied, are framed for the statistics alone, and a wrong ``tlast`` among
them sets ``FRAME_ERR`` as in normal framing. The drain ends at the open
volume's last beat or at a ``tuser`` beat, and what remains in the slice is
discarded without a framing error. A volume whose last beat was accepted is
therefore measured, and its scale stands, while its output is discarded.

Each staged first plane takes its base scale (``measured`` and whether it is
valid) as soon as every earlier volume's scale is known. The schedule unit
then forms ``s_i``, ``K2_i`` and ``K1_i`` of the four iterations by shift and
add, 33 cycles an iteration and 132 in all, and holds them on the header of
``u_iter0`` until the volume's first beat is taken. The header of a volume
that follows another at once is therefore ready at most 261 cycles after the
other's last beat. Its first plane cannot leave before the other's last plane
has left, which takes at least 352 cycles, so the header never holds a plane
back.

Register-ring node
~~~~~~~~~~~~~~~~~~

The node registers every word, so each hop takes one ``ring_clk`` cycle and
``ring_out_*`` are flip-flop outputs. It decides on a request when its header
arrives and serves it with the data word that must follow in the next cycle.
A read returns the register's value in that cycle. The shadow registers, the
sticky ``FRAME_ERR`` and ``ABANDONED`` bits and ``COMMIT_BUSY`` live on
``ring_clk``. What a request sees is given in the interface description
(section "Register ring").

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every single bit that crosses passes an ``srad_sync``. Every value of
several bits crosses in a register that stays unchanged for the whole
handshake that carries it.

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
     - why it is safe
   * - committed set, ``ring_clk`` to ``clk`` (104 bits)
     - The hold register loads the shadow set one ``ring_clk`` cycle before
       the request rises. The ``clk`` side copies it into the committed set
       when it sees the request high and its acknowledge low, then raises the
       acknowledge. Four-phase request and acknowledge cross through
       ``srad_sync``.
     - The hold register loads only while the request is low and the
       acknowledge is seen low, and has no reset, so ``ring_rst_n`` cannot
       change it while the ``clk`` side copies. After either reset no commit
       starts or is copied until the clear handshake has ended, and the
       ``clk`` side copies only after it has seen the request low.
   * - status, ``clk`` to ``ring_clk`` (``SCALE_MEAS``, ``VOLUMES``, events)
     - The ring side polls with a four-phase handshake. The ``clk`` side
       loads a hold register when it sees the request high and its
       acknowledge low, and the ring side copies it when it sees the
       acknowledge.
     - The hold register has no reset and loads only at an acknowledge that
       follows a request seen low since the last reset or clear, so it
       cannot change between an acknowledge and the ring side's copy, and
       never while a clear is under way. Events are kept as pending bits
       until a transfer takes them, and the ring side sets the sticky bits
       from them. A clear after ``ring_rst_n`` keeps them and takes back
       those of the last word loaded, so the crossing loses no event that
       the ``clk`` domain raises after its own reset.
   * - clear, each way (after ``rst_n`` and after ``ring_rst_n``)
     - Four-phase request and acknowledge through ``srad_sync``. The side
       that was reset raises the request, and the other side clears and
       acknowledges at the first edge that shows it.
     - Single bits. The acknowledge's synchroniser resets to 1 and the
       request rises only after a sample of it low, so the acknowledge that
       ends the handshake comes from a clearing edge and never from a
       power-on state.
   * - ``POWERED``
     - ``pm_pwr_ack`` through ``srad_sync`` on ``ring_clk``
     - single bit
   * - ``pm_pwr_req``, ``pm_rail_good``
     - ``srad_sync`` on ``clk``, that of ``pm_rail_good`` resetting to 1
     - Single bits. After ``rst_n`` both synchronisers refill together, and
       OFF is left only on samples that show the request high and the rail
       low.

The interface description, section "Commit", gives when a commit lands and
when ``COMMIT_BUSY`` clears. A status transfer completes every six
``ring_clk`` cycles, so the status registers are never older than that.

Clamps and test-mode gates
~~~~~~~~~~~~~~~~~~~~~~~~~~

The library has no isolation cells, so each clamp is an ordinary
``AND2x2_ASAP7_75t_L`` per bit, instantiated in the RTL with the sequencer's
clamp control on its second input. A clamped sender shows no valid beat and a
clamped receiver shows no ready. Synthesis keeps instantiated cells, but
removes a gate whose output nothing reads, so a partition output that nothing
reads has no clamp.

.. list-table::
   :header-rows: 1

   * - instance
     - what it gates
     - bits
   * - ``u_clamp0`` to ``u_clamp2``
     - ``out_valid``, ``out_voxels``, ``out_first``, ``out_last``,
       ``out_planes``, ``out_step``, ``out_k1``, ``out_k2``, ``in_ready`` and
       ``scan_out`` of ``u_iter0`` to ``u_iter2``
     - ``12*LANES + 173``
   * - ``u_clamp3``
     - ``out_valid``, ``out_voxels``, ``out_first``, ``out_planes``,
       ``in_ready`` and ``scan_out`` of ``u_iter3``
     - ``12*LANES + 20``
   * - ``u_scan_gate``
     - every ``scan_out`` port, with ``scan_en``
     - 37
   * - ``u_pwr_seq.u_test_rail_en`` (``OR2x2_ASAP7_75t_L``)
     - ``pm_rail_en`` is 1 while ``test_mode`` is 1
     - 1
   * - ``u_pwr_seq.u_test_clamp_open`` (``OR2x2_ASAP7_75t_L``)
     - the clamps are open while ``test_mode`` is 1
     - 1
   * - ``u_pwr_seq.u_test_pwr_ack`` (``OR2x2_ASAP7_75t_L``)
     - ``pm_pwr_ack`` is 1 while ``test_mode`` is 1
     - 1
   * - ``u_icg0`` to ``u_icg3``
     - partition clock gate, ``test_enable`` = ``test_mode``
     - 1

``out_step``, ``out_k1`` and ``out_k2`` of ``u_iter3`` have no reader and stay
unconnected. ``out_last`` of ``u_iter3`` goes straight to output staging,
where only an assertion reads it, so it has no clamp. Chains 5 to 36 of
``scan_in`` go to the partitions' ``scan_in`` and come back through the
clamps and the scan gates. The ends of the top's own chains 0 to 4 are tied
to 0 in the RTL, and the layout's scan stitch joins each chain's last
flip-flop to the ``A`` input of its gate.

Power sequencing
----------------

Clamps, clock gates and reset of the partitions are driven by the sequencer
(``srad_pwr_seq``) in the top. ``pm_pwr_req`` and ``pm_rail_good`` pass
two-flop synchronisers. Every output of the sequencer is registered from the
next state, so ``pm_rail_en``, the clamps, the clock enables and the
partition reset never glitch.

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

An input change is first sampled at some ``clk`` edge, reaches the state
machine at the next one and acts at the third. The responses, counted in
edges from the first sample, are:

.. list-table::
   :header-rows: 1

   * - event
     - response
   * - ``pm_pwr_req`` rises in OFF, ``pm_rail_good`` low
     - ``pm_rail_en`` rises at the third edge (RAIL_UP)
   * - ``pm_rail_good`` rises in RAIL_UP
     - The partition clocks start with the partition reset asserted at the
       third edge (RESET). 16 edges later the reset is released, the clamps
       open, ``pm_pwr_ack`` rises and ``s_axis_tready`` may rise (ON).
   * - ``pm_pwr_req`` falls in ON
     - At the third edge ``s_axis_tready`` falls, no new ``m_axis`` beat is
       presented, the clamps close and the partition clocks stop (STOP). One
       edge later ``pm_rail_en`` falls and the partition reset is asserted
       (RAIL_DOWN).
   * - ``pm_rail_good`` falls in RAIL_DOWN
     - ``pm_pwr_ack`` falls at the third edge (OFF)

The synchronisers are refilled after ``rst_n`` before OFF can be left, and
that of ``pm_rail_good`` resets to 1. A ``pm_rail_good`` that is still high
from before a reset is therefore never taken for the answer to a new request,
and power-up starts only once ``pm_rail_good`` has been seen low.

Power-down never waits for data, because the stream can stop or the output
can stall for ever. The volume in flight is abandoned. In STOP, which lasts
one cycle, the framing, both stagings and the schedule are emptied, and the
beats that the input port had already accepted go to the statistics alone
(see "Statistics and schedule"). An output beat that is already presented is
held until it is accepted. ``STATUS.ABANDONED`` is set if any volume was open
or had not been fully output. A volume is open from the handshake of its
``tuser`` beat, so one whose ``tuser`` beat was taken before the edge at which
the sequencer enters STOP sets ``ABANDONED`` even while that beat is still in
the input slice. A ``tuser`` beat taken at that edge is discarded and sets
nothing. A volume abandoned at an earlier power-down does not set
``ABANDONED`` again, even while its held output beat waits to be taken.
Power-down starts at the edge at which the sequencer enters STOP. A volume
whose last output beat is taken at that edge is complete and counted in
``VOLUMES``. One whose last output beat had not been taken by then counts as
abandoned and is not counted in ``VOLUMES``, even when that beat is taken
later. Input framing restarts at the
next ``tuser`` beat. The SoC normally lowers ``pm_pwr_req`` after the last
output beat of the last volume.

In test mode (``test_mode`` = 1) kept gates hold ``pm_rail_en`` at 1, the
clamps open, the partition clock gates on and ``pm_pwr_ack`` at 1, so that
shifting the sequencer's flip-flops never switches the rail. Test starts only
with the partitions powered, so ``pm_pwr_ack`` is already 1 when
``test_mode`` rises and keeps that value. A latch that held the last value
was rejected, because no mode clocks it and sign-off then finds it
unconstrained. Every ``scan_out`` port passes a kept AND gate with
``scan_en``, so that outside shift the ports are 0 and never show the unknown
state of a data register that has no reset at the end of a chain.

Resets
------

Every reset is synchronous and active low, and each clears its own domain
alone.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - effect
   * - ``rst_n``
     - every ``clk`` flip-flop of the top
     - 4 ``clk`` cycles
     - Sequencer to OFF (rail dropped, clamps closed, partition clocks
       stopped), staging emptied, framing closed, committed configuration to
       its reset values, measured scale and ``VOLUMES`` cleared, pending
       status events dropped. The ring side of the crossings is then
       cleared. The ring node keeps running, and a commit that it holds
       lands after the clear.
   * - ``ring_rst_n``
     - the ring node and the ``ring_clk`` side of the crossings
     - 4 ``ring_clk`` cycles
     - Shadow registers and sticky status bits to their reset values, ring
       output idle, the ring side of a commit in flight abandoned. The
       ``clk`` side of the crossings is then cleared. The ``clk`` domain
       keeps processing volumes with its committed set, and the status
       events that it raises meanwhile reach the sticky bits after the
       clear.
   * - partition reset
     - every flip-flop of the four partitions that has a reset
     - 16 ``clk`` cycles, by the sequencer
     - issued at every power-up with the partition clock running

The sequencer and the registers of ``s_axis_tready`` and ``m_axis_tvalid``
take the ``rst_n`` pin itself and reset at its first edge, because they must
answer at once. The rest of the ``clk`` domain resets one edge later, from
the registered copy. Every flip-flop with a reset clears in
one edge, so four cycles clear the domain with two to spare. The two hold
registers of the crossings have no reset on purpose (see "Clock-domain
crossings"). The partitions also reset in one edge, so their 16 cycles
leave a wide margin.

Each reset ends with a clear handshake across the crossings, so that
neither domain takes a transfer from the other while that one still holds
a state from power-on or a handshake from before the reset. Out of its
reset, a side raises a clear request once it has seen the other side's
clear acknowledge low. At the first edge that shows the request, the other
side ends its halves of the commit and status handshakes and raises the
acknowledge. The side that was reset takes part in no transfer until the
acknowledge has come back, and the other side starts none while the
request is up. At the rated clocks the handshake takes these times:

.. list-table::
   :header-rows: 1

   * - after
     - the other side clears
     - transfers start again
   * - ``rst_n`` ends
     - ring side within 3 ``ring_clk`` cycles: a pending or running commit
       returns to pending, and the status request is withdrawn
     - within 6 ``ring_clk`` cycles
   * - ``ring_rst_n`` ends
     - ``clk`` side 2 to 3 ``ring_clk`` cycles later: acknowledges return
       low, pending status events are kept, and the events of the last
       status word loaded are taken back into them
     - 6 ``ring_clk`` cycles later

The clear keeps only the live state of a side that has been reset. Each
side holds a 16-bit mark that its own reset writes (``rst_n`` on the ``clk``
side, ``ring_rst_n`` on the ring side). A side whose mark does not match
has not been reset since power-on, so at the clear it drops its commit or
its events instead, and a ``clk`` domain in that state passes no event at
all. A random mark matches once in 65,536 power-ups.

A status event takes its way to the sticky bits as follows. An event that
the ``clk`` domain raises after ``rst_n`` stays pending until a status
transfer takes it, whatever ``ring_rst_n`` does meanwhile, and sets its bit
one or two refreshes after ``ring_rst_n`` has ended. The ring side may lose
the last word loaded before the clear in its reset, so its events are taken
again. That word can have been loaded up to one transfer before the fall and
holds the events raised since the transfer before it. An event raised up to
two status transfers (twelve ``ring_clk`` cycles) before ``ring_rst_n``
falls can therefore still show after it.

A commit meets the resets as follows:

- ``rst_n`` returns the committed set to its reset values. A commit that is
  pending or in flight when the ring side clears, or whose data word comes
  at any time after ``rst_n`` has ended, lands once the clear is over, and
  ``COMMIT_BUSY`` reads 1 until it has. A commit that landed before
  ``rst_n`` is undone by it, so you must commit again after ``rst_n``
  unless one was still busy.
- After the clear, the ``clk`` side takes a commit only once it has sampled
  the synchronised request low. A request that is high before that is
  acknowledged without the copy, so the ring side's handshake completes.
- A ``ring_rst_n`` during a commit leaves the ``clk`` domain with either the
  set from before the commit or the new one, never a mix of the two, because
  the hold register has no reset. A commit written after ``ring_rst_n``
  waits until the clear has ended and then lands. After ``ring_rst_n``,
  ``SCALE_MEAS`` and ``VOLUMES`` read 0 until the next status transfer, and a
  ring request presented in the first ``ring_clk`` cycle after the reset is
  served.

The handshake runs after the reset and only delays a transfer, so it sets no
reset length. The interface description (section "Commit") gives how long
``COMMIT_BUSY`` stays 1 after ``rst_n``.

``rst_n`` puts the sequencer in OFF, so the partitions are powered again
through the whole sequence. No port accepts a transfer while the logic behind
it is in reset. The interface description (section "Ports during resets,
power-down and test") gives each port's value meanwhile.

Floorplan
---------

Both floorplans are built by scripts that find their objects by query (the
macros by master, the staging SRAMs by the stream port they reach, the clamps
by the partition output they take), so a change of the netlist moves nothing
by hand. Coordinates below are in um from the die's south-west corner, and
the lower-left corner of a block is that of its box as placed.

Partition
~~~~~~~~~

The partition's outline follows from its synthesized netlist. The floorplan
adds the cell area, with each flip-flop counted at the size of the scan
flip-flop that will replace it, to the 4,213.4 um2 of the seven macros (five
256x64 of 16.72 x 42.0 um and two 256x32 of 8.36 x 42.0 um). It divides the
sum by the target utilisation of 54% and shapes a core whose height is 1.727
times its width, snapped to the site (0.054 um) and the rows (0.27 um), with
a margin of 0.27 um to the die's edge. The ``LANES`` = 1 netlist gives a die
of 90.504 x 155.790 um (run I10, in the table of runs), which holds a column
of three macros with their halos along each long edge.

.. list-table::
   :header-rows: 1

   * - macros
     - place
     - orientation
     - pins face
   * - intensity 0 to 2 (``u_plane_ring``)
     - west edge, lower-left corners at x = 0.27 and y = 108.0, 64.8 and 21.6
     - MY
     - east, the spine
   * - conductance 0 and 1 (``u_cond_ring``)
     - north end of the east edge, at y = 108.0, x = 70.47 and 81.86, with a
       3.0 um gap kept free of rows between them
     - R0
     - west
   * - intensity 3 and 4
     - east edge, x = 73.49, y = 64.8 and 21.6
     - R0
     - west, the spine

The macros stand on a 2.16 um grid in y, where the rows meet the M4 tracks of
their pins. Between the columns a spine of about 56 um holds the plane-ring
read stage, the windows and the datapaths, so that the five intensity macros
can feed each lane's window registers in one cycle. The conductance pair
sits at the pass 2 end, beside the output link, and the outer macro's pins
face the back of the inner one across the free gap. Keep-outs of 3.0 um on
both sides in x and 1.08 um above and below keep cells off the macros. The
outer sides lie on the core's edge, so their margin costs nothing. Tap cells
stand every 25 um.

Every pin is on the north edge, on M5, placed after the power grid so that
none lands on or against an M5 strap:

.. list-table::
   :header-rows: 1

   * - pins
     - place on the north edge
   * - ``in_*`` (input link, ``in_ready`` included)
     - 1.0 to 25.0 um from the west corner
   * - ``out_*`` (output link, ``out_ready`` included)
     - 1.0 to 25.0 um from the east corner
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 16 um at the middle of the edge

Signals route on M2 to M6. The grid is in "Power".

Top
~~~

The die is a square of side ``S`` less its north-east quadrant, which the
receive beamformer takes, so both legs are ``S/2`` wide. The die and the
core (1.08 um inside) are given as six-point polygons, and no row, pin or
strap is made in the quadrant.

.. list-table::
   :header-rows: 1

   * - block
     - place
     - lower-left corner
     - orientation
   * - ``u_iter0``
     - west leg, north end, against the west edge
     - (1.10, 168.75)
     - R180
   * - ``u_iter1``
     - south-west corner, east of a 5.40 um ring corridor
     - (6.48, 1.08)
     - R0
   * - ``u_iter2``
     - south leg, one channel east of ``u_iter1``
     - (108.86, 1.08)
     - R0
   * - ``u_iter3``
     - south leg, one channel east of ``u_iter2``
     - (211.25, 1.08)
     - R0
   * - input staging SRAMs
     - north end of the inner strip, one against ``u_iter0`` and one against
       the inner edge, pins facing each other
     - (92.69, 285.26), (145.82, 285.26)
     - MY, R0
   * - the hub: statistics, schedule, ring node, crossings, sequencer
     - inner strip of the west leg, below the input staging
     -
     -
   * - output staging SRAMs
     - east edge of the output strip, either side of ``y = S/4``, pins facing
       ``u_iter3``
     - (310.52, 82.90), (310.52, 39.84)
     - R0

The placer shifts a partition by a fraction of a track so that its pins lie
on the routing tracks, which is why ``u_iter0`` stands at 1.10 and not 1.08.
The partitions take the outer edges in data-flow order, so the chain turns at
the south-west corner, and every link crosses one channel or the gap next to
its pins:

- In R180 the link input of ``u_iter0`` comes to its south-east corner, next
  to the hub at the inner corner, and its output to its south-west corner.
- ``u_iter0`` to ``u_iter1`` crosses the west end of the channel between them
  to the input at the north-west corner of ``u_iter1``.
- ``u_iter1`` to ``u_iter2`` and ``u_iter2`` to ``u_iter3`` run from the
  sender's north-east corner over the top of their channel to the receiver's
  north-west corner.
- ``u_iter3`` sends from its north-east corner into the output strip.

At the inner corner the bundle into ``u_iter0`` passes the bundle out of
``u_iter1``, which is where the chain, the staging and the clamps compete for
room.

Size of the L
^^^^^^^^^^^^^

The floorplan derives ``S`` from the partition's outline (``W`` = 90.504 um
wide and ``H`` = 155.790 um high as placed in R0), the core margin ``m`` of
1.08 um and the channel width ``C`` of 11.88 um. ``S`` is the largest of four
sums, rounded up to a multiple of 1.08 um:

.. list-table::
   :header-rows: 1

   * - what must fit
     - sum
     - side
   * - west leg: ``u_iter1``, a channel and ``u_iter0``
     - ``2m + 2H + C``
     - 325.62 um
   * - south leg: the ring corridor, three partitions, two channels and an
       output strip of at least 22.0 um
     - ``2m + 5.40 + 3W + 2C + 22.0``
     - 324.83 um
   * - west leg: ``u_iter0`` and an inner strip of at least 60.0 um
     - ``2(m + W + 60.0)``
     - 303.17 um
   * - south leg: the partitions and a gap of at least 7.56 um below the
       beamformer
     - ``2(m + H + 7.56)``
     - 328.86 um

``S`` is therefore 329.40 um and each leg 164.70 um wide. The spaces left
between the blocks are:

.. list-table::
   :header-rows: 1

   * - space
     - size
   * - the three channels (west, ``u_iter1``-``u_iter2``,
       ``u_iter2``-``u_iter3``)
     - 11.88 um, 44 rows of 0.27 um
   * - gap of core between the south leg's partitions and the beamformer
     - 6.75 um
   * - inner strip of the west leg
     - 72.0 um wide (x = 91.61 to 163.62)
   * - output strip
     - 26.6 um wide (x = 301.75 to 328.32)
   * - ring corridor west of ``u_iter1``
     - 5.40 um

The links run through the channels and over the south leg's north edges.
Channels of 44 rows, the widest that the row grid allows within the limit of
12 um, and the gap of 7.56 um over the south leg are what cleared global
routing at the elbow (runs T-H4 and T-H6, run record "Top routing and
sign-off").

Placement
^^^^^^^^^

The clamps of each sender are fenced into the channel towards the partition
that they feed, and those of ``u_iter3`` into the output strip, within 15 um
of the link's pins. Soft blockages keep global placement out of the rest of
the channels, out of the gap over the south leg and out of the elbow, from
16 um west of ``u_iter0``'s east edge to the channel between ``u_iter1`` and
``u_iter2``. The hub then stays in the inner strip, while repair and
legalisation may still put buffers there. The net from each partition output
to its clamp is kept as it is, so that no repair folds a clamp into the logic
behind it and reads the partition output directly. Halos are 0.54 um round
the partitions and 1.08 um round the staging SRAMs, 2.16 um on their pin
side for the hold buffers that their inputs need. The top's final layout
has 2,822 um2 of cells in 14.5% of its rows, and 58.1% utilisation with the
partitions and SRAMs (run T-H9).

Pins
^^^^

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - place
   * - ``s_axis_*``
     - north edge of the west leg
     - over the inner strip, x = 93.61 to 161.62
   * - ``m_axis_*``
     - east edge of the south leg
     - y = 3.08 to 161.62
   * - ``ring_*``, ``pm_*``
     - west edge
     - y = 10.0 to 70.0, near the south-west corner
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_*``
     - west edge
     - the mouth of the west channel, y = 156.87 to 168.75

Pins use M4 and M6 on the west and east edges and M5 and M7 on the north
edge. No pin is on the two edges that face the beamformer. The corridor
along the west side of ``u_iter1`` leaves room for the wires of the ring and
the power handshake on their way north to the west channel and the hub.

The top routes signals on M2 to M7 and its clock trees on M4 to M7. M8 and M9
carry only the power mesh.

Clocking
--------

The engine has two clocks, and each partition runs on a gated copy of
``clk``:

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty (setup, hold)
     - source
     - sinks
   * - ``clk``
     - 1.0 ns in ``func``, 10 ns in ``shift``
     - 30 ps, 8 ps
     - port on the west edge, at the mouth of the west channel
     - the top's flip-flops and inferred clock gates, the four staging SRAMs,
       the four partition clock gates
   * - partition ``clk``
     - as ``clk``
     - as ``clk``
     - ``u_icg0`` to ``u_icg3`` (``srad_icg``, an ``ICGx2_ASAP7_75t_L``)
     - the partition's flip-flops, its inferred clock gates and its seven
       SRAMs
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 300 ps, 300 ps
     - port on the west edge
     - the ring node and the ring side of the crossings

Timing uses 5% derates on every cell and wire, and 10% on the SRAMs, whose
views are typical only. A partition clock gate passes ``clk`` on unchanged,
so the constraints define no generated clock there. The sequencer enables the
four gates together in RESET and ON, and ``test_mode`` opens them through
their test enable. Synthesis gates every register set of 24 bits and more
that loads under an enable, which gives 230 clock gates in a partition (run
record "Partition synthesis and size") and 87 in the top (run record "Top
clock trees, hold and scan"). The test enable of each of these is
``scan_en``.

Partition tree
~~~~~~~~~~~~~~

The clock enters at the pin on the partition's north edge and feeds every
flip-flop, most of them behind the inferred gates, and the clock pins of the
seven SRAMs. The tree is built of LVT ``BUFx12f``, ``BUFx8``, ``BUFx6f`` and
``BUFx4f`` with a skew bound of 30 ps, its wires estimated on M5 and its
trunks routed on M4 to M6. The SRAM clock pins stay sinks of the tree, which
balances them with the flip-flops. Hung on the nearest ungated leaf after the
tree instead, they came up to 45 ps behind the latest flip-flop, because most
leaves lie behind gates. The tree has no fixed root cell. Given one
(``BUFx16f``), the tree builder also took it for the root of every gated
branch, and those 149 buffers were the worst spots of the static drop. Hold
is repaired with a margin of 10 ps,
because flat timing at the top can read hold inside a partition 4 to 6 ps
worse than the partition alone. These choices and the figures of the final
tree are in the run record "Partition clock tree and hold" (runs I09 to
I15):

.. list-table::
   :header-rows: 1

   * - figure (run I15)
     - value
   * - buffers, levels, leaf buffers
     - 275, 8, 260
   * - latency, skew (SS, placement estimate)
     - 228.6 to 250.8 ps, 22.2 ps
   * - SRAM clock pins, routed (late, derated)
     - 223 to 233 ps, against a mean register arrival of 219 ps
   * - latency, skew, port skew, clock slew (sign-off)
     - 216 ps, 23.1 ps, 12.0 ps, 29.1 ps

Top tree and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One tree carries ``clk`` to the top's flip-flops and inferred gates, to the
clock pins of the four staging SRAMs, which stay sinks of that tree, and to
the four partition gates, each of which drives one partition's ``clk`` pin.
The links between the top and the partitions, and between two partitions,
run register to register in one cycle, so every partition's registers must
see the same latency as the top's. A partition's timing view gives its
``clk`` pin the insertion delay of its own tree (about 230 ps at SS), which
the tree builder counts. It therefore feeds the four gates from near the root
and the top's registers about that much later. The clock tree stage reads
each view's insertion at the pin's slew and fails where a partition's
registers and the mean of the top's differ by more than 30 ps. The top's
clock wires are estimated on M5 and routed on M4 to M7.

.. list-table::
   :header-rows: 1

   * - registers (run T-H9)
     - latency at SS, placement estimate
     - offset from the top's mean
     - latency routed, SS / FF (flat timing)
   * - top
     - 380.0 to 394.8 ps, mean 384.6 ps
     -
     - 357.7 / 216.3 ps
   * - ``u_iter0``
     - 378.7 ps
     - -5.9 ps
     - 368.6 / 214.3 ps
   * - ``u_iter1``
     - 374.0 ps
     - -10.6 ps
     - 364.3 / 212.9 ps
   * - ``u_iter2``
     - 384.1 ps
     - -0.5 ps
     - 371.0 / 218.6 ps
   * - ``u_iter3``
     - 390.8 ps
     - +6.2 ps
     - 377.5 / 224.9 ps

The staging SRAMs' clock pins arrive at 383 to 390 ps, each on a leaf buffer
of the register tree. The deep tree costs the paths into the top's inferred
clock gates, whose clock pins are about 240 ps earlier than the registers, so
after the tree the worst setup paths run from ``rst_n`` and ``s_axis_tvalid``
into gate enables. The figures are from the run record "Top clock trees,
hold and scan".

``ring_clk`` has a small tree of its own to the ring node and the ring side
of the crossings, 284 flip-flops. Its hold uncertainty of 300 ps asks for
about that much delay on every path into its registers, shift paths and ring
ports included. Hold repair at the top may therefore use the LVT delay cells
(``HB1xp67`` to ``HB4xp67``) and add buffers up to 60% of its default share,
with a margin of 15 ps. About 3,770 hold cells serve ``ring_clk`` in the final
layout (run T-H9).
The fast grade's ECO stage then repairs slew with 5% of the limit in hand
over the whole top, and hold once more for what that took, because
sign-off's extraction read one hold buffer's output 1% slower than the
flow's and over the limit (run R-S04).

Partition views and boundary budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top times each partition through its timing view of the same corner,
written from the partition's final database in a session of its own. The
view is written from the partition's constraints without ``set_driving_cell``,
because a driver on ``clk`` would enter every arc, and with the derates in
place. The writer folds the 5% derates into the setup and hold arcs, which
the top does not derate again, and leaves the clock-to-output arcs to the
top's own derates. Written without derates, the views read every boundary
path 7 to 13 ps better than flat timing at FF and 12 to 20 ps better at SS.

The buffer on each scan port and on ``scan_en`` is placed at its port. A view
lumps the wire between a port and its first cell into the pin, which
misjudges the top's driver on a long wire (3.9 ps on a scan input whose
buffer stood 80 um inside).

Each partition input has a minimum budget, counted from the mean clock
arrival at the partition's registers. Each budget lies below the earliest
arrival that flat timing of both routed levels measures at the partition's
edge, at FF, so the partition meets its own hold against what the top
delivers.

.. list-table::
   :header-rows: 1

   * - inputs
     - earliest arrival in flat timing at FF
     - minimum budget
   * - link (``in_*``, ``out_ready``)
     - 41 ps before the change, 44 ps after
     - 30 ps
   * - ``rst_n``
     - 61 ps before, 68 ps after
     - 50 ps in ``func``, 30 ps in ``shift``
   * - ``scan_in``, ``scan_en``
     - 25 ps before, 27 ps after
     - 0 ps
   * - outputs (minimum output delay)
     - the neighbour's input budget less the channel
     - 0 ps

The scan inputs come from the top's ports through little more than a buffer,
and a partition's tree ends later than the top's port reference, so they get
no minimum budget. ``make levels`` compares, in both modes and at each
corner, the worst setup and hold slack through every partition pin in flat
timing with the slack that the top reads through the views, and the earliest
arrival at each input with its budget. The views must agree within 2 ps on
every path with less than 100 ps of slack, and within 2 ps and 1% of the
slack above 100 ps on the others. Flat timing counts the top's port budgets from
the register clock pin that the top's own timing picks, since the mean
arrival over the flat netlist would include the partitions' registers.

Scan
~~~~

Every flip-flop is swapped for the ASAP7 ``SDFH`` scan flip-flop of the same
size and flavour after the floorplan. Its resets stay synchronous, in the
logic ahead of ``D``. Chains run from ``QN`` to ``SI``, so a bit is inverted
at every flip-flop that it passes. In ``shift`` mode ``test_mode`` and
``scan_en`` are 1 and the tester drives ``clk`` and ``ring_clk`` at 100 MHz.
``test_mode`` keeps the partition clock gates on, the clamps open and the
rail enabled (see "Power sequencing").

.. list-table::
   :header-rows: 1

   * - ports
     - chain
     - clock
     - flip-flops
     - order
   * - ``scan_in[0]`` to ``[3]``
     - top chains 0 to 3
     - ``clk``
     - 637, 637, 638, 638 (run T-H12)
     - a Hilbert curve over the die
   * - ``scan_in[4]``
     - top chain 4
     - ``ring_clk``
     - 284 (run T-H12)
     - a Hilbert curve over the die
   * - ``scan_in[5 + 8*p + j]``
     - chain ``j`` of ``u_iter<p>``
     - partition ``clk``
     - 714 each (run I18)
     - a serpentine over 10.8 um bands of the core

The chains are stitched after the first global placement, by where the
flip-flops landed, and placement then continues incrementally. No chain mixes
clocks or supplies, and none ends on a synchroniser's first stage, because
the stitch puts each second stage right behind its first. Each chain enters
through a port buffer that repair may not remove (run I14, run record
"Partition routing and sign-off"), and ``scan_en`` enters through one port
buffer and a repaired tree. Each of these port buffers is placed at its port
(see "Partition views and boundary budgets"). In ``func`` the scan ports are quiet and take a
quarter of the period (250 ps, 2.5 ns on ``ring_clk``), and in ``shift`` the
tester takes 4 ns of each 10 ns cycle on either side.

Power
-----

Domains and power intent
~~~~~~~~~~~~~~~~~~~~~~~~

The power intent is written in UPF 2.1 (``power/srad_top.upf``).

.. list-table::
   :header-rows: 1

   * - domain
     - supply
     - contents
     - states
   * - ``PD_AO``
     - ``VDD_AO`` and ``VSS`` (supply set ``SS_AO``), 0.7 V
     - the top: staging, statistics, configuration, sequencer, clamps, clock
       and scan gates
     - ON
   * - ``PD_SRAD``
     - ``VDD_SRAD`` and ``VSS`` (supply set ``SS_SRAD``), 0.7 V, isolation
       supply ``SS_AO``
     - ``u_iter0`` to ``u_iter3``
     - ON, or OFF with its logic corrupt

The power state table has two states, RUN (both supplies on) and IDLE
(``VDD_SRAD`` off). ``VDD_SRAD`` is switched by the SoC's regulator outside
the block, so the block has no power switch, and both rails are at 0.7 V, so
no level shifter is needed. Nothing is retained, because the top keeps every
piece of state that outlives a power-down.

The clamps are in the netlist already, so the isolation strategy
``iso_srad_out`` describes them and inserts nothing. It applies to the
outputs of ``PD_SRAD`` at the parent, with clamp value 0, the output of
``u_pwr_seq.u_test_clamp_open`` as isolation signal at sense low, and
``srad_clamp`` as the interface cell, built from AND2 cells of either Vt
flavour. The header outputs of ``u_iter3`` (``out_step``, ``out_k1``,
``out_k2``) have no reader and are left out.

Grids
~~~~~

A partition has its own grid, joined to ``VDD_SRAD`` and ``VSS`` alone, with
its supply pins on M6:

.. list-table::
   :header-rows: 1

   * - layer
     - width, pitch
     - job
   * - M1, M2
     - 0.018 um rails on the rows
     - cells
   * - M5
     - 0.12 um every 1.08 um
     - takes the rails' current, and reaches the SRAMs' M4 supply pins
   * - M6
     - 0.288 um every 2.16 um
     - supply pins for the top, 143 in all

M5 straps every 1.08 um halve the rails' share of the drop for a tenth of the
routing tracks, and M6 straps every 2.16 um give the top twice the places to
join and take a third off the average drop. Denser M5 straps blocked M3
under their via stacks, where global routing overflowed (runs I10 to I13,
run record "Partition power grid").

The top's grid feeds its own cells in the strips and channels on
``VDD_AO``, and carries both rails to the bumps:

.. list-table::
   :header-rows: 1

   * - layer
     - nets
     - width, pitch
     - job
   * - M1, M2
     - ``VDD_AO``, ``VSS``
     - 0.018 um rails
     - the top's cells
   * - M5, M6
     - ``VSS``, ``VDD_AO``
     - 0.12 and 0.288 um, every 5.4 um
     - the strips and channels, and the staging SRAMs' M4 supply pins
   * - M7 outside the partitions
     - ``VSS``, ``VDD_AO``
     - 0.544 um every 10.8 um
     - lift the top's grid to the mesh
   * - M7 over each partition
     - ``VSS``, ``VDD_SRAD``
     - 0.544 um every 10.8 um
     - take the partition's M6 pins up to the mesh
   * - M8, M9
     - ``VSS``, ``VDD_AO``, ``VSS``, ``VDD_SRAD`` in turn
     - 1.5 um, a strap every 2.5 um
     - mesh under the bumps, with the supply pins on M9

No ``VDD_AO`` strap comes down over a partition. ``VDD_AO`` reaches the
channels and the output strip through the M8 and M9 straps that pass over
the partitions. The mesh is phased to the bump array, so that a ``VSS`` strap
runs under every bump line and a pad of either supply has straps of its own
net under it.

Bumps
~~~~~

A 50 um array of 16 um pads covers the outline, ``VSS`` alternating with
supply in both directions. A supply bump whose centre lies over a partition
is ``VDD_SRAD``, every other one ``VDD_AO``. Only pads that lie wholly on the
die and off the beamformer's quadrant are kept. The bump list is written by
the bump script from the floorplan:

- ``VDD_AO`` gets a bump only where a centre misses every partition, so the
  array's phase is chosen to put a column over the output strip and over as
  many of the south leg's channels as it can, and a row over the west
  channel. The script refuses an array without a ``VDD_AO`` bump over the
  output strip.
- Of the two checkerboards it takes the one that gives the partitions more
  supply bumps, because they draw most of the power.
- Each bump feeds sign-off's power analysis at three points along every M9
  strap of its net under its pad, to avoid a false drop where one point would
  carry the whole bump's current.

With the array centred on the outline ``VDD_AO`` got two bumps, both over the
hub (run T-C, run record "Top floorplan"). On the final floorplan the script
reports a phase of 5.31 um in x and 12.81 um in y, a column over the output
strip and over both channels of the south leg, and 30 bumps: 15 ``VSS``, 8
``VDD_SRAD`` and 7 ``VDD_AO``.

IR drop budget
~~~~~~~~~~~~~~

The limit is a static drop of 3% on each rail at 1.25 times the power of the
sustained four-iteration workload. On a fixed grid the drop is proportional to
the current, so this is 3% / 1.25 = 2.4% at the workload power, which
sign-off uses. The drops of the two levels add, so the 2.4% is divided
between them:

.. list-table::
   :header-rows: 1

   * - level
     - share
     - from, to
   * - partition
     - 0.4% (2.8 mV)
     - its M6 pins to its cells
   * - top
     - 2.0% (14.0 mV)
     - the bumps to the partitions' pins and to the top's cells
   * - sum
     - 2.4% (16.8 mV), 3.0% at 1.25 times the power
     -

The SRAMs count 1.8 mW per 256x64 and 1.1 mW per 256x32 as their whole power,
which is 11.2 mW in each partition and 7.2 mW of staging in the top.

Budgets
-------

The table derives each budget and gives the measured margin with the run that
measured it. Slack is at SS with 5% OCV, and every path through an SRAM rests
on its typical-only view with a 10% derate, so those figures are estimates.
The top's figures come from the layout of run T-H9, which was built before
the last changes of the top's RTL (the registered ``rst_n``, the scan output
gates, the test-mode gate of ``pm_pwr_ack`` and the statistics without a
scale history).

.. list-table::
   :header-rows: 1
   :widths: 14 40 28 18

   * - budget
     - derivation
     - measured
     - run record
   * - plane-ring read
     - 1,000 ps - 30 ps uncertainty - 240 ps SRAM clock to output (218 ps
       and the 10% derate of its typical-only view) = 730 ps for the wire,
       the slot-rotation mux, the lane select and setup
     - slack +488.4 ps, routed
     - I15, "Partition routing and sign-off"
   * - partition link
     - 1,000 ps - 30 ps = 970 ps = 370 ps in the sender from register to
       port + 230 ps in the channel for the clamp, at most 12 um of wire and
       the skew between two partitions' trees + 370 ps in the receiver from
       port to register. Each side's constraints see the other partition and
       the channel as 600 ps.
     - slack +218.6 ps on the worst path across a partition edge, flat
       timing of both routed levels
     - T-H9, "Top routing and sign-off"
   * - partition reset
     - 500 ps from the sequencer across the top, 470 ps for the tree inside
       the partition
     - 262 ps used (``LANES`` = 2, placement)
     - I08, "Partition placement"
   * - stream ports
     - 450 ps outside on ``s_axis`` inputs, ``m_axis_tready`` and ``rst_n``,
       so 1,000 - 30 - 450 = 520 ps inside. 500 ps outside on
       ``s_axis_tready`` and the ``m_axis`` outputs, so 470 ps inside.
     - worst setup slack of the top, ports included, +51.1 ps, port skew
       12.2 ps (sign-off)
     - T-H9, "Top routing and sign-off"
   * - ring ports
     - 4.0 ns outside each way of the 10 ns period with 300 ps uncertainty,
       so 5.7 ns inside
     - within the top's worst slack above
     - T-H9
   * - scan ports
     - 250 ps outside in ``func`` (2.5 ns on ``ring_clk``), 4 ns of the 10 ns
       cycle on either side in ``shift``
     - shift setup slack +726.7 ps (sign-off)
     - T-H9
   * - power handshake
     - asynchronous, bounded to 1 ns into the first synchroniser stage and
       out of the output register, no hold check
     - within the top's worst slack above
     - T-H9
   * - plane step
     - 1,024/``LANES`` + 64 = 1,088 cycles at ``LANES`` = 1. A step takes
       ``33R + 6`` = 1,062 cycles, 38 of them stalls.
     - 26 cycles to spare
     - "Partition synthesis and size", "Choice of LANES"
   * - clock balance
     - each partition's registers within 30 ps of the mean of the top's
     - -10.6 to +6.2 ps (placement estimate)
     - T-H9, "Top clock trees, hold and scan"
   * - channel width
     - 44 rows of 0.27 um = 11.88 um, within 12 um
     - 0.12 um to spare
     - floorplan
   * - partition utilisation
     - 54%, the floorplan's target
     - 57.5% as sign-off counts it (cells, taps and macros over the core)
     - I15, "Partition routing and sign-off"
   * - cells, partition
     - estimate 22,000, ceiling 44,000
     - 18,248 synthesized, 22,778 placed
     - I15, "Partition synthesis and size"
   * - cells, top
     - estimate 12,000, ceiling 24,000
     - 11,531 synthesized, 19,673 placed, 6,743 of them hold cells
     - T-H9, "Top floorplan"
   * - SLVT share
     - at most 35% of cells at each level
     - partition 8.2% at synthesis, top 5.6% placed
     - "Partition synthesis and size", T-H9
   * - IR drop, partition
     - 0.4% of 0.7 V = 2.8 mV
     - sign-off at 27.74 mW: 0.56 mV (0.080%) on ``VDD_SRAD``, 0.58 mV
       (0.083%) on ``VSS``
     - I19, "Sign-off from a clean checkout and release 1.0"
   * - IR drop, top
     - 2.0% of 0.7 V = 14.0 mV
     - sign-off at 121.6 mW: 11.7 mV (1.676%) on ``VDD_SRAD``, 7.27 mV
       (1.039%) on ``VDD_AO``, 5.19 mV (0.741%) on ``VSS``
     - T-H13, "Sign-off from a clean checkout and release 1.0"

Note that the plane-step figure is the steady state of four chained
partitions with the output never stalled. The sustained workload of the
testbench measures the same figure across volume boundaries (see
"Testbench").

Verification
------------

Reference model
~~~~~~~~~~~~~~~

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
^^^^^^^^^^^^^^^^^^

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
     - 6, 12, 3, 9, 20
     - back-to-back volumes with measured scales chained, ``STEP`` 30 to 34,
       one schedule of 0x80, 0x70, 0x60, 0x50. The sustained figures are
       taken on this case, in a window that ends before the last volume. The
       last volume has bit 4 of its plane count set and ends the stream in
       slot 4 of the plane ring.
   * - ``stall``
     - 8, 8
     - the output held off for about 1,200 cycles in mid-plane
   * - ``handover``
     - 51 volumes of 1
     - one-plane volumes whose measured scales differ from each neighbour's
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

Testbench
~~~~~~~~~

The testbench ``srad_tb`` (``tb/srad_tb.sv``) drives ``srad_top`` at its ports
only and checks every output beat, voxel by voxel, against the vectors of its
case. It contains a register-ring master, an AXI4-Stream source and sink, a
power-controller model and a watchdog. A run is chosen with ``+test=NAME`` and
takes the case of the same name unless the table says otherwise. After both
resets and a check of every register's reset value, it powers the block up,
commits each volume's registers before the volume's ``tuser`` beat and
streams the case. The power-controller model answers ``pm_rail_en`` after
200 to 400 ``clk`` cycles, and ``ring_clk`` runs at 10.038 ns from an odd
phase, so its edges drift against ``clk``.

At every edge of every run the testbench checks that no output is unknown
once ``rst_n`` has acted, that the ports are idle during the resets, that a
presented output beat holds until it is taken, that every ring word leaves
one ``ring_clk`` cycle after it arrived with ``DONE`` and ``HOPS`` as the
ring rules say, and that the power handshake follows the sequencer's table.
A run passes when its last line is ``BENCH PASS``. A failed check prints
``BENCH FAIL`` with the volume, plane, beat and voxel concerned, and the
watchdog fails a run that moves no beat and no ring word for 60,000 cycles.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - passes when
   * - ``workload``
     - five back-to-back volumes at full input rate with ``m_axis_tready``
       always 1, and prints ``FIGURE lanes``, ``FIGURE voxels_per_cycle`` and
       ``FIGURE plane_stall_cycles`` over the window from the first output
       beat of the second volume to the last of the last but one. It also
       gives the activity for power.
     - every beat matches, and the figures meet the sign-off goals: at most
       64 stall cycles, and at least ``1024 / (1024/LANES + 64)`` voxels a
       cycle
   * - ``stall``
     - ``m_axis_tready`` held low for 1,200 to 2,400 cycles in mid-plane and
       near the end of a volume, while probe volumes keep the input streaming
     - every beat matches, at least two stalls applied
   * - ``handover``
     - each ``tuser`` beat offered 112 to 136 cycles after the last beat of
       the volume before, two volumes at each offset, so that both staging
       buffers take a header in the cycle in which the scale before becomes
       known. The rest of each volume follows a plane time and 76 cycles
       after the last beat before.
     - every beat matches, each ``tuser`` beat is taken at its offset and the
       rest of each volume without a refusal
   * - ``volumes``
     - volumes of 1, 2, 16, 1 and 2 planes, each with its own step, schedule
       and box, random gaps and random ready, then the last volume alone
     - every beat matches, the lone volume ends within
       ``(N + 16) x 576`` cycles
   * - ``powerdown``
     - a 16-plane volume abandoned after 12 planes with the input stopped,
       then a probe with the output stalled and a beat presented, each
       followed by power-up and a full volume, then six one-plane probes
       whose last beat is offered 0 to 5 cycles after ``pm_pwr_req`` falls
     - the held beat survives power-down and is the only one taken after it,
       ``STATUS.ABANDONED`` reads 1 and clears, the next volume takes the
       scale measured before power-down. A probe whose last beat was
       accepted is measured and one whose last beat was refused is not, and
       the sweep has both outcomes.
   * - ``commit``
     - a new plane count, step and scale committed within 512 cycles of each
       ``tuser`` beat
     - every beat matches
   * - ``frame``
     - a beat outside a volume, a 16-plane volume cut short after 10 planes,
       and ``tlast`` missing on one beat and added on another
     - the padded and following volumes match, ``STATUS.FRAME_ERR`` sets and
       clears
   * - ``reset_clk``
     - ``rst_n`` for 4 cycles in mid-traffic, with an input beat and a ring
       read in the first cycle after it
     - the beat is accepted only after the recommit and power-up,
       ``pm_pwr_ack`` rises only after ``pm_rail_good`` was seen low,
       ``SCALE_MEAS`` and ``VOLUMES`` read 0, the next volumes match
   * - ``reset_ring``
     - ``ring_rst_n`` for 4 ``ring_clk`` cycles while the ``commit`` case
       streams, with requests during and right after it
     - the stream is undisturbed, ``ring_out_valid`` is 0 during the reset,
       the shadow registers read their reset values
   * - ``reset_both``
     - ``ring_rst_n``, then both resets, swept over every cycle of a commit
       handshake, then both from a random state (``+seed``) and the
       ``reset`` case
     - each outcome is the old or the new set whole, the block works after
       every point, the case volumes match
   * - ``single``
     - a 16-plane volume after power-up, idle, a power cycle with nothing in
       flight, then a second volume
     - both volumes match, ``STATUS.ABANDONED`` stays 0
   * - ``limits``
     - the ``limits`` case
     - every beat matches

Sign-off's bench check runs every run of the table on the RTL, and its
gate-level simulation runs them all on the synthesized and the final
netlists. The partition's sign-off runs ``workload`` alone, with the
partition standing as ``u_iter0`` to ``u_iter3`` of the top.

Own checks
~~~~~~~~~~

Short scripts of the project cover what sign-off does not. Each ends with a
``PASS`` or ``FAIL`` verdict and has a spoiled input that it must fail on
(``make checks-bad``, and ``make levels-bad`` for the last row). ``make
checks`` runs the first four on the final netlists, and ``make signoff`` runs
all of them after the sign-off of both levels.

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - what it shows
   * - power intent
     - ``check-upf``
     - every command of the UPF is accepted on the top's database
   * - power cycle
     - ``check-power-cycle``
     - A four-state simulation of the final netlists in which every
       ``VDD_SRAD`` net is forced unknown while the rail is off. No top
       output and no always-on flip-flop goes unknown, and the first volume
       after power-up (the ``single`` case, 16 planes) matches the reference
       model.
   * - scan shift
     - ``check-scan-shift``
     - a shift through every chain of the partition alone and of the top
       with its partitions, with ``pm_rail_en`` at 1 and no unknown on
       ``scan_out``
   * - reset from unknown
     - ``check-reset-x``
     - from an all-unknown start, no control output is unknown after each
       reset, alone and together, on the RTL and the netlists
   * - levels
     - ``levels`` (``levels-bad``)
     - From both levels' sign-off reports, the flat timing and the final
       netlists: the partition's and the top's IR drop added on each rail
       within 2.4% at the workload power, flat setup and hold met in every
       mode and corner, each partition's mean register latency within 30 ps
       of the top's at every corner, and SLVT at most 35% of the whole
       block's cells. It also prints the partition's utilisation after
       routing, and the clock arrival at the registers on both sides of each
       partition's link ports with the skew between them, whose cost the
       flat link slacks judge.

Assertions
~~~~~~~~~~

The RTL carries assertions that every simulation checks. Those behind a
registered reset (``clk_rst_n`` in the top, ``partition_rst_n`` in the
partitions) skip the first clock edge of a run, where that register still
holds its start value and Verilator reads the disable condition before the
edge's updates.

.. list-table::
   :header-rows: 1

   * - unit
     - assertion
   * - ``srad_plane_ring``, ``srad_cond_ring``, ``srad_stage_in``,
       ``srad_stage_out``
     - no macro is written and read in one cycle
   * - ``srad_plane_ring``
     - the link writes only a free macro, and a role reads and a release
       frees only a live one
   * - ``srad_iter_ctrl``
     - ``in_first`` and ``in_last`` agree with the counts, at most five
       planes and four parameter sets are held, a release is never late
   * - ``srad_link_rx``, ``srad_link_tx``
     - neither the skid buffer nor the output buffer overflows
   * - ``srad_stage_in``
     - a volume's first beat leaves only with a valid header, a beat on the
       link does not change or fall until taken except at power-down, the
       word FIFO and the voxel queue never overflow, and a plane is written
       from beat 0
   * - ``srad_stage_out``
     - ``in_last`` and ``in_first`` of ``u_iter3``'s beats agree with the
       counts, no word is written into a buffer that is not free, and the
       gather queue never overflows
   * - ``srad_stats``
     - one volume at a time in the divider, and the remainder fits
   * - ``srad_sched``
     - a schedule starts only when the last header has been taken
   * - ``srad_axis_out``
     - a presented ``m_axis`` beat is held until taken, and no volume ends
       without having been opened
   * - ``srad_cfg_sync``
     - neither hold register changes while the other side may copy it
   * - ``srad_pwr_seq``
     - the clamps open only with the rail, clock and reset released, the
       clocks run only with the rail enabled, the reset lasts 16 cycles of a
       running clock, and the state is always legal

Design freeze
=============

The RTL is frozen. Its content is that of commit 0d33b1f, unchanged at commit
9b392c8, on which both levels first passed the whole sign-off (runs I17 and
T-H11), and at the release commit 38954dc (runs I19 and T-H13). A later change to a file under ``rtl/`` needs a reason from a
sign-off or flow report, a review finding or a failing test, given in its
commit message and in the run record that follows it. Testbench, model and flow changes are not bound by the
freeze.

The outline froze with the RTL:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - side of the L (``S``), width of each leg
     - 329.40 um, 164.70 um
   * - area of the L (three quarters of the 108,504 um\ :sup:`2` square)
     - 81,378 um\ :sup:`2`
   * - partition outline (die), core
     - 90.504 x 155.790 um, 89.964 x 155.250 um
   * - partition core sizing
     - 54% of the scan netlist's cells and macros (55.5% placed with taps,
       57.5% routed with the clock tree and repairs)

The package takes ``LANES`` from the define ``SRAD_LANES``, with a default of
1, so that one checkout builds both products (section "Two-lane derivative").
That change to ``srad_pkg`` was made after the freeze. The default elaborates
to the frozen RTL: release 1.0 rebuilt from the changed sources gives the
same final DEF, netlist and GDS at both levels, byte for byte, and the
partition's final netlist is proved equal to the changed RTL.

One functional change followed the freeze, the capability register of
release 1.2. It is made as an ECO on the routed tops, and the frozen RTL and
scripts stay as they are (section "ECO 1").

Two-lane derivative
===================

The derivative is the same engine at ``LANES`` = 2, the value that the plan
called for, and it sustains the two voxels a cycle of the headline rate.
Release 1.0 stays as it was signed off. Every name, port prefix, clock, mode,
supply and target is the same for both products, except that the partition's
link carries one more voxel (197 signals in place of 185).

Building it
-----------

You select the derivative with ``PRODUCT=x2`` on the make command line, or
with a target name that ends in ``-x2`` (``make signoff-x2``). The build
then defines ``SRAD_LANES=2`` for synthesis, equivalence and the project's
own simulations, and works in folders of its own:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - derivative
   * - build folders
     - ``build/srad_iter``, ``build/srad_top``
     - ``build/srad_iter_x2``, ``build/srad_top_x2``
   * - design descriptions
     - ``designs/srad_iter.json``, ``design.json``
     - ``designs/srad_iter_x2.json``, ``designs/srad_top_x2.json``
   * - sign-off configurations
     - ``signoff/srad_iter.toml``, ``signoff/srad_top.toml``
     - ``signoff/srad_iter_x2.toml``, ``signoff/srad_top_x2.toml``
   * - flow settings
     - ``flow/*/settings.tcl``
     - the same, then ``flow/*/settings_x2.tcl``
   * - bump list, power sources
     - ``power/srad_top.bumps.csv``, ``signoff/srad_top.power.toml``
     - ``power/srad_top_x2.bumps.csv``, ``signoff/srad_top_x2.power.toml``

The testbench is the same file for both and reads ``LANES`` from the
package. The derivative's sign-off requires the bench to report two lanes.

Size
----

Synthesis of the derivative (run D-I02 and D-T02, slow corner, registers
kept) gives:

.. list-table::
   :header-rows: 1

   * - level
     - cells, derivative
     - cells, release 1.0
     - estimate
   * - partition, synthesized
     - 26,560
     - 18,248
     - 22,000
   * - partition, placed with scan, taps and repair
     - 29,277
     - 22,778
     -
   * - top, synthesized
     - 10,353
     - 9,886
     - 12,000
   * - top, placed
     - 11,512
     - 10,927
     -

No logic was added or removed to reach these sizes.

Outline
-------

The partition's core is sized at 54% of its scan netlist, as in release 1.0:
4,647.5 um\ :sup:`2` of cells (flip-flops at the size of their scan twins)
and 4,213.4 um\ :sup:`2` of macros give a core of 16,409 um\ :sup:`2`. Its
macro columns, datapath spine and pin corners are those of release 1.0.

The aspect ratio is chosen for the L. Two of the four sums that set its side
``S`` grow with the partition (section "Size of the L"): the south leg's length
``2m + 5.40 + 3W + 2C + 22.0`` and the gap over the south leg
``2(m + H + 7.56)``. Both are smallest when they are equal, at
``H = 1.5 W + 18.0`` um, which for this area is a partition about 99 um wide
and an aspect ratio of 1.69. At 1.68 the core was 91.5 M5 strap pitches wide
and the grid generator laid a second set of straps 24 nm from the first over
the east macros, which the router reported as ten spacing faults (run D-I01).

.. list-table::
   :header-rows: 1

   * - item
     - derivative
     - release 1.0
   * - partition die (``W`` x ``H``)
     - 99.090 x 167.130 um (16,561 um\ :sup:`2`)
     - 90.504 x 155.790 um
   * - partition core
     - 98.550 x 166.590 um
     - 89.964 x 155.250 um
   * - west leg ``2m + 2H + C``
     - 348.30 um
     - 325.62 um
   * - south leg ``2m + 5.40 + 3W + 2C + 22.0``
     - 350.59 um
     - 324.83 um
   * - inner strip ``2(m + W + 60.0)``
     - 320.34 um
     - 303.17 um
   * - gap over the south leg ``2(m + H + 7.56)``
     - 351.54 um
     - 328.86 um
   * - side ``S`` (a multiple of 1.08 um), legs
     - 352.08 um, 176.04 um
     - 329.40 um, 164.70 um
   * - bounding square, area of the L
     - 123,960 um\ :sup:`2`, 92,970 um\ :sup:`2`
     - 108,504 um\ :sup:`2`, 81,378 um\ :sup:`2`
   * - channels
     - 11.88, 11.89 and 11.89 um
     - 11.88 um
   * - output strip, inner strip, gap over the south leg
     - 23.48, 74.76 and 6.75 um
     - 26.6, 72.0 and 6.75 um

The derivative's sign-off holds the partition's die to at most
16,562 um\ :sup:`2` and the top's bounding square to at most
123,961 um\ :sup:`2`.

Bumps and supply
----------------

A partition draws 36.6 mW on the workload at two lanes (run D-I02), against
27.7 mW at one, while the SRAMs keep their fixed 11.35 mW. With release
1.0's two ``VDD_SRAD`` bumps over each partition the top's ``VDD_SRAD`` drop
would grow in proportion, from 1.68% to about 2.2%. The partition's own drop
is small (0.090%), so the derivative splits the 2.4% at workload power as
0.2% in the partition and 2.2% in the top.

The width of the partition and the 50 um pitch are chosen together. A
partition and a channel span 111.0 um, so no phase of the array puts a
column over the output strip and both channels of the south leg, and the
phases that put a column over both channels leave ``u_iter2`` with two
supply bumps. The derivative's array is therefore phased on the output strip
alone (bands in ``flow/srad_top/settings_x2.tcl``), and the bump script
refuses an array that gives a partition fewer than three ``VDD_SRAD`` bumps.
The script reports:

.. list-table::
   :header-rows: 1

   * - item
     - derivative
     - release 1.0
   * - phase of the array (x, y)
     - 35.80 um, 24.15 um
     - 5.31 um, 12.81 um
   * - column over the output strip
     - yes, 8.28 um inside
     - yes
   * - column over the channel ``u_iter2``-``u_iter3``
     - no, 7.37 um outside
     - yes
   * - column over the channel ``u_iter1``-``u_iter2`` (elbow)
     - no, 18.34 um outside
     - yes
   * - bumps
     - 33: 17 ``VSS``, 12 ``VDD_SRAD``, 4 ``VDD_AO``
     - 30: 15 ``VSS``, 8 ``VDD_SRAD``, 7 ``VDD_AO``
   * - ``VDD_SRAD`` bumps over each partition
     - 3
     - 2

The clamps and link buffers in the two channels of the south leg take
``VDD_AO`` from the M8 and M9 mesh, whose ``VDD_AO`` straps run every 10 um
across the whole die and are fed by the bumps of the west channel's row and
of the output strip. Wider straps were tried and dropped: the deck wants
1.0 um between straps of 1 um and more, so 1.5 um is the widest strap at a
2.5 um spacing, and 2.0 um straps at a 12 um period lowered the
``VDD_SRAD`` estimate by 0.05 points while raising ``VDD_AO``'s by 0.14.

The flow estimates all three rails at placement (``flow/srad_top/place.tcl``)
with the partitions at their workload power and the top's cells at the slow
corner's default activity. The estimate ranks floorplans. On release 1.0 it
read ``VDD_SRAD`` within 0.06 points of sign-off, and ``VDD_AO`` 0.6 points
above it, because the top's cells draw more at the slow corner than on the
workload.

.. list-table::
   :header-rows: 1

   * - rail
     - derivative, estimate
     - release 1.0, estimate
     - release 1.0, sign-off
   * - ``VDD_SRAD``
     - 2.11%
     - 1.73%
     - 1.676%
   * - ``VDD_AO``
     - 2.28%
     - 1.66%
     - 1.039%
   * - ``VSS``
     - 1.04%
     - 1.42%
     - 0.741%
   * - ``VDD_AO`` at the elbow clamps (``u_clamp1``)
     - 0.20%
     - 0.22%
     -

The worst ``VDD_AO`` drop lies at the north end of the inner strip, by the
input staging SRAMs, and not at the elbow.

ECO 1
=====

Both products read ``ID`` = 0x5AD4, and no register gave the lane count, so
the SoC's software could not tell the one-lane engine from the two-lane one
or choose its volume rate by the lane count. ECO 1 adds one read-only
register, ``CAPS`` at ring address 0x13, which holds ``LANES`` in bits
``[3:0]`` and the register-map revision, 1, in bits ``[7:4]``. It reads
exactly 0x0011 on the one-lane product and 0x0012 on the two-lane one. The
interface description gives the register and what a part without it reads
(section "Registers").

Release 1.2 is both products with ECO 1, made on their signed-off routed
tops. Since release 1.5 the patches of ECO 1 are the register-map revision from
which each top is synthesised whole and laid out again, and the ECO's own
stages run only at commit 5a8720f.

Patches
-------

The partitions and the rest of the top were closed and signed off, so the
register is added as a functional ECO on each product's signed-off routed top,
under the specification's rules for a change asked for as an ECO. The frozen
RTL, the locked bench and the base flow's stage scripts are not edited, so
every base stage keeps its inputs. Only the level check, the reset check, the
hand-off scripts and the fault planting gained the ECO'd level's name, and
they give the base levels what they gave before. The change is held in two
patches, which ``eco/apply.sh`` applies to copies of ``rtl/`` and
``tb/srad_tb.sv`` in ``build/eco1`` (``make eco1-sources``):

.. list-table::
   :header-rows: 1

   * - patch
     - change
   * - ``eco/srad_ring_node.eco1.patch``
     - one arm of the read select in ``srad_ring_node`` (``ADDR_CAPS`` =
       ``8'h13``, ``read_value = {8'd0, 4'd1, 4'(srad_pkg::LANES)}``). It
       adds no register, so the scan chains and clock trees are unchanged.
   * - ``eco/srad_tb.eco1.patch``
     - ``CAPS`` is read against its exact value for ``LANES`` after each
       reset in ``reset_clk``, ``reset_ring`` and ``reset_both``, in
       mid-traffic in ``workload``, and written and read back unchanged in
       ``limits``.

The checks go into existing runs because sign-off's bench and gate-level
checks run only the design's own bench. The locked ``tb/srad_tb.sv`` is not
edited. The ECO's design descriptions (``designs/srad_top_eco1.json`` and
``designs/srad_top_x2_eco1.json``) name the patched copies.

ECO stage
---------

The new arm is on ``ring_clk`` at 100 MHz, so its setup is not at risk, but
its hold is. ``ring_clk`` carries 300 ps of hold uncertainty in both modes,
and a decode of ``serve_addr`` into ``ring_out_data`` has well under 100 ps
of delay at FF. Hold at FF in both modes is therefore the ECO's first timing
check. The base meets it with delay chains ahead of the ring node's
read-data registers, so the new term joins each changed data bit at the net
ahead of that bit's existing chain and has a delay cell of its own. No cone
is replaced, because a resynthesised cone would remove start cells and their
delay chains.

The stage runs on the base product's final top database
(``flow/srad_top/eco1_edit.tcl``, ``eco1_route.tcl``, ``eco1_splice.py`` and
``eco1_db.tcl``, then the top's own ``finish.tcl``). It locks every start
cell and places eight gates in free sites about 10 um from the ring node's
read-data registers:

.. list-table::
   :header-rows: 1

   * - gate
     - inputs
     - role
   * - NOR3, AND5
     - inverted outputs of the ``serve_addr`` registers
     - decode of address 0x13
   * - NOR2
     - inverted outputs of ``serve`` and ``expect_data``
     - a data word of a request served here
   * - AND3
     - ``serve_write`` inverted, ``ring_in_valid``, ``ring_rst_n``
     - a read, with its data word valid, out of reset
   * - AND4
     - the four gates above
     - the read term of ``CAPS``
   * - HB4xp67
     - the term
     - delay cell for hold
   * - OR2, one for each changed bit
     - the delayed term and the net ahead of the bit's delay chain
     - joins the term to ``ring_out_data`` bits 0 and 4 at one lane, bits 1
       and 4 at two

The 23 changed nets are then routed on M2 to M5 in a session that reads the
edit's DEF and holds every other net as special wiring, so the router moves
no other wire. Keep-outs around the held clock wires keep their
non-default spacing, which special wiring does not carry, and the stage
stops if any changed net stands closer to such a wire than its rule. The
result is spliced into the edit's DEF and a database.
The top's own final stage then fills the rows and writes the final layout,
from which the GDS, the top's views and its timing are written. The
partitions are untouched, and the ECO'd top uses the base product's
partition, its views and its bump list.

Sign-off
--------

Every target of this specification holds for the ECO'd tops unchanged, and
both modes are signed off as for the base tops. Each ECO'd top has its own
level and sign-off configuration:

.. list-table::
   :header-rows: 1

   * - item
     - one lane
     - two lanes
   * - level, build folder
     - ``srad_top_eco1``, ``build/srad_top_eco1``
     - ``srad_top_x2_eco1``, ``build/srad_top_x2_eco1``
   * - sign-off configuration
     - ``signoff/srad_top_eco1.toml``
     - ``signoff/srad_top_x2_eco1.toml``
   * - limits and power file, included
     - ``srad_top.limits.toml``, ``srad_top.power.toml``
     - ``srad_top_x2.limits.toml``, ``srad_top_x2.power.toml``
   * - start of the ``[frozen]`` table
     - ``build/srad_top/final.def``
     - ``build/srad_top_x2/final.def``

In both configurations ``files.synth`` is the resynthesised patched RTL,
which equivalence compares with the ECO'd netlist. The ``[frozen]`` table
keeps ``ports``, ``pins``, ``pin_order``, ``outline``, ``placement``,
``clock_tree``, the layers M6 to M9 and the vias V5 to V8. The ECO's own
goals are:

.. list-table::
   :header-rows: 1

   * - figure
     - at most
   * - ``cells_added``
     - 8
   * - ``cells_removed``
     - 0
   * - ``cells_moved``
     - 0
   * - ``nets_rerouted``
     - 23

The project's own checks run on the ECO'd netlist and database, and the
level check runs with the partitions' own sign-off runs. The DRC sample must
include every window that holds an ECO cell or a changed net. The run record
of ECO 1 lists those windows and the base products' final DEF, netlist and
GDS checksums.

Building it
-----------

You append ``-x2`` to a target for the two-lane product
(``make signoff-eco1-x2``).

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make srad_top-eco1``
     - the ECO on the base's final top, to GDS, with its timing and checks
   * - ``make srad_top-eco1-timing``
     - the report of the new arm's hold and setup paths in both modes at SS
       and FF
   * - ``make signoff-eco1``
     - sign-off of the ECO'd top, the project's own checks on its netlist
       and database, and the level check
   * - ``make handoff-eco1``
     - the ECO'd top's hand-off views, read back
   * - ``make signoff``
     - the base levels, their sign-off, then the ECO and its sign-off
   * - ``make handoff``
     - the ECO'd top's views in ``build/handoff_eco1``
       (``build/handoff_x2_eco1`` for two lanes), with the base product's
       partition files unchanged

With ``ECO=`` on the command line (``make signoff ECO=``) the build leaves
ECO 1 out and builds and signs off releases 1.0 and 1.1 exactly as they were
released, with their hand-off in ``build/handoff`` and ``build/handoff_x2``.

Fast grade
==========

This section describes the fast grade as release 1.3 built it, without
spare cells. Release 1.4 supersedes it as the fast grade's base with the
revision that the section "Fast grade with spare cells" describes, and
release 1.3 builds from its own commit, which the README names.

The fast grade is the two-lane derivative with ECO 1 clocked at 1.1 GHz
(0.909 ns), so that two lanes give a peak of 2.2 Gvoxels a second. It is a
new implementation of the same RTL: the frozen RTL at ``LANES`` = 2 with ECO 1's
patches applied to a copy, synthesised whole, so ``CAPS`` reads 0x0012 from
the netlist, as on the derivative's ECO'd top. The RTL does not change, and
the grade has no database ECO. Releases 1.0, 1.1 and 1.2 build from the same
checkout as they were released. Every name, port, clock, mode, supply and
target is the derivative's except the functional period of ``clk``.

Building it
-----------

You select the fast grade with ``PRODUCT=x2_fast`` on the make command line,
or with a target name that ends in ``-x2_fast`` (``make signoff-x2_fast``).

.. list-table::
   :header-rows: 1

   * - item
     - derivative (releases 1.1 and 1.2)
     - fast grade (release 1.3)
   * - build folders
     - ``build/srad_iter_x2``, ``build/srad_top_x2``, ``build/srad_top_x2_eco1``
     - ``build/srad_iter_x2_fast``, ``build/srad_top_x2_fast``
   * - top's RTL
     - ``rtl/``, and ECO 1 on the routed top
     - the copies with ECO 1's patches in ``build/eco1/rtl`` (``eco/apply.sh``)
   * - bench
     - ``tb/srad_tb.sv``, and its ECO 1 copy for the ECO'd top
     - the ECO 1 copy, which reads ``CAPS``
   * - constraints
     - ``constraints/srad_iter.*.sdc``, ``constraints/srad_top.*.sdc``
     - ``constraints/srad_iter_x2_fast.*.sdc``,
       ``constraints/srad_top_x2_fast.*.sdc``
   * - design descriptions
     - ``designs/srad_iter_x2.json``, ``designs/srad_top_x2_eco1.json``
     - ``designs/srad_iter_x2_fast.json``, ``designs/srad_top_x2_fast.json``
   * - sign-off configurations
     - ``signoff/srad_iter_x2.toml``, ``signoff/srad_top_x2.toml``,
       ``signoff/srad_top_x2_eco1.toml``
     - ``signoff/srad_iter_x2_fast.toml``, ``signoff/srad_top_x2_fast.toml``,
       each with the locked limits of its own name
   * - flow settings
     - ``flow/*/settings.tcl``, then ``settings_x2.tcl``
     - the same, then ``settings_x2_fast.tcl``
   * - bump list, power sources
     - ``power/srad_top_x2.bumps.csv``, ``signoff/srad_top_x2.power.toml``
     - ``power/srad_top_x2_fast.bumps.csv``,
       ``signoff/srad_top_x2_fast.power.toml``

Constraints at 0.909 ns
-----------------------

The functional constraints are the derivative's with ``clk`` at 909 ps and
every bound and split that came from the period derived again. Shift keeps
its 10 ns cycle, the ring clock its 10 ns, and the port budgets that the
specification gives in ns stay as they are, so the block keeps 0.459 ns of
the cycle on the input stream and 0.409 ns on the output stream.

.. list-table::
   :header-rows: 1

   * - bound
     - rule
     - at 1.000 ns
     - at 0.909 ns
   * - partition link, port register to port
     - the period less the 30 ps uncertainty, less the channel's 230 ps for
       the clamp, the wire across at most 12 um and the skew between two
       partitions' trees, which do not scale with the period; half of the
       rest to each partition
     - 370 ps (of 970)
     - 324 ps (of 879)
   * - partition link, the other side as seen from a partition
     - the period less the uncertainty, less the partition's own share
     - 600 ps
     - 555 ps
   * - partition reset and scan inputs, functional mode
     - half the cycle
     - 500 ps
     - 454 ps
   * - top's scan ports, functional mode
     - a quarter of the cycle
     - 250 ps
     - 227 ps
   * - ``pm_pwr_req``, ``pm_rail_good`` to their first stage, ``pm_rail_en``
       and ``pm_pwr_ack`` out
     - one functional period, no hold check
     - 1,000 ps
     - 909 ps
   * - crossings between ``clk`` and ``ring_clk``, both modes
     - one functional period, no hold check
     - 1,000 ps
     - 909 ps
   * - stream ports in and out, top's ``rst_n``
     - as the specification gives them in ns
     - 450 ps in, 500 ps out, 450 ps
     - the same
   * - ring ports, ring scan chain
     - as the specification gives them in ns, on ``ring_clk``
     - 4,000 ps, 2,500 ps
     - the same

The minimum budgets (30 ps on the link inputs, 50 ps on the partition's
reset, none on scan) come from flat timing at FF and do not depend on the
period. The partition's configuration states the same budgets under
``[[timing.port]]``, and each fast configuration includes the locked limits
of its own name, which hold ``clk`` at 0.909 ns in the functional mode, so a
fast level built on the derivative's constraints fails sign-off.

Outline
-------

The partition's core is sized by the derivative's rules: 54% of the fast
grade's own scan netlist (4,673.5 um\ :sup:`2` of cells with flip-flops at
their scan twins' size, 4,213.4 um\ :sup:`2` of macros) at the aspect ratio
of 1.69, which the L's binding sums chose for the derivative, with the L's
channels of 12 um at most. The core is 91.35 M5 strap pitches wide, clear of
the half pitch that laid a second set of straps in the derivative's run
D-I01.

.. list-table::
   :header-rows: 1

   * - item
     - fast grade
     - derivative
   * - partition die (``W`` x ``H``)
     - 99.198 x 167.400 um (16,606 um\ :sup:`2`)
     - 99.090 x 167.130 um (16,561 um\ :sup:`2`)
   * - partition core
     - 98.658 x 166.860 um
     - 98.550 x 166.590 um
   * - west leg, south leg, inner strip, gap over the south leg
     - 348.84, 350.91, 320.56 and 352.08 um
     - 348.30, 350.59, 320.34 and 351.54 um
   * - side ``S`` (a multiple of 1.08 um), legs
     - 352.08 um, 176.04 um
     - the same
   * - bounding square
     - 123,960 um\ :sup:`2`
     - the same
   * - channels
     - 11.88, 11.92 and 11.87 um
     - 11.88, 11.89 and 11.89 um

The gap over the south leg now sets ``S`` exactly, so the side is the
derivative's. The fast grade's sign-off holds the partition's die to at most
16,606 um\ :sup:`2` and the top's bounding square to at most
123,961 um\ :sup:`2`.

Bumps and supply
----------------

The bump array follows the derivative's rules (phased on the output strip
alone, a row over the west channel, at least three ``VDD_SRAD`` bumps over
every partition). Its phase moves with the partition, to 35.97 um in x and
24.42 um in y, and it again gives 33 bumps: 17 ``VSS``, 12 ``VDD_SRAD``
(three over each partition) and 4 ``VDD_AO``.

The mesh moves up with the bump rows. One ``VDD_AO`` strap on M8 then
crosses the south edge of the beamformer's quadrant, where the grid
generator left a narrowed piece of it closer to the quadrant than wide metal
may stand. The grid stage takes such pieces out, with their vias, for every
product (none in releases 1.0 and 1.1).

A partition draws 39.5 mW on the workload at 0.909 ns (against 36.6 mW at
1.0 GHz), of which the SRAMs keep their fixed 11.5 mW. The flow's drop
estimate at placement takes that figure from the fast grade's settings. The
grid would be strengthened if the estimate passed about 2.3% on
``VDD_SRAD`` (about 2.1% at sign-off, since the estimate reads about 10%
high): ``VDD_SRAD`` straps at 2.0 um with ``VSS`` at 1.0 um, keeping the
deck's 1.0 um gaps, or a fourth ``VDD_SRAD`` bump over each partition. Wider
straps at the same period are not legal. The estimate read 2.27%, so the
fast grade keeps the derivative's grid, and sign-off measured 2.049% in the
top and 0.104% in the partition, 2.153% of the 2.4% at workload power.

SLVT and clock gates
--------------------

The block's SLVT share is at most 35% of all its cells (four partitions and
the top), and each partition's at most 38%, which keeps the block under 35%
with the top near 2%. The level check judges both. The layout's repair
swaps no threshold; the cells that synthesis at 0.909 ns chose give 13.8% in
a partition, 3.2% in the top and 12.5% in the block.

The top's inferred clock gates stay as synthesis made them. ``rst_n`` is
registered in the top before it fans out and reaches no gate's enable, and
the worst path from ``s_axis_tvalid`` into an enable keeps +89.4 ps at
0.909 ns in the flow's timing, so neither cloning those gates to their
registers' leaf clusters nor leaving the registers ungated is needed.

Sign-off
--------

Both fast levels pass the whole sign-off with every target of the
specification at 0.909 ns: setup at SS with 5% OCV and 30 ps of
uncertainty, hold at SS, TT and FF with 8 ps, the ring clock, both modes,
the port budgets, the partition views against flat timing, the rate (two
lanes, 22 stall cycles in the worst plane, 1.918 voxels a cycle, so
2.11 Gvoxels a second at 1.1 GHz), utilization, channels, the L, pins and
bumps, layers, SLVT, the drop split, cells, coverage and mutants, and the
project's own checks (power-cycle simulation, scan shift, four-state reset
and power intent), each registered as a planted fault. The run record of
the fast grade gives the figures and the runs.


Fast grade with spare cells
===========================

A block whose base layers are frozen takes a late fix by metal alone, on
cells that are already placed. The fast grade's base revision (release 1.4)
therefore carries spare cells at both levels, and ECO 2 is made on its
routed top by metal only. The revision is built with ``PRODUCT=x2_fast`` in
the fast grade's folders, with the fast grade's levels, locked limits and
constraints. Everything in the section "Fast grade" holds for it, except the
outline, the bumps and the figures that the following sections give.

Spare cells
-----------

Spares stand in clusters, each of one kit of LVT cells:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - partition
     - top
   * - ``inv1``, ``inv2``
     - ``INVx1``, ``INVx2``
     - yes
     - yes
   * - ``buf2``, ``buf4``
     - ``BUFx2``, ``BUFx4``
     - yes
     - yes
   * - ``nand2``, ``nor2``, ``and2``, ``or2``, ``xor2``
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``XOR2x2``
     - yes
     - yes
   * - ``aoi21``, ``oai21``
     - ``AOI21x1``, ``OAI21x1``
     - yes
     - yes
   * - ``hb1``, ``hb4``
     - ``HB1xp67``, ``HB4xp67`` (hold buffers)
     - no
     - yes
   * - ``sdff``
     - ``SDFHx1`` (scan flip-flop)
     - yes
     - yes
   * - ``tielo``, ``tiehi``
     - ``TIELOx1``, ``TIEHIx1``
     - yes
     - yes

A spare is named ``spare_NNN_KIND``, where ``NNN`` is its cluster. Every
gate input of a cluster is tied to the cluster's own net ``spare_NNN_lo``,
which its ``TIELOx1`` drives, and every gate output is open. The spares are
placed after global placement and before scan stitching, fixed, and kept
from repair and sizing; fill only takes the sites around them. The spare
flip-flop has its data input tied, its scan enable on ``scan_en`` and its
clock pin on the root of its clock, so the tree builder gives it a leaf like
any register, and scan stitching puts it into a chain of its clock. A
metal-only change that uses it therefore keeps full scan. A kit is
1.473 um\ :sup:`2` in the partition and 1.633 um\ :sup:`2` at the top.

.. list-table::
   :header-rows: 1

   * - item
     - partition
     - top
   * - supply
     - ``VDD_SRAD``
     - ``VDD_AO``
   * - count
     - 2% of the scan netlist's cell area over the kit's area, 63; the
       pitch nearest that count gives 64
     - one cluster every 22 um or less along the centre line of every strip:
       58
   * - placement
     - a square pitch of 12.35 um over the core, its points clear of every
       macro and halo by half a kit's row and 1 um
     - along the ring corridor, the three channels, the gap over the south
       leg and the inner and output strips; beside the output staging SRAMs
       the kit is laid on more rows of 2.4 um, since their keep-out leaves
       only 3 um of row
   * - spare flip-flops
     - on ``clk``, in the partition's eight chains
     - on ``clk``, and the cluster nearest the centre of the ``ring_clk``
       registers on ``ring_clk``, in the chains of their clock

The own floorplan checks of both levels count the clusters and their kits
and judge their pitch, supply, halo clearance, ties, open outputs, fixed
placement and scan chains, and ``make spares-bad`` shows each of those
checks failing on a spoiled copy. The hand-off lists the spares by level.

Outline, bumps and supply
-------------------------

Spares are placed cells, so the partition's core is sized at 54% of the
scan netlist's cells together with the spares (4,673.5 and
92.8 um\ :sup:`2`) and 4,213.4 um\ :sup:`2` of macros, at the aspect ratio
of 1.69. The L and the grid follow by the same rules as before. The bump
array's phase and checkerboard are chosen for the partitions' supply reach,
as described below the table.

.. list-table::
   :header-rows: 1

   * - item
     - with spare cells (release 1.4)
     - release 1.3
   * - partition die (``W`` x ``H``)
     - 99.738 x 168.210 um (16,777 um\ :sup:`2`)
     - 99.198 x 167.400 um (16,606 um\ :sup:`2`)
   * - partition core
     - 99.198 x 167.670 um
     - 98.658 x 166.860 um
   * - side ``S``
     - 354.24 um (bounding square 125,486 um\ :sup:`2`)
     - 352.08 um (123,960 um\ :sup:`2`)
   * - bump array's phase
     - 45.00 um in x, 30.00 um in y, the other checkerboard
     - 35.97 um, 24.42 um
   * - bumps
     - 33: 16 ``VSS``, 12 ``VDD_SRAD`` (three over each partition),
       5 ``VDD_AO``
     - 33: 17 ``VSS``, 12 ``VDD_SRAD``, 4 ``VDD_AO``

``VSS`` alternates with supply in both directions. A partition of
99.74 um spans two columns and three rows of the array under any phase that
keeps a column over the output strip and a row over the west channel, so it
has three ``VDD_SRAD`` bumps. With the lines centred in their bands, the
corners of ``u_iter0`` and ``u_iter1`` at the west end of their shared
channel lie 92 to 100 um from any ``VDD_SRAD`` bump, and the flow's drop
estimate at placement, fed the fast partition's 39.5 mW, read 2.377% on
``VDD_SRAD``, over the fast grade's trigger of 2.3%. The bump stage
therefore takes the phase, in 0.5 um steps with every line at least 1 um
inside its band, and the checkerboard of least mean distance from the
partitions' area to their nearest ``VDD_SRAD`` bump. The estimate then reads
2.06% on ``VDD_SRAD``, 1.86% on ``VDD_AO`` and 1.59% on ``VSS``, and
sign-off measures 2.027% in the top and 0.091% in the partition on
``VDD_SRAD`` (2.117% of the 2.4% at workload power, 2.647% of 3% at 1.25
times), 1.075% on ``VSS`` and 1.019% on ``VDD_AO``. The phase costs the
top about 9 ps of setup in the flow's timing, and flat timing is unchanged.

Timing
------

Sign-off holds every target of the fast grade for the revision: setup at
0.909 ns with +46.5 ps in the partition and +48.2 ps in the top, hold at FF
+10.1 and +14.7 ps, and flat +39.1 ps setup and +10.2 ps hold. The
partition's setup is 28.8 ps below release 1.3's. A build of the same core
without the spares gave the same flow figure (+40.0 against +39.1 ps), so
the larger core's new placement, not the spares, moved it.


ECO 2
=====

``CAPS`` read 0x0012 on the fast grade and on the derivative alike, so the
SoC's software could tell the grades apart only by the clock that it had
set itself. ECO 2 adds the speed grade in ``CAPS[11:8]`` (0 for 1.0 GHz, 1
for 1.1 GHz) and raises the register-map revision in ``[7:4]`` to 2, so the
ECO'd fast top reads exactly 0x0122. Revision 1 (releases 1.2 and 1.3)
means that the grade is unknown, because release 1.3 parts run at 1.1 GHz
and read 0 there. The one-lane product and the derivative do not change.
Release 1.4 made the change by metal alone on the base revision's routed
top, under the same rules as ECO 1. Since release 1.5 the fast grade's top is
synthesised whole from ECO 2's patches and laid out again, with its spare
cells left free, and the sections below describe release 1.4's ECO.

Patches
-------

.. list-table::
   :header-rows: 1

   * - patch
     - change
   * - ``eco/srad_ring_node.eco2.patch``, on top of ECO 1's
     - ``CAPS_VALUE = {4'd0, 4'(GRADE), 4'd2, 4'(srad_pkg::LANES)}``, with
       ``GRADE`` from the define ``SRAD_GRADE`` (0 when it is not defined)
   * - ``eco/srad_tb.eco2.patch``, on top of ECO 1's bench patch
     - ``CAPS`` is expected at ``{4'h0, grade, 4'h2, LANES}``, the grade
       taken from the same define, in ``reset_clk``, ``reset_ring``,
       ``reset_both``, ``workload`` and ``limits``

``eco/apply.sh eco2 build/eco2`` applies ECO 1's patches and then ECO 2's to
copies of ``rtl/`` and ``tb/srad_tb.sv``. The ECO's design description
``designs/srad_top_x2_fast_eco2.json`` names the copies and sets
``SRAD_LANES=2`` and ``SRAD_GRADE=1``. ``make check-caps-default-eco2-x2_fast``
runs the ECO's bench on the patched RTL without the define, where ``CAPS``
must read 0x0022.

ECO stage
---------

The stage (``flow/srad_top/eco2_edit.tcl``) starts from the base revision's
final top database and uses only spare and tie cells that are already in
it: no cell is added, removed, moved or resized, and fill stays as it is.
The change is the resynthesised patched RTL's, mapped by hand. One decode
of a read addressed to 0x13 is shared by three read-data bits: bit 4 is
cleared (an AND with the term's complement), bits 5 and 8 are set (an OR).
Each data gate joins its bit at the net ahead of that bit's delay chain, so
the chain that holds ``ring_clk``'s 300 ps of hold uncertainty serves the
new term too.

.. list-table::
   :header-rows: 1

   * - gates
     - spares
     - role
   * - two NOR2, two AND2, two NAND2, one NOR2
     - clusters 029, 041, 020, 012
     - decode of ``serve_addr`` = 0x13 from the address registers'
       inverted outputs
   * - NAND2, NAND2, OR2, NOR2
     - clusters 029, 041, 020
     - a read's data word served here (``ring_in_valid``, ``expect_data``,
       ``serve``, not ``serve_write``, out of ``ring_rst_n``)
   * - AND2, INV
     - cluster 012
     - the term and its complement
   * - six hold buffers on each bit's term (HB1, HB4 alternating)
     - clusters 009 to 012, 020, 029 to 032, 041
     - hold at FF on ``ring_clk``
   * - AND2 (bit 4), OR2 (bits 5 and 8)
     - clusters 020, 012, 041
     - join the term ahead of each bit's delay chain

The base's delay chains ahead of these three bits are only two and three
cells long, so the term needs hold buffers of its own. The stage adds them
one at a time on the term alone, between the term and the bit's data gate,
until the bit's estimated hold at FF meets the flow's margin and an
allowance of 45 ps for the route. The 34 spares lie in ten clusters, from 9.8 to
76.6 um from the nearest read-data register: the decode and the data gates
in the four nearest, and the hold buffers of bit 5 along the channel
between ``u_iter0`` and ``u_iter1``. The 60 changed nets (34 new, 16
that gained or lost a pin, and the ten clusters' tie nets) are routed on M2
to M7 in a session that holds every other net as special wiring, with the
clock rule's keep-outs, as in ECO 1, and spliced into the edit's DEF. The
top's own final stage then writes the final layout. The partitions are
untouched.

Sign-off
--------

The ECO'd top is the level ``srad_top_x2_fast_eco2`` in
``build/srad_top_x2_fast_eco2``, signed off by
``signoff/srad_top_x2_fast_eco2.toml``. That configuration includes the
fast grade's locked limits and power sources, and its bump list is the base
revision's. ``files.synth`` is the resynthesised patched RTL, which
equivalence compares the ECO'd netlist with. ``[frozen]`` keeps the ports,
pins, pin order, outline, base layers (every cell in its place, fill too)
and the clock tree, and the wires of M8, M9 and their vias. The goals hold
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at
0 and ``nets_rerouted`` at the trial's 60. Its faults are ones that its own
checks catch: the grade on a wrong bit and the revision left at 1 (the
bench), a spare input left on its tie net (equivalence), a spare moved by a
site (``[frozen]``), and a patch that sets the grade without the define
(the bench at the default grade). The DRC sample must include every window
that holds a used spare or a rerouted net (``make drc-windows-eco2``).
