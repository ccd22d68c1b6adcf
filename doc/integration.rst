=================
Integration Notes
=================

1. Design
=========

The skip predictor (``skip_predictor``) searches each CTU of an encode pipe at quarter resolution and issues one
64-bit decision record per CTU to the full-resolution search. It is a hardened block on ASAP7, built from twelve
instances of the SAD tile (``sad_tile``) under a top that holds the SRAMs and the control, and it runs at 1.06 GHz.
The block is built with ``CANDIDATES`` = 10, which gives horizontal offsets -60 to +59 and eleven window banks, and
it holds 13 SRAMs. The encoder chip carries two instances, one per encode pipe. Each instance has its own ports and is
configured over its own APB3 select, and the two can share their clock and reset sources.

Ports, formats and registers are specified in Skip Predictor Interface. The plan, floorplan and clocking are given in
Skip Predictor Specification.

2. Hand-off views
=================

The views below are built by ``make handoff`` from the routed databases of both levels. The top's views are the
ones that the chip uses, and the tile's views are handed over with them for flat timing and layout checks.

.. table:: Hand-off views

   ==========  ==========================================================================================
   View        Content
   ==========  ==========================================================================================
   GDS         Layout of the tile, and of the top with the tiles merged in
   LEF         Abstract of the tile and of the top, with the outline, pins and blockages
   Liberty     Timing model of the tile and of the top, one per corner (SS at 0.63 V and 100 C, and FF)
   Netlist     Routed Verilog netlist of each level, with scan chains stitched
   SPEF        Extracted parasitics of each level
   SDC         Constraints of each level, one per mode (``func`` and ``shift``)
   ==========  ==========================================================================================

The kit provides the SRAMs as abstract views with typical-only timing, so the GDS holds no layout for them, and every
timing and power figure that rests on them is an estimate. The flat-timing report of the two one-cycle loops in every
tile instance and the measured cycles per CTU are handed over with the views.

The outline is fixed at RTL freeze. Until then the outline in the LEF is an estimate (Skip Predictor Specification,
section 11.6).

3. Clocks and resets
====================

The chip provides the clocks and resets listed below. The two clocks are asynchronous to each other, and no phase
relation is needed.

.. table:: Clocks and resets

   ===========  ================================================  ===================================================
   Port         In ``func``                                       In ``shift``
   ===========  ================================================  ===================================================
   ``clk``      1.06 GHz (943 ps)                                 100 MHz
   ``pclk``     200 MHz (5 ns)                                    100 MHz
   ``rst_n``    Asynchronous, active low, core reset              Held high
   ``presetn``  Asynchronous, active low, register file reset     Held high
   ===========  ================================================  ===================================================

The block is timed with a setup uncertainty of 28 ps and a hold uncertainty of 8 ps, which must cover the chip
clock's jitter at the pins. A reset must be held low for at least four cycles of its clock with the clock running,
and the logic leaves reset on the third rising edge after the pin rises. Each reset may be applied alone. What that
does is stated in Skip Predictor Interface, section 2.2.

4. Requirements on the connected blocks
=======================================

4.1 Stream source
-----------------

The pre-analysis stage that drives the descriptor and the pixel stream must meet the following rules. The block does
not check them.

- It places the window with the rounding rule q(v) = floor((v + 2) / 4) of Skip Predictor Interface, section 3.1,
  which the block also uses for the row centre and the predictors.
- It sends descriptors in raster order within a frame, and every row of a frame has the same number of CTUs, from 1
  to 128, with ``ctu_x`` counting from 0 and ``ctu_y`` from 0 (Skip Predictor Interface, section 4).
- It sends the beats of each CTU after its descriptor, in the order of Skip Predictor Interface, section 5. A row
  start carries all window columns, left to right, and every other CTU its new rightmost column, each followed by the
  block.
- It supplies pixels outside the picture by its own padding rule.
- After a core reset its first descriptor starts a frame.

The stated rate of 1,024 cycles per CTU, and the row-start preload of 576 cycles at C = 10, hold only when the
stream is offered at full rate.

4.2 Decision receiver
---------------------

The full-resolution search returns one check result for every record issued with ``check`` set, carrying the frame
tag of that record (Skip Predictor Interface, sections 7.3 and 8). Results may return in any order and after later
frames have started. A result for a record issued before a core reset must not be returned after that reset, because
its frame tag can no longer be told apart from those of new frames.

Back-pressure on ``dec_ready`` stalls the search once the decision buffer entry of the next CTU is still occupied,
and loses nothing. The first CTU of a frame also waits until the frame two before it has been evaluated, which needs
all of that frame's check results. The throughput is met only when ``dec_ready`` stays high and the checks of a frame
return within about one frame time.

4.3 Rate control
----------------

Rate control drives ``rc_scale``, an unsigned 4.8 number, and must hold it stable in the cycle in which
``rc_frame_start`` is high. It may change the value at any other time, and the block uses the value of that cycle
for every CTU of the frame (Skip Predictor Interface, section 10). The frame statistics are valid in the cycle in
which ``rc_stat_valid`` pulses and hold until the next pulse. All ``rc_*`` outputs are low during a core reset.

4.4 Configuration
-----------------

A register write takes effect at the first frame start that comes at least 20 ``pclk`` cycles after its access
phase. The ``ID`` register gives the value of ``CANDIDATES`` and the number of window banks that the block was built
with (Skip Predictor Interface, section 11).

5. Port budgets
===============

The port budgets below are the specification's limits. The input delay is the time that the chip's logic takes from
the clock edge to the pin, and the output delay is the time that it needs from the pin to its capturing edge, both
counted from the mean clock arrival at the block's port registers. The block takes the rest of the period. Hold is
checked with a minimum external delay of 0 ps.

.. table:: Port budgets

   =====================================  ========  ===========  ============  =============
   Ports                                  Clock     Mode         Input delay   Output delay
   =====================================  ========  ===========  ============  =============
   ``pix_*``, ``desc_*``                  ``clk``   ``func``     377 ps        377 ps
   ``dec_*``, ``chk_*``                   ``clk``   ``func``     472 ps        472 ps
   ``rc_*``                               ``clk``   ``func``     330 ps        330 ps
   APB3 group                             ``pclk``  ``func``     2.5 ns        2.5 ns
   Every other port                       Its own   ``func``     330 ps        330 ps
   Every port                             Its own   ``shift``    4 ns          4 ns
   =====================================  ========  ===========  ============  =============

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R``, and every output drives a load of 10 fF.

6. Pins
=======

The block is an L. The rate-control partition owns its northeast corner, 40% of the width by 50% of the height, and
the pins lie on the sides listed below (Skip Predictor Specification, section 8.3).

.. table:: Pin sides

   =========================  ====================================================================================
   Side                       Pins
   =========================  ====================================================================================
   West                       ``pix_*``, ``desc_*``, the APB3 group, ``clk``, ``pclk``, ``rst_n``, ``presetn``,
                              ``scan_en``, ``scan_in``
   South                      ``dec_*``, ``chk_*``, ``scan_out``
   Notch edges                ``rc_*``, near the inner corner
   =========================  ====================================================================================

The pins on the west and south edges stand flush with the outline. The rate-control pins stand 72 nm inside the notch
edges (M4 pins on the notch's west edge, M5 pins on its south edge): the router takes the notch as an obstruction,
and the kit's spacing to a wide shape (72 nm on M4 and M5) then holds between it and each pin's end. The
rate-control partition reaches each pin across the notch edge on the pin's layer.

The top routes on M1 to M7, and M8 and M9 carry its power mesh.

7. Power
========

The block has one supply and one ground. Its power mesh on M8 and M9 is fed at bump sites over the block. The static
IR drop is limited to 3% per rail, shared as 1% inside each tile and 2% at the top. The block's analysis starts at
the bump sites, and the drop of the chip's supply up to them is not part of that budget. The top's analysis applies
each tile's own power at its supply pins, and the SRAMs count 4 mW for each of the eleven window banks, 3 mW for the
block buffer and 1.5 mW for the decision buffer, 48.5 mW in all.

The mesh's straps are 1.4 um wide on M8 (horizontal) and M9 (vertical), the two rails alternating every 2.5 um, so
that each rail has a strap every 5 um on each layer. The analysis takes a bump site of each rail every 50 um in both
directions: VDD at (17.58 + 50 i, 17.58 + 50 j) um and VSS at (30.08 + 50 i, 30.08 + 50 j) um in the die's
coordinates, inside the outline. Each site is 16 um across and feeds the M9 strap under its centre at three points
6 um apart. The rail's straps cross under each of its sites. A chip whose bumps stand elsewhere, or are fewer, needs
the drop analysed again with its own sites.

8. Scan
=======

The block has 17 scan chains. Chains 0 to 15 hold ``clk`` flops and chain 16 holds the register file's ``pclk``
flops alone, so no chain crosses clocks. ``scan_in[k]`` feeds chain k from the west edge, and ``scan_out[k]`` ends it on
the south edge. Shift runs with both clocks at 100 MHz and ``scan_en`` high. ``scan_en`` is registered nowhere in the
block and reaches every scan flop and clock gate through a buffer tree, so the chip holds it high for the whole of
each shift. Each of chains 0 to 15 holds three tile chains of about 860 flops and a share of the top's flops, so a
load takes at least 26 us at 100 MHz, an estimate. In the ``func`` mode ``scan_out`` carries no defined value.

9. Open items
=============

The sign-off status of both levels is given in the README.
