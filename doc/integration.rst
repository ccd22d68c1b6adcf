=================
Integration Notes
=================

1. Design
=========

The skip predictor (``skip_predictor``) searches each CTU of an encode pipe at quarter resolution and issues one
64-bit decision record per CTU to the full-resolution search. It is a hardened block on ASAP7, built from twelve
instances of the SAD tile (``sad_tile``) under a top that holds the SRAMs and the control, and in releases 1.3 to 1.5
it runs at 1.2 GHz. The block is built with ``CANDIDATES`` = 10, which gives horizontal offsets -60 to +59 and eleven
window banks, and it holds 13 SRAMs. The encoder chip carries two instances, one per encode pipe. Each instance has
its own ports and is configured over its own APB3 select, and the two can share their clock and reset sources.

Ports, formats and registers are specified in Skip Predictor Interface. The plan, floorplan and clocking are given in
Skip Predictor Specification.

2. Hand-off views
=================

The views below are built by ``make handoff`` from the routed and filled databases of both levels, into
``build/handoff/sad_tile/`` and ``build/handoff/skip_predictor/``. The top's views are the ones that the chip uses.
The tile's views are handed over with them for flat timing and layout checks. Every view of the table comes from the
run named in section 14. Release 1.1 hands over the top in its compact outline (section 10): ``make handoff
OUTLINE=compact`` builds the same views into ``build/handoff_compact/``, from the run named there.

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
   SDC      ``LEVEL.MODE.CORNER.sdc``                Timing session on the final database  SS, TT, FF     0135635
   Loops    ``loop_report.rst``                      Flat timing of the routed top         SS             52d066a
   =======  =======================================  ====================================  =============  =======

The kit has one set of extraction rules, so one SPEF serves all three corners, as in sign-off. The timing models are
written one corner per session from constraints without the ports' driving cell, so that no corner's model carries
another's delays and no arc carries the driver's delay. The SPEF is the flow's own extraction, and sign-off
extracts the same layout again with the same rules: on the top the flow reads +53.2 ps of setup slack at SS and
+11.7 ps of hold slack at FF, where sign-off reads +73.5 ps and +12.0 ps.

The SDC of each mode (``func``, ``shift``) and corner is written from a timing session that has read the project's
constraints on the routed level after extraction, so it stands alone: every port budget is a number, counted from a
named reference register. The project's constraints choose that register as the one whose clock arrives nearest the
mean, and the choice differs between corners, so each corner has its own file. ``make handoff`` reads each file back
on the same database at its own corner, where it must give the same worst setup and hold slack and the same total
negative slack as the project's constraints, or the step stops. The table below gives the ``func`` figures of the
released layout (``make handoff_sdc`` at commit 0135635); the ``shift`` files read back equally.

.. table:: Hand-off SDC of the released layout, func, setup / hold slack (ps)

   ========  ======  =====================  ==========================  ==================
   Level     Corner  Read after extraction  Release 1.0's file at SS    Sign-off, 52d066a
   ========  ======  =====================  ==========================  ==================
   tile      SS      +3.86 / +27.80         +8.41 / +24.67              +6.1 / +26.5
   tile      TT      +65.20 / +19.81        -                           +66.3 / +19.0
   tile      FF      +98.26 / +13.13        +101.95 / +10.66            +99.0 / +13.0
   top       SS      +53.16 / +31.63        +53.16 / +31.17             +73.5 / +34.1
   top       TT      +192.72 / +21.98       -                           +192.4 / +22.3
   top       FF      +253.03 / +11.70       +234.19 / +11.70            +257.9 / +12.0
   ========  ======  =====================  ==========================  ==================

Release 1.0 handed over one file a mode, written at SS from constraints read before extraction, and its read-back at
FF differed from the project's figures. Each difference came from the reference register alone. Derates,
uncertainty, driving cells, loads and budgets were the same in both files.

- Tile ``func`` setup at FF (+101.95 against +96.51 ps). The worst path is the clock-gating check from ``op_valid``
  to ``u_operand_gate.u_icg``. Its input budget counts from the reference register's late clock arrival, 113.63 ps
  for ``s1_ref[10]`` (chosen at FF) against 108.19 ps for ``g_cand[0].u_lane.half_left[0]`` (chosen at SS).
- Tile ``func`` hold at FF (+10.66 against +13.13 ps). With the SS file the worst path is the input from
  ``op_cur[38]`` to ``s1_cur[38]``, whose budget counts from the reference register's early arrival (90.49 ps against
  94.33 ps). With the project's constraints the worst is a scan hop inside the tile.
- Top ``func`` setup at FF (+234.19 against +252.45 ps). The SS file counts ``clk`` budgets from
  ``u_result_reduction.u_cross.out_valid``, whose early arrival at capture is 9.9 ps earlier than that of the FF
  choice and which shares less of the tree with the launching register (10.71 ps of pessimism removed against
  28.74 ps). The output ``dec_data[20]`` then loses 27.93 ps.

Read before extraction, the top's TT constraints also chose an SRAM's clock pin as the reference and read -1.47 ps
of hold on ``chk_valid``, where sign-off read +22.3 ps. The files are therefore written from constraints read after
extraction, as sign-off reads them, and the figures that remain differ from sign-off's only by the two extractions
(section 2 above). In releases 1.0 and 1.1 the read-back compared worst slack and total negative slack only, so a
constraint dropped on a path far from the worst would not have shown. From release 1.2 it also compares the timed
endpoints of each clock and the unconstrained endpoints (section 11). ``write_sdc`` drops comments, and the SRAM
derates name each SRAM by its library name (``fakeram_256x128/fakeram_256x128``), which holds only while the chip's
SRAM views keep those names.

The kit provides the SRAMs as abstract views with typical-only timing, so the GDS holds no layout for them, and every
timing and power figure that rests on them is an estimate. The SDC gives their arcs a derate of 0.90 early and 1.10
late on top of the 5% of on-chip variation.

The loop report gives, for each of the twelve tile instances, the worst setup slack at SS of the accumulator
add-and-clear loop and of the best-select compare-and-select loop, and of the paths that differ by instance: the
valid into the tile's operand gate, the operand bus into its pins and the result return out of them, each with its
start and end points. The block has no global stall (Skip Predictor Specification, section 10.2), so the report
also searches every tile input for a path to the accumulators and their gates and finds none. The reports of both
outlines are Tile Loop and Interface Timing (``doc/loop_report.rst`` and ``doc/loop_report_compact.rst``).

3. Clocks and resets
====================

The chip provides the clocks and resets listed below. The two clocks are asynchronous to each other, and no phase
relation is needed.

.. table:: Clocks and resets

   ===========  =============================================  ============
   Port         In ``func``                                    In ``shift``
   ===========  =============================================  ============
   ``clk``      1.2 GHz (833 ps)                               100 MHz
   ``pclk``     200 MHz (5 ns)                                 100 MHz
   ``rst_n``    Asynchronous, active low, core reset           Held high
   ``presetn``  Asynchronous, active low, register file reset  Held high
   ===========  =============================================  ============

The block is timed with a setup uncertainty of 28 ps and a hold uncertainty of 8 ps, which must cover the chip
clock's jitter at the pins.

3.1 Insertion delay
-------------------

The clock trees of release 1.0's routed top give the insertion delays below, from the clock pin to the registers'
clock pins, late arrival of the rising edge, one corner per session (``make skip_predictor.clock_report``, section
14). The ``clk`` figures count each tile's ``clk`` pin as the top's sink. The port registers' arrivals, against which
the port budgets count, are held within 47.2 ps of their mean by the sign-off clocks check. Section 12 gives the
insertion delays of release 1.3.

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

The port budgets below are the specification's limits for releases 1.3 to 1.5. The input delay is the time that the
chip's logic takes from the clock edge to the pin, and the output delay is the time that it needs from the pin to its
capturing edge, both counted from the mean clock arrival at the block's port registers. The block takes the rest of
the period. Hold is checked with a minimum external delay of 0 ps.

.. table:: Port budgets

   =====================  ========  =========  ===========  ============
   Ports                  Clock     Mode       Input delay  Output delay
   =====================  ========  =========  ===========  ============
   ``pix_*``, ``desc_*``  ``clk``   ``func``   333 ps       333 ps
   ``dec_*``, ``chk_*``   ``clk``   ``func``   417 ps       417 ps
   ``rc_*``               ``clk``   ``func``   292 ps       292 ps
   APB3 group             ``pclk``  ``func``   2.5 ns       2.5 ns
   Every other port       Its own   ``func``   292 ps       292 ps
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

10. Compact outline
===================

Release 1.1 is the same block, from the same RTL, netlist and tile, laid out in a smaller L (Skip Predictor
Specification, section 8.5). Its ports, modes, scan chains and rates are those of the sections above, and the
figures that differ are given here. Like release 1.0, it runs ``clk`` at 1.06 GHz (943 ps), with the ``func``
budgets below, which take the same shares of the period as those of section 5. The APB3 group and the ``shift`` mode
keep the budgets of section 5.

.. table:: Port budgets at 943 ps, releases 1.0 to 1.2

   =====================  ========  =========  ===========  ============
   Ports                  Clock     Mode       Input delay  Output delay
   =====================  ========  =========  ===========  ============
   ``pix_*``, ``desc_*``  ``clk``   ``func``   377 ps       377 ps
   ``dec_*``, ``chk_*``   ``clk``   ``func``   472 ps       472 ps
   ``rc_*``               ``clk``   ``func``   330 ps       330 ps
   Every other port       Its own   ``func``   330 ps       330 ps
   =====================  ========  =========  ===========  ============

The die is 365.904 x 375.840 um, a box of 137,521.4
um\ :sup:`2` against 173,528.6 um\ :sup:`2` in release 1.0, and the rate-control partition's notch is 146.448 x
187.920 um from (219.456, 187.920) um. Its layout is drawn below.

.. image:: images/skip_predictor_compact.png
   :width: 480

The pins keep their sides and layers, and stand at the places below, in die coordinates, with the same 72 nm
setback inside the notch edges as in section 6.

.. table:: Pins of the compact outline

   ==============================  =====  =====  ===========================================================
   Pins                            Count  Layer  Place (um)
   ==============================  =====  =====  ===========================================================
   West edge, all groups           296    M4     x = 0, y = 8.988 to 178.908 (``pclk`` at 8.988, ``clk`` at
                                                 54.492, ``scan_in[0]`` at 169.692)
   South edge, all groups          101    M5     y = 0, x = 4.380 to 167.580 (``scan_out[0]`` at 4.380,
                                                 ``dec_valid`` at 167.580)
   ``rc_scale``                    12     M5     notch's south edge, y = 187.806, x = 224.076 to 276.876
   Rate-control statistics         68     M4     notch's west edge, x = 219.342, y = 191.580 to 246.252
   ==============================  =====  =====  ===========================================================

The mesh is that of section 7, with the same straps, and the analysis takes the bump sites by the same rule:
VDD at (17.58 + 50 i, 17.58 + 50 j) um and VSS at (30.08 + 50 i, 30.08 + 50 j) um, each kept where its three feed
points lie inside the L. That gives 48 VDD sites and 40 VSS sites, against 60 and 48 in release 1.0.
``scripts/bump_sites.py`` derives them from the routed layout's M8 and M9 straps, checks that each feed point lies
on a strap of its own rail, and writes them for the sign-off configuration; the derivation reproduces release 1.0's
list exactly. A chip whose bumps stand elsewhere needs the drop analysed again with its own sites.

The figures below are those of the release 1.1 run: ``make signoff OUTLINE=compact`` and then ``make handoff
OUTLINE=compact`` in a fresh clone of commit d0e05c8 (Run record: the compact derivative of the top). The views of
section 2 are built by the same names into ``build/handoff_compact/``, the tile's being those of release 1.0.

.. table:: Sign-off of the compact top, release 1.1 run

   ==========================  ================================  ================================
   Figure                      Release 1.1, compact (d0e05c8)    Release 1.0 (52d066a)
   ==========================  ================================  ================================
   Setup, SS / TT / FF         +72.1 / +218.6 / +267.6 ps        +73.5 / +192.4 / +257.9 ps
   Hold, SS / TT / FF          +32.6 / +20.7 / +10.4 ps          +34.1 / +22.3 / +12.0 ps
   Flat timing, SS             +18.8 / +33.3 ps                  +18.8 / +33.3 ps
   Flat timing, FF             +261.3 / +11.3 ps                 +239.2 / +11.7 ps
   Static IR drop, VDD / VSS   1.50% / 1.50%                     1.57% / 1.68%
   Power, workload, TT         246.5 mW                          248.6 mW
   Port registers' clocks, SS  clk 22.3 ps, pclk 3.7 ps          clk 29.9 ps, pclk 3.4 ps
   ==========================  ================================  ================================

The clock trees of the compact top, from ``make skip_predictor.clock_report OUTLINE=compact`` in the same run, give
the insertion delays below, as in section 3.1. The earliest ``clk`` sink is ``u_tile_0``'s ``clk`` pin.

.. table:: Insertion delay of the compact top

   ========  ======  =========  ==============  =========  ===========
   Clock     Corner  Registers  Range (ps)      Mean (ps)  Spread (ps)
   ========  ======  =========  ==============  =========  ===========
   ``clk``   SS      5,197      260.7 to 495.8  476.6      235.0
   ``clk``   TT      5,197      192.5 to 364.8  347.7      172.3
   ``clk``   FF      5,197      153.5 to 290.3  274.0      136.8
   ``pclk``  SS      237        183.3 to 191.5  189.6      8.3
   ``pclk``  TT      237        132.6 to 138.6  136.9      6.1
   ``pclk``  FF      237        103.4 to 108.5  106.9      5.1
   ========  ======  =========  ==============  =========  ===========

The compact top's stand-alone SDC files are written and read back as in section 2. Each read back with the same
slack as the project's constraints on the same database, and the figures differ from sign-off's by the two
extractions only, as for the released layout. The tile's files are those of the released tile, with the figures of
section 2.

.. table:: Hand-off SDC of the compact top, func, setup / hold slack (ps)

   ======  ================================  ==============================
   Corner  Read back after extraction        Sign-off, d0e05c8
   ======  ================================  ==============================
   SS      +63.97 / +33.78                   +72.1 / +32.6
   TT      +210.43 / +21.85                  +218.6 / +20.7
   FF      +268.60 / +11.26                  +267.6 / +10.4
   ======  ================================  ==============================

The ``shift`` files read back with the same slack too (setup +528.32, +553.31 and +565.82 ps; hold as ``func``).
The difference that remains at FF is that the flow's extraction reads 0.9 ps more hold than sign-off's; a chip that
times the top with its own extraction should expect sign-off's figure rather than the file's.

11. Release 1.2: boundary flags
===============================

Release 1.2 is release 1.1, the compact top, with a functional ECO on its routed database (Skip Predictor
Specification, section 13). The decision record now carries ``frame_start`` in bit 15 and ``row_end`` in bit 22
(Skip Predictor Interface, section 7.1), both copied from the CTU's descriptor. For the receiver:

- ``frame_start`` is set on the first record of each frame and ``row_end`` on the last record of each CTU row, for
  descriptors that keep to the interface. In wavefront order up to three records of the trailing row follow the lead
  row's ``row_end``, and a row begins at its record of ``ctu_x`` = 0 (interface section 7.2).
- The first record after a core reset carries ``frame_start`` and ``frame_tag`` 0. A frame cut short by a core reset
  never issues ``frame_end``.
- A receiver of release 1.1 that ignores reserved bits sees no change. One that checks bits 15 and 22 for 0, or
  takes bits 15:8 as the row, must mask the new fields. ``ID`` is unchanged.

Everything else stays as in section 10: ports, pins, the LEF (byte for byte), clocks and their insertion delays,
scan chains and their lengths, modes, port budgets, power, IR drop and rates. The ECO adds two AO21 cells beside the
decision port registers of bits 15 and 22, near the south decision pins, moves no cell and reroutes 14 nets. The
views are built by ``make handoff ECO=boundary_flags`` into ``build/handoff_compact_boundary_flags/``. Against
release 1.1's, the netlist differs by the two cells and the registers' two D connections, and the Liberty models by
0.175 um\ :sup:`2` of area and by at most 0.74 ps in any table (Run record: the boundary flags ECO (1.2),
section 7).

The figures below are those of the release 1.2 run against the release 1.1 run.

.. table:: Release 1.2 against release 1.1

   ==============================  ============================  ============================
   Figure                          Release 1.1 (d0e05c8)         Release 1.2 (d29bc21)
   ==============================  ============================  ============================
   Setup, SS / TT / FF             +72.1 / +218.6 / +267.6 ps    +72.1 / +218.6 / +267.6 ps
   Hold, SS / TT / FF              +32.6 / +20.7 / +10.4 ps      +32.6 / +20.7 / +10.4 ps
   ``dec_data[15]``, SS            +174.5 ps setup               +174.5 ps setup
   ``dec_data[22]``, SS            +135.5 ps setup               +134.8 ps setup
   Power, workload, TT             246.5 mW                      246.5 mW
   Static IR drop, VDD / VSS       1.502% / 1.499%               1.502% / 1.499%
   Cells added / rerouted nets     -                             2 / 14
   ==============================  ============================  ============================

The port figures are by ``make eco.port_slack ECO=boundary_flags`` on both databases, the others by sign-off. The
stand-alone SDC files of release 1.2 read back with the same slack, the same timed endpoints per clock (16,535 setup
and 16,532 hold endpoints of ``clk``, 509 and 506 of ``pclk``) and the same 32 unconstrained endpoints, all of them
inputs that the interface ignores.

12. Release 1.3: the 1.2 GHz grade
==================================

Release 1.3 runs the function of release 1.2 at 1.2 GHz (section 3) in the outline, pins, power grid and bump sites of
release 1.1 (Skip Predictor Specification, section 14). For the chip, the differences from release 1.2 are the clock,
the port budgets, the power and the timing views. The ports, the record format, the register map, the scan chains'
structure and the modes stay. The latency stays 14 cycles from the last reference-row read to the decision write, the
tile's ``res_valid`` still comes seven cycles after ``op_ctu_last`` at its pins, and a CTU still takes 1,024 cycles of
search, so at 1.2 GHz the block searches 1.17 M CTUs per second alone and 1.156 M with one row-start preload in 40
CTUs (1,038.4 cycles per CTU).

The port budgets keep their share of the period and are those of section 5.

The clock trees of the routed top give the insertion delays below (``make skip_predictor.clock_report`` in the
release 1.3 run). The port registers' arrivals are held within 41.7 ps of their mean, 5% of the period; sign-off
read 16.0 ps for ``clk`` and 2.4 ps for ``pclk`` at SS. The tile's 3,444 registers sit 196.9 to 207.5 ps behind its
``clk`` pin at SS (mean 202.0 ps), 137.1 to 147.6 ps at TT and 104.5 to 114.8 ps at FF, and its timing models carry
that tree in every arc.

.. table:: Insertion delay of the top at 1.2 GHz

   ========  ======  =========  ==============  =========  ===========
   Clock     Corner  Registers  Range (ps)      Mean (ps)  Spread (ps)
   ========  ======  =========  ==============  =========  ===========
   ``clk``   SS      5,219      329.1 to 554.6  533.7      225.5
   ``clk``   TT      5,219      238.3 to 401.2  381.3      162.9
   ``clk``   FF      5,219      186.7 to 317.4  295.3      130.7
   ``pclk``  SS      237        145.3 to 150.5  149.2      5.2
   ``pclk``  TT      237        101.6 to 105.8  104.6      4.2
   ``pclk``  FF      237        76.6 to 80.8    79.6       4.2
   ========  ======  =========  ==============  =========  ===========

The SRAMs count 4.53 mW for each window bank, 3.40 mW for the block buffer and 1.70 mW for the decision buffer at
this clock. The sign-off power and IR-drop analyses gave the figures below, on the workload run at TT. As before, the
SRAMs' share rests on their views and these figures, so the top's power and drop are estimates.

.. table:: Power and static IR drop at 1.2 GHz

   ========================  ============  ==================
   Figure                    ``sad_tile``  ``skip_predictor``
   ========================  ============  ==================
   Power, workload, TT       12.87 mW      282.9 mW
   IR drop, VDD              0.285%        1.730%
   IR drop, VSS              0.337%        1.726%
   Limit                     1%            2%
   ========================  ============  ==================

``make handoff`` builds the views of the grade into ``build/handoff/``, with the same files as section 2: GDS, LEF,
Liberty at SS, TT and FF (one corner a session), netlists, SPEF, the SDC of each mode and corner with its
read-back, and the loop report. Both LEF files are byte for byte those of release 1.2, so the tile's and the top's
outlines and pins are unchanged. The stand-alone SDC files read back with the same slack and the same timed
endpoints as the layout's own constraints: 16,579 setup and 16,576 hold endpoints of ``clk``, 509 and 506 of
``pclk``, and the same 32 unconstrained endpoints, all inputs that the interface ignores. The Liberty models carry
the 833 ps timing, and a chip that used release 1.2's models must take the new ones.

13. Release 1.5: power recovery and the status crossing
=======================================================

Release 1.5 recovers power, clock insertion delay and hold repair cells of release 1.3 with the same function,
ports, pins, outlines, budgets at the top's ports and limits (Skip Predictor Specification, section 15), and repairs
the status crossing. Release 1.4 carried the same recovery but was not signed off. For the chip, the differences from
release 1.3 are these.

- Status after a register file reset. The status registers read 0 until a status that the core sent after the reset
  arrives, at most 20 ``pclk`` cycles after the register file leaves reset (Skip Predictor Interface, section 2.2).
  Releases 1.0 to 1.4 showed the core's status from before the reset for 5 to 10 ``pclk`` cycles instead.
- Timing models. Both levels' models change with the trees and must be taken from ``make handoff`` of release 1.5.
- Insertion delay. The top's ``clk`` reaches its 5,219 registers at a mean of 386.0 ps at SS (220.3 to 406.2 ps),
  302.0 ps at TT and 257.8 ps at FF, against 533.7, 381.3 and 295.3 ps in release 1.3. ``pclk`` reaches its 238
  registers at 96.6 to 103.0 ps at SS (mean 101.5 ps), 74.7 ps at TT and 60.7 ps at FF. The tile's 3,444 registers
  sit 150.9 to 166.7 ps behind its ``clk`` pin at SS (mean 157.0 ps), 119.6 ps at TT and 100.4 ps at FF, against
  202.0, 142.2 and 109.4 ps.
- Power. The workload at TT draws 264.8 mW at the top and 12.41 mW in each tile, against 282.9 and 12.87 mW. The
  SRAMs' clocks stop in the cycles in which they are not enabled, so the SRAMs' share falls most; it rests on their
  typical-only views and is an estimate. The static IR drop is 1.67% on VDD and 1.75% on VSS at the top and 0.32% and
  0.34% in the tile.
- Tile inputs. The tile takes each functional input as changing no earlier than 10 ps after its registers' mean
  clock arrival. In the release run the top delivered at least 17.8 ps (``u_tile_5``) at FF.
- Scan. Each SRAM's gate has its test enable on ``scan_en``, so the shift mode clocks the SRAMs as in release 1.3.

14. Source of the figures
=========================

Every figure of sections 1 to 9 comes from release 1.0's release run: ``make signoff`` and then ``make handoff`` in a
fresh clone of commit 52d066a (Run record: closure of both levels), except the hand-off SDC figures of section 2,
which come from ``make handoff_sdc`` on the released layout rebuilt at commit 0135635, whose stages gave the figures
of release 1.0 again. ``make signoff`` and ``make handoff`` in a fresh clone of commit 7528864 gave the same sign-off
figures and the same hand-off SDC figures. The rates of section 9 are the sign-off bench figures of the release run;
the release 1.1 run gave the same rates. The figures of section 10 come from the release 1.1 run: ``make signoff
OUTLINE=compact`` and then ``make handoff OUTLINE=compact`` in a fresh clone of commit d0e05c8 (Run record: the
compact derivative of the top). The figures of section 11 come from the release 1.2 run: ``make signoff
ECO=boundary_flags`` and then ``make handoff ECO=boundary_flags`` in a fresh clone of commit d29bc21 (Run record: the
boundary flags ECO (1.2)). The figures of section 12 come from the release 1.3 run: ``make signoff`` in a fresh clone
of commit f73b4d4 and then ``make handoff`` in the same clone at commit e367220 (Run record: the 1.2 GHz grade). The
figures of section 13 come from the release 1.5 run: ``make signoff`` in a fresh clone of commit e316c6b and again
in the same clone at commit 6d7ec1e, then ``make handoff`` there (Run record: the status crossing repair (release
1.5)). Apart from the clock and port budgets of sections 1, 3 and 5, which are those of releases 1.3 to 1.5, sections 1 to 11 describe releases 1.0 to 1.2, whose commits build them (Skip Predictor Releases).

15. Open items
==============

The sign-off status of both levels, and the one target that is missed (the top's starting utilization), are given in
the README.
