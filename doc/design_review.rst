Design review
=============

Each row is a fault found in the plan before design work, shown with a
concrete case, together with its fix and the test or run that covers it. The
second table holds the cases of a later review of the same plan.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - The plane ring freed a macro one plane early. With ``m_axis_tready``
       low for about 1,200 cycles, the last partition's link wrote plane
       z+3 over plane z-2 while pass 2 on z-1 still read it, and about 960
       output voxels came out wrong. At ``LANES`` = 3 the same rule needed
       1.5 accesses a cycle on one single-port macro.
     - A plane's macro is freed only when pass 2 finishes the plane above
       it. The wait for the next plane's first line is budgeted against the
       64 stall cycles.
     - bench run ``stall``; RTL assertions on single access and on
       overwriting a plane in use
   * - DR-2
     - high
     - Per-volume parameters were latched at the link input, so the tail of
       volume A ran with volume B's scale and time step, and with
       different plane counts two volumes merged.
     - First- and last-of-volume flags and a header on the link, shifted by
       each partition; parameter sets tagged per intensity slot; separate
       sets for pass 1 and pass 2.
     - bench runs ``volumes`` and ``workload``
   * - DR-3
     - high
     - Pass 1 on plane N-2 waited for a plane N that never comes, so a lone
       volume never completed.
     - Face-based start rules at planes N-2 and N-1; pass 2 runs plane N-1
       alone when no next volume follows.
     - bench runs ``volumes`` and ``single``
   * - DR-4
     - high
     - Power-down by draining deadlocked when the DMA stopped or the output
       stalled, and a rail removed by the SoC then met open clamps.
     - The volume in flight is abandoned: ``s_axis_tready`` falls and the
       clamps close at once, clocks stop, the rail drops. A presented output
       beat is held until taken, and ``STATUS.ABANDONED`` is set.
     - bench run ``powerdown``; four-state power-cycle simulation
   * - DR-5
     - medium
     - In shift mode scan data drove ``pm_rail_en``, so the first 0 shifted
       through the sequencer dropped ``VDD_SRAD``.
     - ``test_mode`` forces ``pm_rail_en`` to 1 and holds ``pm_pwr_ack``
       through kept gates; test starts only after power-up.
     - scan shift simulation of the routed netlists (``make check-scan-shift``),
       which flushes every chain with ``pm_rail_en`` held at 1
   * - DR-6
     - medium
     - A commit between a volume's ``tuser`` beat and its leaving staging
       changed the plane count for the partitions but not for framing, so
       two volumes merged.
     - One configuration snapshot per volume at its ``tuser`` beat, kept
       with the staged plane, used by framing, region box, schedule and
       header.
     - bench run ``commit``
   * - DR-7
     - medium
     - At ``LANES`` = 3 pass 2 read rows y and y+1 of one conductance macro
       every word step, 1.5 reads a cycle, which capped a plane at 512
       cycles.
     - A 32 x 8-bit conductance line buffer, so each conductance macro is
       read once per word step.
     - partition simulation at ``LANES`` = 1, 2 and 3 outside sign-off (run
       record of the partition's synthesis); RTL assertion of one access per
       conductance macro a cycle
   * - DR-8
     - high
     - Sign-off added the specification's SRAM power to the fakeram
       Liberty's own power, so the IR drop was judged at 31 mW of SRAM per
       partition instead of 11.2 mW.
     - Power analysis reads the SRAMs through run-time Liberty copies
       without power groups, so the specification's estimates are their
       whole power.
     - sign-off power at both levels on run-time SRAM views without power
       tables: 11.35 mW of SRAM power in the partition's 27.76 mW (run I17)
   * - DR-9
     - high
     - With the bump array centred on the outline no bump lay over the
       output strip or the south-leg channels, so ``VDD_AO`` had to cross
       130 to 200 um of M8 and M9 from the hub.
     - The bump generator sets the array's phase from the floorplan so that
       a bump column lies over the output strip and the channels.
     - sign-off IR drop at the top: ``VDD_AO`` 1.120% against its 2.0%
       share (run T-H11)
   * - DR-10
     - medium
     - With one source point per bump the top's ``VDD_SRAD`` drop scaled to
       2.8%, over its 1.8% share.
     - Several source points per bump on the M9 straps under its pad; the
       budget split 0.4% in the partition and 2.0% in the top.
     - sign-off IR drop at both levels: ``VDD_SRAD`` 0.085% in the
       partition and 1.678% in the top, 1.762% of the 2.4% (``make levels``,
       runs I17 and T-H11)
   * - DR-11
     - medium
     - Cell ceilings at twice the estimates let the size check pass up to
       66,000 cells a partition and 36,000 in the top.
     - None to the limits: synthesis settings alone move the count by about
       half. The count against the estimates is recorded at every
       synthesis, and ``LANES`` sets the size.
     - cell count table in the run records

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R2-1
     - high
     - After ``rst_n`` alone, with the partitions powered, the sequencer
       returned to OFF and asked for the rail again while ``pm_rail_good``
       was still high from before, so the partitions were released on a
       collapsing rail.
     - OFF is left only once the refilled ``pm_rail_good`` synchroniser
       shows the rail low.
     - bench run ``reset_clk`` (a rail model that follows ``pm_rail_en``
       over hundreds of cycles)
   * - R2-2
     - high
     - Volume A's last plane waited to step with the next volume's first
       plane, which needed planes that the DMA held back until A's output
       was complete: a deadlock.
     - The wait at a volume boundary is bounded by a fixed count, after
       which pass 2 runs plane N-1 alone.
     - partition simulation; bench run ``volumes``
   * - R2-3
     - high
     - A volume cut short by a new ``tuser`` beat left the partitions
       expecting planes that never came.
     - The input port pads the open volume with zero beats to its plane
       count and sets ``STATUS.FRAME_ERR`` before it accepts the new
       ``tuser`` beat.
     - bench run ``frame``
   * - R2-4
     - medium
     - Skipping the first-line wait at planes N-2 and N-1 piled the skipped
       waits onto the next volume's plane: 66 stall cycles at ``LANES`` = 2.
     - Planes N-2 and N-1 also wait the normal first-line time, counted in
       cycles so that the end of the stream cannot block them.
     - bench run ``workload`` stall figure

Two-lane derivative
-------------------

The plan for the two-lane derivative was reviewed in the same way, against
the requirements and release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DX-1
     - high
     - ``LANES`` was a localparam of ``srad_pkg``, which no tool can
       override. A two-lane build had to edit the package, which broke
       release 1.0's sources, or it built one lane and its sign-off goal on
       the bench's lane count failed.
     - The package takes ``LANES`` from the define ``SRAD_LANES``
       (default 1), which the derivative's design descriptions and build
       set.
     - release 1.0 rebuilt from the changed sources with unchanged final
       DEF, netlist and GDS checksums at both levels, and its partition
       netlist proved equal to the changed RTL; the derivative's bench
       reports two lanes (``FIGURE lanes 2``)
   * - DX-2
     - low
     - The plan said the link doubles its pins at two lanes. It grows from
       185 to 197 signals (one more 12-bit voxel).
     - Plan corrected.
     - the derivative's synthesized partition, whose ``in_`` and ``out_``
       ports grow by 12 bits each (189 against 177); the top floorplan
       check's channel fill
   * - DX-3
     - high
     - With release 1.0's two ``VDD_SRAD`` bumps a partition, the top's
       ``VDD_SRAD`` drop grows from 1.68% at 27.7 mW to about 2.1% at the
       derivative's 35 mW, beyond the top's 2.0% share.
     - The split becomes 0.2% in the partition and 2.2% in the top. The
       partition's width is chosen so that every partition has three
       ``VDD_SRAD`` bumps, which the bump script enforces.
     - drop estimate at the derivative's placement; sign-off IR drop of
       both derivative levels and their sum in the level check
   * - DX-4
     - medium
     - A bump column fits over the output strip and both channels of the
       south leg only up to a partition width of about 94 um. At the
       derivative's 99 um the columns miss the elbow channel.
     - The array is phased on the output strip alone. The channels take
       ``VDD_AO`` from the mesh's ``VDD_AO`` straps on M8 and M9, which run
       across the whole die from the west channel's row and the output
       strip.
     - the bump script's report of the column over each band; the
       ``VDD_AO`` drop estimate at each clamp bank at placement
   * - DX-5
     - high
     - The top's configuration checks ``signoff/srad_top.power.toml`` and
       ``power/srad_top.bumps.csv`` as rebuilt from the flow. The
       derivative's larger L gives another array, so sharing the files
       either fails release 1.0's rebuilt check or feeds the derivative's
       drop from release 1.0's bumps.
     - The derivative has its own ``signoff/srad_top_x2.power.toml`` and
       ``power/srad_top_x2.bumps.csv``, each with its own rebuilt entry.
     - the rebuilt check of both products in their whole sign-off runs

ECO 1
-----

This table holds the cases of a review of the ECO 1 plan, worked through the
built design's RTL, constraints, run records and testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - EC-1
     - high
     - ``ring_clk`` carries 300 ps of hold uncertainty in both modes, and the
       new decode of ``serve_addr`` into two bits of ``ring_out_data`` has
       well under 100 ps of delay at FF, about -200 ps of hold slack. A
       stage that adds no delay fails hold. A stage that replaces the read
       cone with the resynthesised one removes start cells and their delay
       chains, and fails the ``[frozen]`` placement and the removal goal.
     - Hold at FF in both modes is the ECO's first timing check. The new
       term joins each changed data bit ahead of its existing delay chain
       and has a delay cell of its own. No cone is replaced, and the goals
       are set from a trial of the stage.
     - sign-off slack check of ``srad_top_eco1`` and ``srad_top_x2_eco1``,
       hold at FF in both modes; the ECO's own report of the new arm's
       paths (``make srad_top-eco1-timing``); ``[frozen]`` placement; the
       goals ``cells_added``, ``cells_removed`` and ``cells_moved`` (release
       runs E06 and E07)
   * - EC-2
     - medium
     - The router moves neighbouring wires and clock trunks to make way, so
       an incremental route of the changed nets reroutes many more nets and
       fails the ``nets_rerouted`` goal. The rerouted nets can also run
       through sparse windows that the wire-weighted DRC sample seldom
       draws.
     - Only the changed nets are routed, in a session from the DEF in which
       every other net is held as special wiring, and the result is spliced
       into the edit's DEF and database. The goal is set from that trial,
       and the run record lists the nets. Special wiring keeps only the
       layer's spacing, so the held clock nets' non-default spacing is
       kept by keep-outs around their wires, and the stage measures every
       changed net against those wires.
     - ``[frozen]`` layers M6 to M9 and V5 to V8; the goal
       ``nets_rerouted``; DRC windows of every ECO cell and changed net,
       listed in the run record of ECO 1; the route stage's spacing
       measure, seen to fail on the route without keep-outs (run E05), and
       the level check of the two-lane ECO'd top that the lost spacing
       failed (run E04)
   * - EC-3
     - medium
     - Checked by an extra bench, ``CAPS`` is never simulated at sign-off,
       because the bench and gate-level checks run only the design's own
       bench. A patch with the two fields swapped (0x0021 at two lanes)
       then passes, and equivalence only proves the netlist equal to that
       wrong RTL.
     - The ECO's design descriptions name the patched copy of the bench,
       and the existing runs check ``CAPS`` against its exact value after
       each reset, in mid-traffic and after a write.
     - bench runs ``reset_clk``, ``reset_ring``, ``reset_both``,
       ``workload`` and ``limits`` of both ECO configurations on the RTL and
       the ECO'd netlists (sign-off's bench and gate-level checks); the
       planted faults ``caps_lanes`` (one lane) and ``caps_swapped`` (two
       lanes)
   * - EC-4
     - low
     - The plan took a ``CAPS`` of 0 to mean one lane, but release 1.1's
       two-lane top also reads 0 at 0x13, so software would run it at the
       one-lane rate.
     - Revision 0 means that the part has no capability register and that
       its lane count is unknown. Parts of releases 1.0 and 1.1 cannot be
       told apart by their registers.
     - interface description, section "Registers", register ``CAPS``
   * - EC-5
     - low
     - The level check and the top's settings derive the partition's folder
       and run and the bump list from the level's name. A level named
       ``srad_top_eco1`` looks for ``build/srad_iter_eco1``, a run of
       ``srad_iter_eco1`` and ``power/srad_top_eco1.bumps.csv``, none of
       which exist, and its report is rejected as not ``srad_top``'s.
     - The ECO's settings point the partition's folder and run and the bump
       list at the base product's, and the level check and hand-off take
       the level's name. What the base products build is unchanged.
     - the level check (``make levels-eco1``) and the hand-off read-back
       (``make handoff-eco1``) of both ECO'd tops; the base products' final
       DEF, netlist and GDS checksums in the run record of ECO 1 (release
       runs E06 and E07)

Fast grade
----------

The plan for the fast grade, the two-lane derivative at 1.1 GHz, was reviewed
against the requirements, the derivative's measured figures, its constraints,
run records and flow settings.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - FR-1
     - medium
     - The plan put the projected -17 ps flat shortfall on the partition
       link at the elbow. The derivative's paths through partition pins had
       +238.0 ps flat (about +147 ps at 0.909 ns). The flat worst path
       (+73.9 ps) lies inside one level, 9.6 ps worse than the top's own
       figure and 26.6 ps worse than the partition's, so a partition closed
       only to its projected +9 ps would still fail flat timing.
     - The flat worst path was read first in the derivative's flat
       functional report at SS: it lies in the top's statistics unit
       (``u_stats.square3[3][0]`` to ``u_stats.square_sum4[24]``), with the
       launch register's clock 56.6 ps later than the capture register's.
       Each level is closed to its offset from flat with margin; the link is
       no risk.
     - the level check's flat timing at SS of the fast grade (run record of
       the fast grade, trial and F-T02)
   * - FR-2
     - medium
     - The top's worst paths after the tree were taken to run from
       ``rst_n`` and ``s_axis_tvalid`` into the inferred clock gates'
       enables, whose clock pins stand about 240 ps ahead of the registers,
       so +83.5 ps would become about -7.5 ps at 0.909 ns, a clock offset
       that SLVT and sizing cannot recover.
     - The trial timed those paths on the derivative's final top and on the
       fast grade's: ``rst_n`` reaches no clock gate enable (the reset is
       registered in the top before it fans out), and ``s_axis_tvalid``
       reaches one with +160.8 ps at 1.0 GHz and +89.4 ps at 0.909 ns in the
       flow's timing, its gate's clock pin (304.5 ps) 87.7 ps ahead of the
       register that the budget counts from. Neither cloning the gates nor
       leaving those registers ungated was needed, so the gates stay, which
       draws the least power.
     - the top's slack at SS in the functional mode (sign-off ``slack`` of
       ``srad_top_x2_fast``); the flow's report of the paths into the gate
       enables (``reports/final_gate_enables.txt``, run F-T02)
   * - FR-3
     - high
     - The top's 2.2% ``VDD_SRAD`` share allows about 41.9 mW a partition
       against 36.6 mW at 1.0 GHz, so logic power can grow about 21%. The
       flow's drop estimate reads about 10% above sign-off and took the
       1.0 GHz partition power from the settings, so a 2.1% trigger would
       have fired on the wrong power. Wider ``VDD_SRAD`` straps are not
       legal at the 10 um period, and the 12 um trial lost ``VDD_AO``.
     - The estimate takes the fast partition's own measured power (39.5 mW
       on the workload at 0.909 ns) and the grid would be strengthened above
       about 2.3% (``VDD_SRAD`` straps at 2.0 um with ``VSS`` at 1.0 um, or
       a fourth ``VDD_SRAD`` bump over each partition). The estimate read
       2.27%, so the grid stays the derivative's.
     - the flow's drop estimate at placement (run F-T03); sign-off ``ir`` of
       both fast levels and the level check's drop sum (run F-S01)
   * - FR-4
     - medium
     - The plan took SLVT as about 15% faster and all of the 40 ps from
       swaps. At the measured 330 swaps a picosecond, 40 ps would take a
       partition near 49% SLVT, and the block passes 35% once a partition
       passes about 39.7%.
     - Each partition stays at or below 38% SLVT, the block at or below
       35%; the gain comes first from synthesis at 0.909 ns and sizing. The
       trade was measured on the derivative's routed partition before the
       first full run: 329 threshold swaps took its worst path from +3.1 to
       +33.7 ps at 0.909 ns, where that path was SLVT throughout. The fast
       grade's partition came out of synthesis and layout at 13.8% SLVT,
       with threshold swaps barred in the layout's repair.
     - the level check's block and partition SLVT shares (``levels slvt``,
       ``levels slvt_partition``, which ``make levels-bad`` shows failing on
       a spoiled netlist); the trial ``make srad_iter-slvt-trade-x2_fast``
   * - FR-5
     - medium
     - A fast configuration that includes the derivative's limits gets
       ``clk`` at 1.0 ns in the functional mode (the first match binds, and
       includes cannot override), and a build on the derivative's
       constraints would sign off at 1.0 GHz. The crossing bounds are
       stated as one functional period, and the partition's link split of
       370/230 ps is taken from 970 ps, not the 879 ps left at 0.909 ns.
     - Own locked limits for both fast levels, included by name; the fast
       grade's own constraints by mode, with every bound and split that
       came from the period derived again (specification, section "Fast
       grade", "Constraints at 0.909 ns").
     - ``signoff lock``; sign-off ``sdc``, ``clocks`` and ``slack`` of both
       fast levels (run F-S01)

ECO 2
-----

The plan for the fast grade's base revision with spare cells and for ECO 2
was reviewed against the requirements, the fast grade's floorplan scripts,
own checks and run records, and the method of ECO 1.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E2-1
     - high
     - About 88 spare flip-flops placed before detailed placement but
       outside the chains fail the partition's own scan check ("in no
       chain", "without scan_en") and the scan shift test's flop count; as
       plain flip-flops they fail "no scan flip-flop". An ECO that later
       uses one adds a functional flip-flop outside scan.
     - The spares are placed after global placement and before scan
       stitching. Each spare flip-flop is a scan flip-flop (``SDFHx1``) with
       its data tied, its scan enable on ``scan_en`` and its clock pin on
       its clock's root, so the tree builder gives it a leaf and the
       stitching a place in a chain of its clock (chain lengths 894 and 895
       in the partition).
     - the own scan checks, the scan shift simulation of both fast levels
       and the own floorplan checks' spare flip-flop item (run S-S01)
   * - E2-2
     - medium
     - Spares counted at 54% re-derive the partition to 99.738 x 168.210 um
       and the L to ``S`` = 354.24 um, so release 1.3's outline goals, bump
       list and power file change and its final DEF no longer comes out of
       the checkout that ships 1.4.
     - The revision supersedes release 1.3 as the fast grade's base, with
       the fast levels' names, limits and constraints. Its outline goals,
       bump list and power sources are derived again, and release 1.3
       builds from its own commit, which the README names.
     - the base revision's sign-off with its outline goals (run S-S01);
       releases 1.0 to 1.2 rebuilt with their checksums; the README
   * - E2-3
     - low
     - A release 1.3 part runs at 1.1 GHz and reads 0x0012, revision 1 and
       grade 0, which the plan defined as 1.0 GHz, so software picks the
       slower volume rate.
     - The grade field comes with revision 2, so the ECO'd fast top reads
       0x0122. Revision 1 means that the grade is unknown. The shared
       decode clears bit 4 and sets bits 5 and 8.
     - the ECO bench with 0x0122 (run M-S01); interface description,
       register ``CAPS``
   * - E2-4
     - low
     - The fault "grade field on a 1.0 GHz product" cannot fail, since the
       ECO level builds only with ``SRAD_GRADE`` = 1 and no 1.0 GHz product
       takes the patch.
     - The configuration's faults are ones that its own checks catch: the
       grade on a wrong bit and the revision left at 1 (the ECO bench), a
       spare left tied (equivalence), a moved spare (``[frozen]``), and a
       patch that sets the grade at the default define, caught by the ECO
       bench on the patched RTL at that define, which expects 0x0022.
     - ``faults`` of ``srad_top_x2_fast_eco2`` (run M-S01)
   * - E2-5
     - low
     - At 2% of the top's cell area a kit gives about 42 clusters, but
       clusters at most 25 um apart along every strip need about 60, and
       one square pitch cannot land in a 4.9 um corridor and 11.9 um
       channels.
     - The top's clusters stand along each strip's centre line, at most
       22 um apart by construction, and the area follows: 58 clusters,
       94.7 um\ :sup:`2`, 3.5% of the final top's cell area (4.8% at
       placement, before the trees and hold buffers). A kit is
       laid on rows of at most 4.3 um, and of 2.4 um beside the output
       staging SRAMs, where 3.0 um of row is left.
     - the top's spare-cell list and the own floorplan check (at most
       23.8 um between clusters along a strip; ``make spares-bad``)

Reset crossings
---------------

The crossings of releases 1.0 to 1.4 broke the reset rules in cases RC-1
to RC-3, each a legal input, and the clear handshake that release 1.5 added
for them dropped live state in cases RC-4 and RC-5. The clear of the
specification's section "Resets", which keeps the live state of a side
that has been reset, answers all five in release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - RC-1
     - high
     - ``rst_n`` alone at power-on, ``ring_rst_n`` 0 to 30 ``ring_clk``
       cycles later: the ``clk`` side copies a commit that the ring side
       raises from its power-on state, and the volume runs with a random
       set (``PLANES`` 235 from one start, so the volume never completes).
     - After ``rst_n`` the ``clk`` side clears the ring side's commit and
       status halves and takes no transfer until that is acknowledged.
     - ``make check-reset-cross``, case ``clk`` (16 random starts)
   * - RC-2
     - high
     - ``ring_rst_n`` alone at power-on, ``rst_n`` up to 30 ``ring_clk``
       cycles later: the ring side sets ``FRAME_ERR`` and ``ABANDONED`` from
       the ``clk`` side's power-on pending bits and hold register, or from
       an event that the ``clk`` domain raises before its reset.
     - After ``ring_rst_n`` the ring side clears the ``clk`` side's halves,
       and events pass only once ``rst_n`` has written the 16-bit mark.
     - ``make check-reset-cross``, case ``ring`` (16 random starts)
   * - RC-3
     - high
     - ``rst_n`` 18 to 21 ns after the status acknowledge rises: the ``clk``
       side acknowledges the same request again and reloads the status
       hold register while the ring side copies it, so ``SCALE_MEAS`` or
       ``VOLUMES`` can take a mix of two counts.
     - The status side loads the hold register only at an acknowledge that
       follows a request seen low, and not before the clear has ended.
     - ``make check-reset-cross``, case ``status`` (``rst_n`` in each of 35
       ``clk`` cycles of a transfer)
   * - RC-4
     - high
     - Release 1.5: ``rst_n`` for 4 ``clk`` cycles in mid-operation, then a
       ``COMMIT`` whose data word comes 0.3 to 23.3 ns after ``rst_n``
       ends. The ring side's clear drops the commit, ``COMMIT_BUSY`` reads 0
       and the volume runs with the reset set.
     - At the clear a ring side whose ``ring_rst_n`` mark is valid returns
       a pending or in-flight commit to pending and runs it once the clear
       is over, with ``COMMIT_BUSY`` at 1.
     - ``make check-reset-cross``, case ``commit`` (data word at each
       ``ring_clk`` edge from 2 before to 8 after the end of ``rst_n``, ten
       phases)
   * - RC-5
     - high
     - Release 1.5: ``ring_rst_n`` for 4 ``ring_clk`` cycles in
       mid-operation, and a framing error or an abandoned volume raised
       from its fall to 3 ``ring_clk`` cycles after its rise. The ``clk``
       side's clear drops the pending event, so ``FRAME_ERR`` or
       ``ABANDONED`` stays 0.
     - At the clear a ``clk`` side whose ``rst_n`` mark is valid keeps its
       pending events and takes back those of the last status word loaded,
       which the ring side may have lost in its reset.
     - ``make check-reset-cross``, case ``events`` (each kind in each
       ``ring_clk`` cycle from the fall to 8 cycles after the rise, ten
       positions each, and at ten positions after a fall that just follows
       the rise of a status request)

Fast grade's bump array
-----------------------

Release 1.4's fix for the fast grade's ``VDD_SRAD`` drop broke a
requirement, which release 1.5 answers.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - BA-1
     - medium
     - The ``VSS`` bump nearest each partition's centre was made a fourth
       ``VDD_SRAD`` bump, so row B02 of the fast grade's bump list reads
       ``VDD_SRAD`` at six neighbouring sites and ``VSS`` no longer
       alternates with supply.
     - The alternation is restored with three ``VDD_SRAD`` bumps a
       partition. The bump stage takes the array's phase and checkerboard
       of least mean distance from the partitions' area to their nearest
       ``VDD_SRAD`` bump, which brings the drop estimate from 2.377% to
       2.06%, under the 2.3% trigger.
     - the committed bump list, which sign-off's ``rebuilt`` compares with
       the flow's; sign-off ``ir`` (2.027% of 2.2 in the top) and the level
       check's drop sum (run C-S05)
