Gutteron-SRAD interface
=======================

This page gives what you see at the ports and registers of ``srad_top`` and
of the partition ``srad_iter``. Formats of voxels, beats and the arithmetic
are in the specification (Gutteron-SRAD specification).

Top ports
---------

All ``clk`` ports are sampled on the rising edge. The sizing parameter
``LANES`` is 1 in the one-lane product and 2 in the two-lane derivative (see
the specification, "Sizing" and "Two-lane derivative").

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - synchronous reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - input beat accepted when both are 1
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - four voxels
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a plane
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk``
     - first beat of a volume
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - output beat taken when both are 1
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - four voxels
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a plane
   * - ``m_axis_tuser``
     - out
     - 1
     - ``clk``
     - first beat of a volume
   * - ``ring_clk``
     - in
     - 1
     -
     - register-ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - synchronous reset of the ring node, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ring word valid
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ring word valid, to the next node
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - ring word
   * - ``pm_pwr_req``
     - in
     - 1
     - async
     - 1 asks for ``VDD_SRAD`` on, 0 for off
   * - ``pm_rail_good``
     - in
     - 1
     - async
     - ``VDD_SRAD`` is within its limits
   * - ``pm_rail_en``
     - out
     - 1
     - ``clk``
     - switch ``VDD_SRAD`` on
   * - ``pm_pwr_ack``
     - out
     - 1
     - ``clk``
     - partitions are powered and released (1) or isolated and off (0).
       1 while ``test_mode`` is 1.
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in every test mode
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 1 while shifting
   * - ``scan_in``
     - in
     - 37
     - ``clk``, ``ring_clk``
     - chains 0 to 3 on ``clk`` in the top, chain 4 on ``ring_clk``,
       chains ``5 + 8*p + j`` are chain ``j`` of ``u_iter<p>``
   * - ``scan_out``
     - out
     - 37
     - ``clk``, ``ring_clk``
     - as ``scan_in``, 0 while ``scan_en`` is 0

Stream ports
~~~~~~~~~~~~

A beat moves at a rising ``clk`` edge where ``tvalid`` and ``tready`` are both
1. ``s_axis_tready`` is a register in front of a two-entry input slice. It is
1 only while the partitions are ON and the slice has room for another beat,
so it may fall while ``s_axis_tvalid`` is 0 or 1.

A ``tuser`` beat that arrives while a volume is open is accepted into the
slice and waits there while the open volume is padded with zero beats (see
the specification, section "Framing"). The port can take one more beat behind
it, and then holds ``s_axis_tready`` at 0 until the padding is done and the
``tuser`` beat has opened the next volume.

A presented ``m_axis`` beat stays unchanged until it is taken.
``m_axis_tvalid`` is 0 while the partitions are not ON, except for a beat
presented before power-down, which stays until taken. No new beat is
presented from the edge at which the sequencer leaves ON.

Ports during resets, power-down and test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The columns for the resets and for power-down hold with ``test_mode`` at 0.
"As before" means that the condition does not change the port.

.. list-table::
   :header-rows: 1

   * - port
     - ``rst_n`` low
     - ``ring_rst_n`` low
     - partitions not ON
     - ``test_mode`` = 1
   * - ``s_axis_tready``
     - 0 from the first edge
     - as before
     - 0
     - follows its flip-flop, which is on a scan chain
   * - ``m_axis_tvalid``
     - 0 from the first edge
     - as before
     - 0, but for a beat presented before power-down, which stays until
       taken
     - follows its flip-flop
   * - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tuser``
     - 0 from the second edge
     - as before
     - held with a presented beat
     - follow their flip-flops
   * - ``ring_out_valid``, ``ring_out_data``
     - the node keeps forwarding and serving
     - 0
     - as before
     - follow their flip-flops
   * - ``pm_rail_en``
     - 0
     - as before
     - as the sequencer's state table
     - 1
   * - ``pm_pwr_ack``
     - 0
     - as before
     - as the sequencer's state table
     - 1
   * - ``scan_out``
     - 0
     - 0
     - 0
     - the chains while ``scan_en`` is 1, else 0

The reset lengths and what each reset clears are in the specification
(section "Resets").

Partition ports
---------------

The partition is clocked by the top's gated clock of that partition. Its
link ports carry ``LANES`` voxels a beat. A row of 32 voxels takes
``ceil(32/LANES)`` beats, beat ``k`` of a row holding voxels
``x = k*LANES + l`` in lane ``l`` (bits ``[12*l+11:12*l]``); a lane beyond
``x = 31`` carries 0. The header is valid on the first beat of a volume
(``in_first`` = 1) and is ignored on other beats.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - partition clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``in_valid``
     - in
     - 1
     - beat valid
   * - ``in_ready``
     - out
     - 1
     - beat accepted when both are 1
   * - ``in_voxels``
     - in
     - ``12*LANES``
     - voxels of the beat
   * - ``in_first``
     - in
     - 1
     - first beat of a volume
   * - ``in_last``
     - in
     - 1
     - last beat of a plane
   * - ``in_planes``
     - in
     - 9
     - header: ``N - 1``
   * - ``in_step``
     - in
     - 8
     - header: time step ``lambda``
   * - ``in_k1``
     - in
     - 72
     - header: ``K1`` of this and the next three iterations, 18 bits each,
       this iteration's in bits ``[17:0]``
   * - ``in_k2``
     - in
     - 72
     - header: ``K2``, as ``in_k1``
   * - ``out_valid``, ``out_ready``, ``out_voxels``, ``out_first``,
       ``out_last``, ``out_planes``, ``out_step``
     - out, in, out...
     -
     - as the input side, for the next partition
   * - ``out_k1``, ``out_k2``
     - out
     - 72
     - the input header shifted down one entry, 0 in the top entry
   * - ``scan_en``
     - in
     - 1
     - 1 while shifting
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

Partition link
~~~~~~~~~~~~~~

A beat moves at a rising ``clk`` edge where valid and ready are both 1, and a
beat may be presented at any time. The sender keeps these rules, and the
receiver relies on them:

- ``out_valid`` never falls while ``out_ready`` is 0, and ``out_voxels``,
  ``out_first`` and ``out_last`` do not change while ``out_valid`` is 1 and
  ``out_ready`` is 0.
- The header ports (``out_planes``, ``out_step``, ``out_k1``, ``out_k2``) are
  valid with a beat that has ``out_first`` = 1 and do not change while it is
  held. They may change while a beat with ``out_first`` = 0 is held, because
  a partition loads the next volume's header when that volume's first beat
  enters its output buffer.
- ``in_ready`` is a register. The receiver holds up to three beats, an input
  register and a skid buffer of two, and lowers ``in_ready`` once two are
  held. ``in_ready`` may therefore fall while ``in_valid`` is 0 or 1, and a
  beat accepted in the cycle in which it falls still has room.

The partitions are joined directly, through the clamps in the top, so a beat
goes from the sender's output register to the receiver's input register in
one cycle. A register stage between two partitions must be a full register
slice that keeps the valid/ready rule on both sides. A register on valid and
data alone, or on ready alone, would lose or repeat beats.

A partition frames the stream by its own counts: ``ceil(32/LANES)`` beats a
row, 32 rows a plane and ``in_planes + 1`` planes a volume, with
``in_planes`` taken from the header of the volume's first beat. ``in_first``
marks the beat whose header is taken. Otherwise ``in_first`` and ``in_last``
are only checked against the counts, by assertions, so the sender must
deliver exactly the counted beats. The top's input staging always does,
because it pads a volume that is cut short.

Register ring
-------------

The ring is a chain of nodes, each passing words from ``ring_in_*`` to
``ring_out_*`` with one ``ring_clk`` cycle of delay. A request is two
consecutive valid words, a header and a data word.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
     - meaning
   * - ``[15:14]``
     - ``CMD``
     - 01 read, 10 write, 00 and 11 are passed on untouched
   * - ``[13]``
     - ``DONE``
     - set by the node that served the request
   * - ``[12:8]``
     - ``HOPS``
     - nodes still to pass
   * - ``[7:0]``
     - ``ADDR``
     - register address

A node that receives a header with ``DONE`` = 0 and ``HOPS`` = 0 serves it: a
write stores the data word, a read replaces the data word with the register's
value; either way it sets ``DONE``. A header with ``HOPS`` > 0 and
``DONE`` = 0 leaves with ``HOPS`` one less. A header with ``DONE`` = 1 and
every word that is not part of a request pass unchanged. A word with ``CMD``
00 or 11 in the place of a header is a single word, so it passes unchanged
and the next valid word is taken for a header. A write to a
read-only or unused address, and a read of an unused one (which returns 0),
still set ``DONE``.

The node decides when the header arrives and serves the request with the
word that follows in the next ``ring_clk`` cycle. A header that is not
followed at once by its data word (``ring_in_valid`` 0 in the next cycle)
serves nothing, although it has already left with ``DONE`` set, and the next
valid word is taken for a header.

Registers
~~~~~~~~~

Every register is 16 bits. Writable fields reset to the values below on
``ring_rst_n``; the committed copy in the ``clk`` domain resets to the same
values on ``rst_n``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - access
     - function
   * - 0x00
     - ``ID``
     - ``[15:0]``
     - 0x5AD4
     - r
     - identification
   * - 0x01
     - ``CTRL``
     - ``[0]`` ``COMMIT``, ``[1]`` ``FIXED_SCALE``
     - 0
     - w1, rw
     - writing 1 to ``COMMIT`` commits the shadow set (reads 0);
       ``FIXED_SCALE`` = 1 uses ``SCALE_INIT`` for every volume
   * - 0x02
     - ``PLANES``
     - ``[8:0]``
     - 15
     - rw
     - planes a volume, minus 1
   * - 0x03
     - ``STEP``
     - ``[7:0]``
     - 32
     - rw
     - time step ``lambda`` (``lambda``/256)
   * - 0x04
     - ``SCALE_INIT``
     - ``[15:0]``
     - 0x2000
     - rw
     - base scale ``s`` (U1.15) of the first volume after ``rst_n``
   * - 0x05
     - ``SCHED01``
     - ``[7:0]`` ``SCHED_0``, ``[15:8]`` ``SCHED_1``
     - 0x8080
     - rw
     - scale factors of iterations 0 and 1 (U1.7)
   * - 0x06
     - ``SCHED23``
     - ``[7:0]`` ``SCHED_2``, ``[15:8]`` ``SCHED_3``
     - 0x8080
     - rw
     - scale factors of iterations 2 and 3
   * - 0x07
     - ``BOX_X``
     - ``[4:0]`` first, ``[12:8]`` last
     - 0x1F00
     - rw
     - region box in ``x``, inclusive
   * - 0x08
     - ``BOX_Y``
     - ``[4:0]`` first, ``[12:8]`` last
     - 0x1F00
     - rw
     - region box in ``y``, inclusive
   * - 0x09
     - ``BOX_Z0``
     - ``[8:0]``
     - 0
     - rw
     - first plane of the region box
   * - 0x0A
     - ``BOX_Z1``
     - ``[8:0]``
     - 511
     - rw
     - last plane of the region box (planes beyond ``N - 1`` are not in it)
   * - 0x10
     - ``STATUS``
     - ``[0]`` ``COMMIT_BUSY``, ``[1]`` ``FRAME_ERR``, ``[2]`` ``ABANDONED``,
       ``[3]`` ``POWERED``
     - 0
     - r, w1c
     - a commit is in flight; a framing error was seen; a volume was
       abandoned at power-down; ``pm_pwr_ack`` (synchronised). Writing 1
       to bit 1 or 2 clears it.
   * - 0x11
     - ``SCALE_MEAS``
     - ``[15:0]``
     - 0
     - r
     - last measured scale ``sm``
   * - 0x12
     - ``VOLUMES``
     - ``[15:0]``
     - 0
     - r
     - volumes fully output since ``rst_n``, modulo 65536
   * - 0x13
     - ``CAPS``
     - ``[3:0]`` ``LANES``, ``[7:4]`` register-map revision, ``[11:8]``
       speed grade, ``[15:12]`` 0
     - constant
     - r
     - lane count, register-map revision and, from revision 2, speed
       grade, with the values of each release in the table below

Bits outside the listed fields read 0, and writes to them are ignored.

An event that arrives in the same ``ring_clk`` cycle as the write of 1 that
clears its ``STATUS`` bit leaves the bit set. ``SCALE_MEAS``, ``VOLUMES``,
``FRAME_ERR`` and ``ABANDONED`` are refreshed from the ``clk`` domain every six
``ring_clk`` cycles, so they show an event one or two refreshes after it
happens. An event raised while ``ring_rst_n`` is low, or during the clear
that follows it, is kept and shows once the clear is over. The
reset-crossing check read such events set at most 159 ns after
``ring_rst_n`` rose, with reads every 4 ``ring_clk`` cycles. An event raised
up to twelve ``ring_clk`` cycles before ``ring_rst_n`` falls may also show
after it.

``CAPS`` is a constant of the build, so no reset, power-down or mode changes
it. A write to it changes nothing and still sets ``DONE``, as for the other
read-only registers. The revision field tells how to read the other fields:

.. list-table::
   :header-rows: 1

   * - revision
     - meaning
     - parts
     - ``CAPS``
   * - 2
     - ``[3:0]`` is the lane count and ``[11:8]`` the speed grade: 0 for
       ``clk`` at 1.0 GHz, 1 for 1.1 GHz
     - release 1.4, fast grade with ECO 2 (see the specification, section
       "ECO 2")
     - exactly 0x0122
   * - 1
     - ``[3:0]`` is the lane count, and the speed grade is unknown
     - release 1.2, one lane and two lanes with ECO 1 (see the
       specification, section "ECO 1"); release 1.3, fast grade
     - exactly 0x0011 at one lane, 0x0012 at two lanes
   * - 0
     - no capability register: the lane count and speed grade are unknown
     - releases 1.0 and 1.1
     - 0, as any unused address reads

Bits ``[11:8]`` read 0 at revision 1, but that does not mean 1.0 GHz: parts
of release 1.3 run ``clk`` at 1.1 GHz and read 0x0012, as the two-lane part
of release 1.2 does. Only revision 2 gives the grade. Parts of releases 1.0
and 1.1 cannot be told apart by their registers, and neither can the two
grades at revision 1, so your software must then know the part by other
means.

Commit
~~~~~~

Writing 1 to ``CTRL.COMMIT`` starts a commit. When no commit is in flight,
the hold register takes the shadow set two ``ring_clk`` cycles after the data
word of that write, so every write served before it is committed, the
``FIXED_SCALE`` bit of the same write included, and a write in the next
request is not. At the rated clocks the set reaches the ``clk`` domain 3.2
to 3.3 ``ring_clk`` cycles after the data word (3.18 to 3.27 with ``clk`` at
1.1 GHz). A read of ``STATUS`` in any later request sees ``COMMIT_BUSY`` = 1
until the commit has completed, nine ``ring_clk`` cycles after the data word,
so a read whose data word comes ten or more cycles after it sees 0.

After ``rst_n`` the clear handshake holds a commit back until it is over.
A commit that is busy when ``rst_n`` ends, or whose data word comes in the
next few ``ring_clk`` cycles, then runs from the start, and ``COMMIT_BUSY``
reads 1 meanwhile. At the rated clocks the reset-crossing check measured
the first read of 0 at most 18 ``ring_clk`` cycles after the data word,
against ten without a reset (data word from 2 cycles before to 8 after the
end of ``rst_n``, at ten phases of the two clocks). After ``ring_rst_n`` a
commit written before the clear has ended waits for it in the same way.

A ``COMMIT`` written while one is in flight is kept and starts when that one
completes, with the shadow set as it is then. Any number of ``COMMIT`` writes
during one commit give one further commit.

The ``clk`` domain takes the snapshot that a volume uses when the volume's
``tuser`` beat opens it, one ``clk`` cycle after the beat's handshake, so a
commit written after that handshake applies to the next volume. The
exception is a ``tuser`` beat that cuts a volume short. It opens its volume
only after the padding, and a commit that lands meanwhile applies to it.
What the resets do to a commit in flight is in the specification (section
"Resets").
