Partition sign-off, first whole runs (I17)
==========================================

The partition was taken through the whole sign-off for the first time, every
check in both modes, on the layout rebuilt by ``make srad_iter``. Until then
only the layout, timing, structure, DRC and LVS checks had been run
(``runs/rebuild.rst``). Three runs were needed.

First run
---------

26 checks passed and two failed. Gate-level simulation failed on both
netlists, in every run that starts from a random or an all-ones state::

    FAIL  gatesim      0 of 2 items passed, 601 s
            fail synth/test=workload: fails from seed1, seed2, ones: %Error:
            srad_stage_in.sv:406: Assertion failed in srad_tb.dut.u_stage_in.a_queue_bound

The assertion fired at the first clock edge. The top's modules take a copy of
``rst_n`` that is registered once (``clk_rst_n``), and the partitions take
``partition_rst_n`` from the sequencer. At the first edge both still hold
their start value, and Verilator reads a disable condition before that edge's
nonblocking updates, so the check ran on the random start state. The RTL
bench built the same way showed 17 assertions failing at that edge from an
all-ones start, and none later. The project's four-state simulator, which
evaluates the disable condition after the updates, passed the same case.
Each assertion behind a registered reset now also needs ``$past(1'b1)``, which is false at the first edge only
(commit 0d33b1f). No logic changed.

The record check failed because ``runs/signoff.csv`` had no row yet.

The power check passed but counted the kit's SRAM tables on top of the
specification's figures, 30.7 mW of SRAM power where 11.2 mW is meant
(DR-8). The configuration now reads run-time copies of the two SRAM views
without their power tables (``flow/common/macro_lib.py``, ``make
kit-views``).

Later runs
----------

The second run passed every check except record, and the third, with
``--record``, passed whole. The testbench then gained two tests (see below)
and the power check was given the workload's measuring window, so the
last run (``make signoff SIGNOFF_ARGS=--record`` at commit 9b392c8) is the
one that the figures come from. It ended::

    PASS  drc          3 of 3 items passed, 523 s
            note: the deck ran on 36 of the die's 160 windows; --seed draws others
    PASS  gatesim      2 of 2 items passed, 528 s
    PASS  power        3 of 3 items passed, 548 s
    PASS  mutants      2 of 2 items passed, 594 s
    PASS  ir           2 of 2 items passed, 594 s
            note: static, with ideal supplies: VDD_SRAD over its 71 pin shapes on M6
    SIGNOFF PASS srad_iter: 27 passed; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - third run
     - last run
   * - setup slack at SS, hold slack at FF
     - +87.3 ps, +8.1 ps
     - +87.3 ps, +8.1 ps
     - +87.3 ps, +8.1 ps
   * - power on the workload (TT), of which SRAMs
     - 43.91 mW, 30.75 mW (whole run)
     - 24.47 mW, 11.30 mW (whole run)
     - 27.76 mW, 11.35 mW (measuring window, 24.7 us)
   * - static IR drop, ``VDD_SRAD`` and ``VSS``
     - 0.082%, 0.081%
     - 0.082%, 0.081%
     - 0.085%, 0.090% (limit 0.4%)
   * - coverage, lines and branches
     - 98.9%, 97.7%
     - 98.9%, 97.7%
     - 98.9%, 97.7%
   * - mutants caught, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
     - 28 of 30, 17 of 20
   * - gate-level simulation
     - failed at the first edge
     - passed, synthesized and final netlists
     - passed
   * - checks passed
     - 26 of 28
     - 27, and record written
     - 27, and record written

The partition's drop is judged with its pins as ideal sources, so it holds
only the partition's own share. The top adds its own share (see the top's
sign-off record and ``make levels``). The SRAM figures are the
specification's estimates, so power and drop are estimates too.

Mutant survivors
----------------

Between the first and the last run the workload's last volume grew from 4 to
20 planes (commit 4922ef3), which caught two of the seven survivors
(``header_planes[4]`` stuck at 0 and a gather valid stuck at 1). The last run
caught 28 of 30 over all modules and 17 of 20 in control logic. The five
left were analysed against the RTL, and a probe outside the bench counted
the conditions they need over every run. None was proven by the command.

.. list-table::
   :header-rows: 1

   * - survivor
     - mutant
     - why no test reaches it
   * - 7
     - ``beat == 5'd0`` inverted in the beat plan
     - the term is redundant at every ``LANES``, and the extra reads go to
       the same address of a full macro
   * - 13
     - write enable of conductance macro 1 stuck at 1
     - the overwritten word is rewritten before it is read again. It would
       show only with a read repeated while the pipeline stands, and back
       pressure always stops the pipeline at a plane's first beat, where no
       conductance read is in flight.
   * - 101
     - ``u_ctrl.row`` resets to 1
     - the first step sets ``row`` to 0 before anything reads it
   * - 107
     - ``u_cond_ring.fc_pass2`` resets to 1
     - it is read only with ``fc_valid``, which resets to 0 and is reloaded
       at the same edge
   * - 110
     - ``u_ctrl.tentative`` updated outside the idle state
     - it is read only in the gate state, where the value it would take is
       the one of the step start

What else stayed open: DRC ran on 36 of 160 windows, as the command chooses.
The equivalence and RTL checks compared outputs with ``scan_en`` at 0 only,
and the scan outputs not at all. The scan flush simulation covers the
chains.
