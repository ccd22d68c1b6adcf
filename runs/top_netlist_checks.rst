=============================================
Run record: top checks beyond sign-off
=============================================

1. Purpose
==========

The sign-off command does not measure the latency bound of Skip Predictor Specification, section 4, traces no scan
chain and does not judge a netlist in four states. The project therefore runs three checks of its own on the top,
each a make target of ``flow/skip_predictor.checks.mk``, as listed below.

.. table:: Checks of the top

   ================================  ===========  ==========================================================
   Target                            Design view  Check
   ================================  ===========  ==========================================================
   ``skip_predictor.latency_check``  RTL          Last reference-row read to decision record write, every CTU
   ``skip_predictor.scan_sim``       Netlist      Scan shift through all 17 chains, in four states
   ``skip_predictor.reset_sim``      Netlist      Control outputs known after both resets and after each alone
   ================================  ===========  ==========================================================

Both netlist checks read the top netlist named by ``TOP_CHECK_NETLIST``, by default the routed netlist
``build/top/final/skip_predictor.v``, which the back end builds first where it is out of date, and the routed tile
netlist ``build/tile/final/sad_tile.v`` for each of the twelve tile instances. ``scripts/sim_netlist.py`` writes a run-time
copy of each netlist that names every LVT and SLVT cell by its RVT twin and delays each flop's output by 10 ps, as in
the tile's own checks (Run record: tile checks beyond sign-off), and lists the kit's cell models where they lie in
the platform. The SRAMs run the project's models in ``tb/models``. All three checks run on 4 threads.

The runs below were made with the checks of commit 644a2f1. The top was placed and routed again several times
while they ran, so each netlist was first copied together with the stitching report of the same layout run, and the
targets were pointed at the copies through ``TOP_CHECK_NETLIST`` and ``TOP_CHECK_CHAINS``. The files are identified
by the leading digits of their MD5 sums in the table below.

.. table:: Netlists checked

   =====================================  ==========  ====================
   File                                   MD5         Stitching report MD5
   =====================================  ==========  ====================
   Placed top netlist                     3fc4fcca    ebbd509b
   Routed top netlist                     bcb7d6cf    4dc8f074
   Routed tile netlist                    205469df    7ce9c5db
   =====================================  ==========  ====================

2. Latency
==========

``tb/skip_predictor_latency_tb.sv`` runs the RTL of the top in Verilator, built by ``scripts/latency_check.py``. It
drives the workload case ``tests/cases/top/workload`` (132 CTUs in three rows of 44, one frame) as the stream's
source would at full rate: each descriptor, then its 736 beats at a row start or its 96 beats otherwise, then the
next descriptor. ``dec_ready`` stays high and no check result is returned.

The harness watches the SRAM pins inside the design. A CTU's last reference-row read is the read of window row 78
by the banks of ``u_window_buffer``, with enable high, write low and address 78, since round 63 reads rows 63 to 78
and row 79 is never read (Skip Predictor Interface, section 5). Its record write is the cycle with enable and write
high at the decision RAM inside ``u_skip_control``. Each event is dated by the rising edge on which its SRAM takes it,
and the count includes the read's cycle and the write's, as the latency budget counts the bank read as cycle 1 and
the decision write as cycle 14. The harness also requires nine banks in each last-row read, pairs reads and writes in
order, checks that each record's position and entry are those of the CTU read, and fails if a CTU is not measured
or none is.

Every one of the 132 CTUs took 14 cycles, the planned figure, two cycles inside the bound of 16. The record write
wins any conflict with an issue read of the decision RAM (Skip Predictor Interface, section 13), and nothing between
the bank read and the write waits on a handshake, so back-pressure on ``dec_ready`` cannot lengthen the path.

A trace of the first CTU, made with probes added to a copy of the harness, gave the edges below, counted from the
edge that takes the last-row read. They agree with the latency budget stage by stage.

.. table:: Edges of the first CTU

   ==============================================  ====  ====================
   Event                                           Edge  Budget, cumulative
   ==============================================  ====  ====================
   Bank read of row 78                             0     1
   Leg entry register takes ``op_ctu_last``        1     2
   ``res_valid`` of tile 0 is set                  8     9
   ``result_valid`` of the reduction is set        11    12
   Decision RAM takes the record                   13    14
   ==============================================  ====  ====================

To see the check fail, it was run with ``LATENCY_BOUND=13``. It then failed as shown below.

.. code-block:: text

   latency_check: LATENCY FAIL: cycle 137167: CTU 0 took 14 cycles, above the bound of 13
   latency_check: latency: 132 CTUs measured in 137167 cycles, maximum 14 cycles (CTU 0), minimum 14, bound 13

3. Scan shift
=============

``scripts/top_scan_chains.py`` counts each chain of the top from the top's stitching report, where an entry
``u_tile_N/scan_in[k]`` stands for chain k of that tile, whose length comes from the tile's own report. It fails on a
flop that the netlist lacks, a gap in a chain, or a tile chain that is missing or passed twice, and writes each
chain's length and inversion for the bench. Each scan flop stores the complement of its scan input, so a chain of
odd length passes its input inverted. The chains of the checked layouts are listed below. Every tile chain holds
861 flops.

.. table:: Chains of the top

   =====================  =====  ===========  =========  ======  ========
   Chains                 Clock  Tile chains  Top flops  Length  Inverted
   =====================  =====  ===========  =========  ======  ========
   0-2, 4-6, 8-10, 12-14  clk    3            323        2,906   No
   3, 7, 11, 15           clk    3            324        2,907   Yes
   16                     pclk   0            237        237     Yes
   =====================  =====  ===========  =========  ======  ========

``tb/skip_predictor_scan_tb.sv`` holds ``scan_en`` high, runs both clocks at 100 MHz with ``pclk`` a quarter period
behind ``clk``, and shifts a pseudo-random stream into every chain for twice the longest chain and 64 bits more.
Each bit that leaves a chain is compared on the falling edge of the chain's own clock with the bit sent a chain's
length earlier. The simulator runs in four states from every flop unknown, so an unknown at ``scan_out`` counts as a
wrong bit. Chains 0 to 15 compare 2,971 or 2,972 bits each and chain 16, which shifts for as many ``pclk`` cycles,
5,641.

To see the check fail on a real fault, the scan input of flop 250 of chain 9
(``u_result_reduction.u_north.u_leg_merge.out_quad_sad[53]$_DFF_P_``) was tied to 0 in a copy of the placed
netlist. The runs are listed below.

.. table:: Scan shift runs

   ==================================  ==========  ======================================
   Netlist                             Wrong bits  Chains
   ==================================  ==========  ======================================
   Placed                              0           17 of 17 pass
   Placed, chain 9 cut at flop 250     1,450       chain 9 fails, the other 16 pass
   Routed                              0           17 of 17 pass
   ==================================  ==========  ======================================

The tile's scan check runs in Verilator. A Verilator build of the top netlist with the twelve tile netlists was
tried first and had not finished its front end after 38 minutes, at 11.8 GB, so it was stopped, and the top's scan
shift runs in the simulator instead.

4. Reset in four states
=======================

``tb/skip_predictor_reset_tb.sv`` runs the netlist in the simulator in four states, from every flop unknown. Pixel
data, ``pix_tlast``, descriptors, check results, ``rc_scale``, the APB3 address, data and direction, and the scan
inputs stay unknown throughout. The valids, ``psel``, ``penable`` and ``scan_en`` are low and ``dec_ready`` is high.
The bench samples the eight control outputs ``pix_tready``, ``desc_ready``, ``dec_valid``, ``chk_ready``,
``rc_frame_start``, ``rc_stat_valid``, ``pready`` and ``pslverr`` at every falling edge of ``clk``, from the release
of both resets to the end of the run, through the three phases below. A reset is held for ``+reset_cycles`` rising
edges of its clock, 8 by default, and 0 applies none.

.. table:: Phases of the reset run

   ===================  ======================================================================================
   Phase                Stimulus
   ===================  ======================================================================================
   Both resets          ``rst_n`` and ``presetn`` low from power-up for the reset length in ``pclk`` cycles and
                        released together, then 400 ``clk`` cycles and an APB3 read of ``FRAME_STATUS``
   ``rst_n`` alone      ``rst_n`` low for the reset length and through an APB3 read of ``FRAME_STATUS``, about
                        20 ``clk`` cycles, with the register file running, then 400 ``clk`` cycles
   ``presetn`` alone    ``presetn`` low for the reset length in ``pclk`` cycles with the core running, then 400
                        ``clk`` cycles and an APB3 read of ``FRAME_STATUS``
   ===================  ======================================================================================

The runs are listed below. In every run with a reset, each output was known in every sample, and ``desc_ready`` was
high at the end of each phase, so the core had taken its configuration over the crossing after each reset.

.. table:: Reset runs

   ========  ============  =================================================================================
   Netlist   Reset         Result
   ========  ============  =================================================================================
   Placed    8 cycles      1,287 samples, none unknown, PASS
   Placed    4 cycles      1,266 samples, none unknown, PASS
   Placed    none          FAIL, 6,260 unknown samples
   Routed    8 cycles      1,287 samples, none unknown, PASS
   ========  ============  =================================================================================

Without a reset, ``pix_tready``, ``desc_ready``, ``dec_valid``, ``rc_frame_start`` and ``rc_stat_valid`` were
unknown in all 1,248 samples. ``chk_ready`` (2 samples), ``pready`` (14) and ``pslverr`` (4) became known on their
own, because the first two are loaded from the synchronized reset, whose pin stays high, and ``pslverr`` from
``psel``. The run failed with the message below.

.. code-block:: text

   RESET FAIL: both resets, 0.944 ns: pix_tready is x
   ERROR: /work/main/tb/skip_predictor_reset_tb.sv:256: RESET FAIL: 6260 unknown samples of the control outputs

5. Run times
============

The wall times on 4 threads are listed below.

.. table:: Run times

   ================================  ===========================================================
   Target                            Wall time
   ================================  ===========================================================
   ``skip_predictor.latency_check``  21 to 33 s with the build, 5 s for the run of 137,167 cycles
   ``skip_predictor.scan_sim``       9.4 to 13.5 min, the netlist copies and the build included
   ``skip_predictor.reset_sim``      5 to 7 s with a reset, 83 s without one
   ================================  ===========================================================

6. Limits of these runs
=======================

The latency was measured on the RTL and on one case, the workload. The scan shift runs only in the simulator, since
the Verilator build did not finish. The reset run keeps the stream and check ports idle, and only the register file
sees traffic during a reset. The netlist checks judged the routed top netlist of MD5 bcb7d6cf, and a later layout
needs them run again.

7. Later layouts
================

The scan shift and reset runs were repeated by make on the top's second, third and fourth layouts (Run record: back
end of the top, to GDS, sections 8, 9 and 11), each on its routed netlist with the routed tile netlist above. On the
fourth layout they ran before its ECO, which resized two cells and added two buffers on the scan enable's nets, and
again after it (commit 0cfee79's layout, the same as 5e1c25d's). In that run the simulator reported an internal fault of its own and started anew, and the
scan shift took about 70 minutes instead of 10 to 14; a second run of the
same files in another folder, with 2 threads, passed in 10.6 minutes.

.. table:: Netlist checks of the later layouts

   ==============  ============  ===================================================  ==============================
   Layout          Netlist MD5   Scan shift                                           Reset
   ==============  ============  ===================================================  ==============================
   Second          -             17 of 17 chains, no wrong bit (``SCAN PASS``)        ``RESET PASS``, 8-cycle resets
   Third           9563598d      17 of 17 chains, no wrong bit (``SCAN PASS``)        ``RESET PASS``, 8-cycle resets
   Fourth, before  -             17 of 17 chains, no wrong bit (``SCAN PASS``)        ``RESET PASS``, 8-cycle resets
   the ECO
   Fourth, after   431bdd1a      17 of 17 chains, no wrong bit (``SCAN PASS``)        ``RESET PASS``, 8-cycle resets
   the ECO
   ==============  ============  ===================================================  ==============================

The second layout's netlist was replaced by the third's before its sum was taken. Both layouts keep the chains of
section 3: chains 0 to 15 of 2,906 or 2,907 flops through three tile chains each, and chain 16 of 237 ``pclk``
flops.
