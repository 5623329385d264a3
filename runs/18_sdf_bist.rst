Run 39: memory BIST and a bench case on the final netlist, with extracted delays
================================================================================

Run 39 simulates the final netlist of run 37 (``6_final.v``, built from the RTL of commit fadcda0) in
Icarus Verilog 13, once with zero delay and once each with the delays of the sign-off extraction at the
slow and the fast corner. It covers the requirement that memory BIST passes on all 11 macros in
simulation of the final netlist, shows that every fault injection select fails its own macro and no
other, and plays one bench case with delays. ``scripts/sdf_sim.py`` runs it:

.. code-block:: sh

   python3 scripts/sdf_sim.py --netlist <results>/6_final.v --corner none
   python3 scripts/sdf_sim.py --netlist <results>/6_final.v --spef-dir <signoff>/parasitics \
       --corner slow --rtl-commit fadcda0

How it runs
-----------

The testbench ``tb/tsa_tb.sv`` is written for Verilator, which has no SDF, and Icarus does not compile
it. Two small benches take its place on the netlist:

- ``tb/tsa_bist_tb.sv`` resets both domains, reads IDCODE, and requests a BIST run through
  ``MBIST_START`` for select 0, each of the selects 1 to 11 and select 0 again. It polls
  ``MBIST_STATUS`` until done, releases the request, and reads the status once more after the
  acknowledge falls. The script requires done and acknowledge without abort, pass alone for select 0, the
  fail flag of macro n - 1 alone for select n, the same status after the release, and
  ``s_axis_tready`` low for 2,560 to 3,200 cycles of each run.
- For a bench case, the script runs ``tb/tsa_tb.sv`` on the RTL in Verilator with
  ``tb/tsa_port_trace.sv`` bound into ``tsa``. The run must end in ``BENCH PASS``. The trace holds every
  change of the inputs and the outputs at each rising edge of ``clk`` and ``tck``.
  ``tb/tsa_replay_tb.sv`` drives the netlist with the same inputs at the same times and compares
  ``s_axis_tready`` and ``m_axis_tvalid`` at every ``clk`` edge, ``m_axis_tdata``, ``m_axis_tuser`` and
  ``m_axis_tlast`` at every beat, and ``tdo_en`` and an enabled ``tdo`` at every ``tck`` edge. It
  compares from one bound after the first fall of each reset, one ``clk`` period for ``rst_n`` and 20 ns
  for ``trst_n`` as the constraints give them, because the RTL resets at once. Cases in which BIST
  crosses from ``tck`` to ``clk`` are not replayed, since the synchronizer may take the request a cycle
  later with delays than in the RTL.

The zero-delay runs use the kit's cell models with ``tb/tsa_sim_cells.v`` in place of the flops, as
``scripts/netlist_sim.py`` builds them, and the kit's SRAM models in their ``FUNCTIONAL`` form. The runs
with delays use the kit's models as they are, flops included, and the SRAM models with their specify
blocks. The project's SRAM model ``tb/tsa_sram_models.sv`` has no specify block and serves only the
reference run on the RTL.

Delays
------

The script writes the SDF with OpenROAD as the sign-off's timing run reads the design: the libraries of
its ``sta.tcl`` for the corner, ``6_final.odb`` with the tree builder's escaped slashes taken out, the
sign-off's SPEF before and after ``constraints/tsa_func.sdc``, and propagated clocks. Its worst slacks
are those of the sign-off, so the SDF is of the same timing graph:

=====================  ===================  ===================
Corner                 Setup (func)         Hold (func)
=====================  ===================  ===================
slow_1p08V_125C        -0.699 ns            +0.180 ns
fast_1p32V_m40C        +2.534 ns            +0.057 ns
=====================  ===================  ===================

The 226 drivers without parasitics are the ``clkload`` cells of the clock tree, whose outputs are
unconnected. Icarus needs the SDF in another form, which the script writes:

- Each of the 149,425 wire delays becomes an ``assign`` with rise and fall delay in front of its load
  pin. Icarus looks up both ends of an ``INTERCONNECT`` by a linear search of the 60,409 cells, which
  had read a tenth of the SDF after 11 minutes. Wire delays to the 283 antenna diodes, which the
  netlist leaves out, and the 79 into output ports (at most 0.069 ns) are left out.
- Instances whose escaped names hold a dot get an underscore instead, since Icarus takes every dot in
  an SDF name for hierarchy. Names stay unique.
- ``TIMINGCHECK`` and ``COND`` entries are dropped, since Icarus ignores both. A conditional path of a
  kit cell so gets the cell's unconditional arc.
- The macros' Liberty times ``A_DOUT`` from ``A_CLK`` bit by bit, and Icarus takes no bit select in
  an IOPATH. The kit's model offers its read path only under ``A_BIST_CLK``, which is on the same net
  as ``A_CLK``, so the slowest bit's arc is written there (up to 5.32 ns at the slow corner and 1.94 ns
  at the fast). A test on one macro showed that this delay then applies to reads in both modes.
- Icarus takes the maximum of each triple (``-Tmax``). OCV derates and clock uncertainty are not in an
  SDF, and Icarus does not evaluate timing checks: a late signal shows only as a wrong value.

Annotation of the 58,837 cells still takes 20 to 26 minutes per run, for the same reason.

BIST results
------------

All 13 runs of the BIST bench gave the expected status in all three simulations, and the cycle counts
are the same (43,641 ``clk`` cycles, ``s_axis_tready`` low for 2,631 cycles in every run):

======  ================  ==================  =====================================
Select  Status            Pass                Failing macros (zero, slow, fast)
======  ================  ==================  =====================================
0       0007              1                   none
1       0013              0                   capture_bank0
2       0023              0                   capture_bank1
3       0043              0                   capture_bank2
4       0083              0                   capture_bank3
5       0103              0                   capture_bank4
6       0203              0                   capture_bank5
7       0403              0                   capture_bank6
8       0803              0                   capture_bank7
9       1003              0                   coef_mem
10      2003              0                   chip_seq_bank0
11      4003              0                   chip_seq_bank1
0       0007              1                   none
======  ================  ==================  =====================================

Each status read back 0006 to 4002 after the release, with only the acknowledge cleared. The slow
corner's setup miss on the BIST compare of ``capture_bank1`` (``dout[38]`` to ``fail``, -0.568 ns in the
sign-off with OCV and the 225 ps uncertainty) did not show in the simulation, which holds neither.

Bench case
----------

The ``latency`` run passed on the RTL, and its trace of 2,441 lines played on the netlist with no
mismatch in all three simulations: 595 ``clk`` edges, 36 output beats and 89 ``tck`` edges compared.

The first replay at the slow corner compared from the first ``clk`` edge and failed there:

.. code-block:: text

   replay: mismatch at 3759 ps, clk edge 1: s_axis_tready is 000000000000000X, want 0000000000000000
   replay: mismatch at 3759 ps, clk edge 1: m_axis_tvalid is 000000000000000X, want 0000000000000000
   replay: 2441 lines, 596 clk checks, 36 beats, 89 tck checks, 2 mismatches

The bench asserts ``rst_n`` at 1.0 ns, and the first edge comes 2.76 ns later. With delays the
asynchronous clear has not yet passed the reset synchronizer and the reset tree to the output
registers, which the RTL clears at once. Nothing after that edge differed. The replay now starts its
``clk`` checks one period after ``rst_n`` falls, the bound that the constraints set on ``rst_n``, and
the same run then passed.

Bad case
--------

``tests/cases/sdf_sim_bad`` sets every IOPATH of ``u_packer/m_axis_tvalid$_DFF_PN0_`` to 12 ns, more
than one and a half ``clk`` periods. Run with the slow SDF, ``--case latency`` and ``--bist -1``, the
script failed as its expect file says:

.. code-block:: text

   sdf_sim.py: edited the delays of 1 cells matching u_packer/m_axis_tvalid\$_DFF_PN0_
   sdf_sim.py: replay: latency: 595 clk edges and 89 tck edges compared, 36 output beats, 6 mismatches
   sdf_sim.py: FAIL replay: 6 mismatches, first: mismatch at 11277 ps, clk edge 2: m_axis_tvalid is 000000000000000X, want 0000000000000000

The other five mismatches are ``m_axis_tvalid`` around the beats at edges 405 to 496. The script is
also written to fail on a missing file, any SDF message from Icarus, a BIST status it cannot read, a
trace line that is not played, or a run that compared no beat; of these only a missing netlist and a
missing SDF source were tried. To show the bad case failing:

.. code-block:: sh

   python3 scripts/sdf_sim.py --netlist <results>/6_final.v --sdf <slow SDF> --corner slow \
       --case latency --rtl-commit fadcda0 --bist -1 --edit tests/cases/sdf_sim_bad \
       > sdf_bad.log; grep -E -f tests/cases/sdf_sim_bad/expect sdf_bad.log

Run times
---------

=============================  ==========  ==========  ==========
Step                           Zero        Slow        Fast
=============================  ==========  ==========  ==========
SDF from OpenROAD              none        76 s        73 s
netlist and SDF for Icarus     none        20 s        20 s
BIST compile                   7 s         29 s        35 s
BIST, 13 runs                  76 s        34 min      34 min
reference build (Verilator)    164 s       163 s       173 s
latency replay                 7 s         23 min      21 min
=============================  ==========  ==========  ==========

A run with delays spends 20 to 26 minutes in the SDF annotation, on a machine shared with two other
simulations and place-and-route runs, and about 8 minutes in the 43,641 cycles of the BIST bench. The slow and fast runs ran side by side.

Not done
--------

- The bench's own ``mbist`` run plants coupling faults in the project's SRAM model, which has no delays,
  and was not run on the netlist here. Its injection selects 0, 1, 9 and 11 are among those above.
- Only the ``latency`` case was replayed. The typical corner was not simulated, and the fast corner ran
  at 7.518 ns.
- Icarus evaluates no timing checks, so setup, hold, recovery and removal are not checked here beyond the
  values that reached the registers. Wire delays into output ports are left out.
