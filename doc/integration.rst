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

The views below are built by ``make handoff`` from the routed and filled databases of both levels, into
``build/handoff/sad_tile/`` and ``build/handoff/skip_predictor/``. The top's views are the ones that the chip uses.
The tile's views are handed over with them for flat timing and layout checks. Every view of the table comes from the
run named in section 10.

.. table:: Hand-off views

   =======  =======================================  ====================================  =============  =======
   View     File                                     Written by                            Corner         Run
   =======  =======================================  ====================================  =============  =======
   GDS      ``LEVEL.gds``                            GDS merge of the final database       -              52d066a
   LEF      ``LEVEL.lef``                            Abstract of the final database        -              52d066a
   Liberty  ``LEVEL_SS.lib``, ``_TT``, ``_FF``       Timing model, one session a corner    SS, TT, FF     52d066a
   Netlist  ``LEVEL.v``                              Final database (fill stage)           -              52d066a
   DEF      ``skip_predictor.def``                   Final database (fill stage)           -              52d066a
   SPEF     ``LEVEL.spef``                           Extraction of the final database      SS, TT and FF  52d066a
   SDC      ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``  Timing session on the final database  Written at SS  52d066a
   Loops    ``loop_report.rst``                      Flat timing of the routed top         SS             52d066a
   =======  =======================================  ====================================  =============  =======

The kit has one set of extraction rules, so one SPEF serves all three corners, as in sign-off. The timing models are
written one corner per session from constraints without the ports' driving cell, so that no corner's model carries
another's delays and no arc carries the driver's delay. The SPEF is the flow's own extraction, and sign-off
extracts the same layout again with the same rules: on the top the flow reads +53.2 ps of setup slack at SS and
+11.7 ps of hold slack at FF, where sign-off reads +73.5 ps and +12.0 ps.

The SDC of each mode is written from a timing session that has read the project's constraints on the routed level, so
it stands alone: every port budget is a number, counted from a named reference register whose clock arrives nearest
the mean arrival at SS. ``make handoff`` reads each file back on the same database. At SS it must give the same worst
setup and hold slack and the same total negative slack as the project's constraints. At FF the project's constraints
choose their reference register at FF, so the figures differ a little and are reported. In the release run the top's
``func`` file gave +53.16 ps setup and +31.17 ps hold at SS, as the project's constraints did, and +234.19 ps setup
at FF against +252.45 ps, with the same hold (+11.70 ps).

The kit provides the SRAMs as abstract views with typical-only timing, so the GDS holds no layout for them, and every
timing and power figure that rests on them is an estimate. The SDC gives their arcs a derate of 0.90 early and 1.10
late on top of the 5% of on-chip variation.

The loop report gives, for each of the twelve tile instances, the worst setup slack at SS of the accumulator
add-and-clear loop and of the best-select compare-and-select loop, with each path's start and end points.

3. Clocks and resets
====================

The chip provides the clocks and resets listed below. The two clocks are asynchronous to each other, and no phase
relation is needed.

.. table:: Clocks and resets

   ===========  =============================================  ============
   Port         In ``func``                                    In ``shift``
   ===========  =============================================  ============
   ``clk``      1.06 GHz (943 ps)                              100 MHz
   ``pclk``     200 MHz (5 ns)                                 100 MHz
   ``rst_n``    Asynchronous, active low, core reset           Held high
   ``presetn``  Asynchronous, active low, register file reset  Held high
   ===========  =============================================  ============

The block is timed with a setup uncertainty of 28 ps and a hold uncertainty of 8 ps, which must cover the chip
clock's jitter at the pins.

3.1 Insertion delay
-------------------

The clock trees of the routed top give the insertion delays below, from the clock pin to the registers' clock pins,
late arrival of the rising edge, one corner per session (``make skip_predictor.clock_report``, section 10). The
``clk`` figures count each tile's ``clk`` pin as the top's sink. The port registers' arrivals, against which the port
budgets count, are held within 47.2 ps of their mean by the sign-off clocks check.

.. table:: Insertion delay of the top

   ========  ======  =========  ==============  =========  ===========
   Clock     Corner  Registers  Range (ps)      Mean (ps)  Spread (ps)
   ========  ======  =========  ==============  =========  ===========
   ``clk``   SS      5,197      312.9 to 550.7  529.3      237.8
   ``clk``   TT      5,197      230.5 to 404.0  383.9      173.5
   ``clk``   FF      5,197      183.0 to 318.7  300.3      135.7
   ``pclk``  SS      237        170.1 to 178.6  176.8      8.4
   ``pclk``  TT      237        124.5 to 130.1  128.6      5.7
   ``pclk``  FF      237        97.5 to 102.8   101.4      5.4
   ========  ======  =========  ==============  =========  ===========

The tile has its own clock tree behind its ``clk`` pin, and its timing model carries that tree in every arc. Its 3,444
registers sit 195.9 to 216.1 ps behind the pin at SS (mean 205.1 ps), 138.1 to 151.1 ps at TT and 105.3 to 117.7 ps
at FF. The top drives the twelve tiles' ``clk`` pins 344.9 to 357.3 ps after its own ``clk`` pin at SS, earlier than
its own registers (mean 521.1 ps), so that the tiles' registers and the top's meet. A chip that times the top by its
model sees the same through the top's arcs. The shortest ``clk`` figure of the table is therefore a tile's pin, not a
register.

3.2 Resets
----------

A reset must be held low for at least four cycles of its clock with the clock running, and the logic leaves reset on
the third rising edge after the pin rises. Each reset may be applied alone, and its effect is given in Skip Predictor
Interface, section 2.2. While the core is in reset, ``pix_tready``, ``desc_ready``, ``chk_ready`` and ``dec_valid``
are low, and ``pready`` is low while the register file is in reset, so a transfer offered in the first cycle after a
reset pin rises is held by the source (or extended by APB3 wait states) and then completes normally. After a core
reset the core copies the whole configuration over its crossing before it raises ``desc_ready``, and the first
descriptor must start a frame.

The bench runs ``core_reset``, ``apb_reset`` and ``reset_copy`` apply each reset alone in mid-traffic, with an access
in the first cycle after it ends, and pass on the RTL and on the synthesized and final netlists (sign-off bench and
gatesim checks). The four-state reset simulation of the final top netlist (``make skip_predictor.reset_sim``)
starts every register at X, applies both resets together and each alone for 8 cycles, and finds all 8 control
outputs known after each, with ``desc_ready`` and ``pready`` high at the end.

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

   =====================  ========  =========  ===========  ============
   Ports                  Clock     Mode       Input delay  Output delay
   =====================  ========  =========  ===========  ============
   ``pix_*``, ``desc_*``  ``clk``   ``func``   377 ps       377 ps
   ``dec_*``, ``chk_*``   ``clk``   ``func``   472 ps       472 ps
   ``rc_*``               ``clk``   ``func``   330 ps       330 ps
   APB3 group             ``pclk``  ``func``   2.5 ns       2.5 ns
   Every other port       Its own   ``func``   330 ps       330 ps
   Every port             Its own   ``shift``  4 ns         4 ns
   =====================  ========  =========  ===========  ============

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

The sign-off power and IR-drop analyses gave the figures below, on the workload run at TT with the final netlists'
parasitics. The SRAMs' share is only what their views and the figures above state, so the top's power and drop are
estimates.

.. table:: Power and static IR drop

   ========================  ============  ==================
   Figure                    ``sad_tile``  ``skip_predictor``
   ========================  ============  ==================
   Power, workload, TT       11.17 mW      248.6 mW
   Of which tiles and SRAMs  -             223.5 mW
   Leakage, TT               -             1.72 mW
   IR drop, VDD              0.28%         1.57%
   IR drop, VSS              0.29%         1.68%
   Limit                     1%            2%
   ========================  ============  ==================

8. Scan
=======

The block has 17 scan chains. Chains 0 to 15 hold ``clk`` flops and chain 16 holds the register file's ``pclk``
flops alone, so no chain crosses clocks. ``scan_in[k]`` feeds chain k from the west edge, and ``scan_out[k]`` ends it on
the south edge. Shift runs with both clocks at 100 MHz and ``scan_en`` high. ``scan_en`` is registered nowhere in the
block and reaches every scan flop and clock gate through a buffer tree, so the chip holds it high for the whole of
each shift. The kit's scan flop has only an inverting output, and every chain delivers its bits inverted at
``scan_out``, as the scan shift simulation shows. In the ``func`` mode ``scan_out`` carries no defined value.

The chains of the final top netlist have the lengths below. Each of chains 0 to 15 passes through three of the
tiles' four chains of 861 flops each.

.. table:: Scan chains

   ========  ========  ===============  ==========  ======
   Chains    Clock     Top's own flops  Tile flops  Length
   ========  ========  ===============  ==========  ======
   0 to 2    ``clk``   323              3 x 861     2,906
   3         ``clk``   324              3 x 861     2,907
   4 to 6    ``clk``   323              3 x 861     2,906
   7         ``clk``   324              3 x 861     2,907
   8 to 10   ``clk``   323              3 x 861     2,906
   11        ``clk``   324              3 x 861     2,907
   12 to 14  ``clk``   323              3 x 861     2,906
   15        ``clk``   324              3 x 861     2,907
   16        ``pclk``  237              -           237
   ========  ========  ===============  ==========  ======

A load of the longest chain takes 2,907 shift cycles, 29.07 us at 100 MHz. The scan shift simulation of the final
top netlist (``make skip_predictor.scan_sim``) shifted a pattern through all 17 chains and compared every bit at
``scan_out`` (2,971 bits on chain 15, 5,641 on chain 16) with none wrong.

9. Performance
==============

The bench measures the rates below on the RTL, and the sign-off gate-level runs repeat the bench on the final
netlist. A search takes 1,024 cycles, and the rule for when the next search starts is given in Skip Predictor
Specification, section 4.

.. table:: Measured rates

   ==========================================  ==========  =============
   Figure                                      Measured    Specification
   ==========================================  ==========  =============
   Cycles per CTU, 40 CTUs with one row start  1,038.4     at most 1,040
   Cycles per CTU within a row                 1,024       -
   Row-start preload after the row's last CTU  576 cycles  under 600
   Last reference row to decision write        14 cycles   at most 16
   ==========================================  ==========  =============

The latency is the largest over all 132 CTUs of the workload (``make skip_predictor.latency_check``). The rates hold
only with the stream offered at full rate, ``dec_ready`` high, and check results returned within about one frame
time (section 4).

10. Source of the figures
=========================

Every figure of this document comes from the release run: ``make signoff`` and then ``make handoff`` in a fresh
clone of commit 52d066a (Run record: closure of both levels). The rates of section 9 are the sign-off bench
figures of that run, and the hand-off SDC figures of section 2 come from its ``make handoff``.

11. Open items
==============

The sign-off status of both levels, and the one target that is missed (the top's starting utilization), are given in
the README.
