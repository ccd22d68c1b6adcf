=============================
Skip Predictor Interface
=============================

The skip predictor (``skip_predictor``) searches each CTU of an encode pipe at quarter resolution and issues one
64-bit decision record per CTU to the full-resolution search. This document specifies what is seen at its ports and
registers, fully enough to verify the block from it. Sizes are given for ``CANDIDATES`` = C = 10, the value set from
the first synthesis. Where a size follows C, the formula is given as well.

1. Ports
========

The ports are grouped by interface in the table below. The APB3 group and ``scan_in[16]``/``scan_out[16]`` belong to
``pclk``, ``rst_n`` and ``presetn`` are asynchronous, and every other port is synchronous to ``clk``.

.. table:: Ports

   ======================  =====  =====  ====================================================
   Port                    Dir    Width  Function
   ======================  =====  =====  ====================================================
   ``clk``                 in     1      Core clock, 833 ps (943 ps before release 1.3)
   ``rst_n``               in     1      Core reset, asynchronous, active low
   ``pclk``                in     1      Configuration clock, 5 ns, asynchronous to ``clk``
   ``presetn``             in     1      Register file reset, asynchronous, active low
   ``pix_tdata``           in     128    Pixel stream data, 16 pixels of 8 bits
   ``pix_tvalid``          in     1      Pixel stream valid
   ``pix_tready``          out    1      Pixel stream ready
   ``pix_tlast``           in     1      Last beat of a CTU's data
   ``desc_data``           in     64     CTU descriptor (section 4)
   ``desc_valid``          in     1      Descriptor valid
   ``desc_ready``          out    1      Descriptor ready
   ``dec_data``            out    64     Decision record (section 7)
   ``dec_valid``           out    1      Decision valid
   ``dec_ready``           in     1      Decision ready
   ``chk_data``            in     16     Check result (section 8)
   ``chk_valid``           in     1      Check result valid
   ``chk_ready``           out    1      Check result ready
   ``rc_scale``            in     12     Threshold scale from rate control, unsigned 4.8
   ``rc_frame_start``      out    1      Pulse in the cycle that samples ``rc_scale``
   ``rc_stat_valid``       out    1      Pulse when a frame has been evaluated
   ``rc_stat_tag``         out    2      Frame tag of the evaluated frame
   ``rc_stat_skips``       out    16     Predicted skips issued in that frame
   ``rc_stat_checks``      out    16     Checks issued in that frame
   ``rc_stat_misses``      out    16     Check results with a miss in that frame
   ``rc_stat_threshold``   out    16     Pending skip threshold after the evaluation
   ``paddr``               in     8      APB3 address (byte address)
   ``psel``                in     1      APB3 select
   ``penable``             in     1      APB3 enable
   ``pwrite``              in     1      APB3 write
   ``pwdata``              in     32     APB3 write data
   ``prdata``              out    32     APB3 read data
   ``pready``              out    1      APB3 ready
   ``pslverr``             out    1      APB3 error
   ``scan_en``             in     1      Scan enable, both clocks
   ``scan_in``             in     17     Scan chain inputs
   ``scan_out``            out    17     Scan chain outputs
   ======================  =====  =====  ====================================================

The valid/ready interfaces follow the AXI4-Stream rules. A transfer takes place in a cycle in which both valid and
ready are high. A source that has raised valid holds it and its data until the transfer. The block holds
``dec_valid`` and ``dec_data`` in the same way. A ready may be raised or dropped at any time.

2. Clocks and resets
====================

2.1 Clocks
----------

``clk`` runs the whole core: intake, buffers, search, reduction, classification, scheduling and threshold control.
``pclk`` runs only the APB3 register file. The two clocks have no fixed phase. Configuration crosses from ``pclk`` to
``clk`` and status from ``clk`` to ``pclk`` by four-phase handshakes with two-stage synchronizers.

In the ``shift`` mode both clocks run at 100 MHz and ``scan_en`` is high. The ``func`` mode runs both at speed with
``scan_en`` low.

2.2 Resets
----------

``rst_n`` and ``presetn`` are asserted asynchronously and each passes a two-stage synchronizer in its own domain,
after which the logic is reset synchronously. A reset must be held low for at least four cycles of its clock, with the
clock running. The internal reset ends on the third rising edge after the pin rises. The outputs that a reset holds
low fall on the third rising edge of its clock after the pin falls, so a transfer can still complete on the first
two, and ``chk_ready`` and ``pready`` rise on the third rising edge after the pin rises.

No port accepts a transfer while the logic behind it is in reset. ``pix_tready``, ``desc_ready``, ``chk_ready`` and
``dec_valid`` are low while the core is in reset, and ``pready`` is low while the register file is in reset. A
transfer offered in the first cycle after a reset pin rises is therefore held by the source (or, on APB3, extended by
wait states) until the logic behind the port has left reset, and then completes normally.

The table below gives what a reset of one domain alone does.

.. table:: Reset of one domain

   ==============  ==================================================================================================
   Reset           Effect
   ==============  ==================================================================================================
   ``rst_n``       The core drops every CTU in progress, the window and block buffers' contents, the stored and
                   unissued decisions and all frame and check counts. An untaken ``dec_valid`` falls. The frame tag
                   restarts at 0. The register file keeps its values. Both handshake crossings restart. After the
                   reset the core takes a complete copy of the configuration over the crossing, loads
                   ``SKIP_THRESHOLD`` as both the active and the pending skip threshold, and only then raises
                   ``desc_ready``. The first descriptor after the reset must start a frame.
   ``presetn``     The register file returns to its reset values. A write completed less than 20 ``pclk``
                   cycles before ``presetn`` falls may be lost. The core keeps running. The reset values cross to
                   the core and take effect as if every register had been written, including ``SKIP_THRESHOLD``.
                   A frame that starts while the register file is in reset keeps the configuration last received,
                   one that starts less than 20 ``pclk`` cycles after it leaves reset may keep it, and every frame
                   start after that takes the reset values. The status registers read 0 until a status that the
                   core sent after the reset arrives, at most 20 ``pclk`` cycles after the register file leaves
                   reset.
   ==============  ==================================================================================================

A check result for a decision issued before a core reset must not be returned after it, because its frame tag can no
longer be told apart from those of new frames.

3. Search geometry
==================

A CTU is a block of 16 x 16 pixels at quarter resolution. The search evaluates 12C horizontal offsets
(dx = -6C .. 6C-1, so -60 .. 59) and 64 vertical offsets (dy = -32 .. 31) around the search centre. The window
of a CTU holds ``WINDOW_COLUMNS`` columns of 16 pixels (9 at C = 10, the smallest number that covers 12C + 15
pixels) by 80 rows. Window pixel (u, v) is the picture pixel at (16x + ox - 6C + u, 16y + oy - 32 + v), where (x, y) is the
CTU position and (ox, oy) is the row's centre offset. The source supplies pixels outside the picture by its own
padding rule.

The SAD of the candidate (dx, dy) over a pixel region is the sum of the absolute differences between the block pixels
cur(i, j) and the window pixels win(i + dx + 6C, j + dy + 32). SADs are unsigned. The four 8 x 8 quadrants are q0
(rows 0-7, columns 0-7), q1 (rows 0-7, columns 8-15), q2 (rows 8-15, columns 0-7) and q3 (rows 8-15, columns 8-15).
A quadrant SAD fits 14 bits and the whole SAD 16 bits.

The best whole SAD and the best SAD of each quadrant are minima over all 12C x 64 candidates. Among equal SADs the
candidate with the lowest dy wins, and among those the one with the lowest dx.

3.1 Vectors and rounding
------------------------

The predictor components in the descriptor are signed full-resolution pixels. A full-resolution value v becomes the
quarter-resolution value q(v) = floor((v + 2) / 4), an arithmetic shift right by 2 of v + 2. Halves therefore round
towards plus infinity for both components and both signs, as the examples below show. The stream's source must use
the same rule when it places the window.

.. table:: Rounding examples

   ======  ======  ======  ======  ======  ======
   v       -6      -2      2       6       -7
   q(v)    -1      0       1       2       -2
   ======  ======  ======  ======  ======  ======

At a row start the row's centre offset becomes (ox, oy) = (q(pred_x), q(pred_y)) of that CTU's descriptor. Every
other CTU of the row keeps it. For each CTU the predictor's offset in the search is d = (q(pred_x) - ox,
q(pred_y) - oy). The predictor is valid when -6C <= d.x <= 6C-1 and -32 <= d.y <= 31, and its SADs are then those of
candidate d. The best vector in the decision record is relative to the search centre. The vector relative to the CTU
is (ox + dx, oy + dy).

4. CTU descriptor
=================

Each CTU is announced by one descriptor, in raster order within a frame. Its fields are given below. Reserved bits
are ignored.

.. table:: Descriptor ``desc_data``

   ========  ===============  ===========================================================================
   Bits      Field            Meaning
   ========  ===============  ===========================================================================
   6:0       ``ctu_x``        CTU column, 0 .. 127
   14:8      ``ctu_y``        CTU row, 0 .. 127
   16        ``frame_start``  First CTU of a frame (row_start is then also set)
   17        ``row_start``    First CTU of a row: the window is recentred and fully loaded
   18        ``last_row``     The CTU lies in the frame's last row
   19        ``row_end``      Last CTU of its row
   47:32     ``pred_x``       Predictor, horizontal, signed full-resolution pixels
   63:48     ``pred_y``       Predictor, vertical, signed full-resolution pixels
   ========  ===============  ===========================================================================

Every row of a frame has the same number of CTUs W (1 to 128), with ``ctu_x`` running 0 .. W-1, and ``ctu_y`` runs
from 0. The block does not check these rules. A frame may have any number of rows, odd numbers and a single row
included.

5. Pixel stream
===============

The stream carries, for each descriptor in turn, the window columns that the CTU needs and then its block. A beat is
one row of 16 pixels, pixel i (left to right) in ``pix_tdata[8i+7:8i]``. The beats of a CTU are accepted only after
its descriptor has been accepted, and the next descriptor is accepted only after the last beat of the previous one.

.. table:: Beats of one CTU

   ===================  ===============================  ===================
   CTU                  Beats                            Count at C = 10
   ===================  ===============================  ===================
   Row start            All 9 window columns, left to    9 x 80 + 16 = 736
                        right, then the block
   Any other            The new rightmost column, then   80 + 16 = 96
                        the block
   ===================  ===============================  ===================

A column is 80 beats, window rows 0 to 79 from the top. Row 79 is stored but never read. The block is 16 beats,
block rows 0 to 15. ``pix_tlast`` is high on the last block beat of each CTU and low elsewhere. The block counts
beats from the descriptor and does not check ``pix_tlast``.

``pix_tready`` is low while no bank is free for the next column, while both block slots are full, and between a CTU's
last beat and the acceptance of the next descriptor. With the stream offered at full rate, consecutive CTUs of a row
are searched back to back, one every 1,024 cycles. With ``dec_ready`` high a record's ``dec_valid`` rises 1,041 cycles
after the first row read of its search, 18 cycles after the read of its last reference row. A CTU whose last beat is
accepted, or whose entry's previous record is taken, near the end of the previous search can start later, by the rule
of Skip Predictor Specification, section 4. With ``dec_ready`` high its record then leaves later by the same number of
cycles. The window buffer has ``WINDOW_BANKS`` banks, 11 at C = 10, of which two refill while nine are read. At a row
start the first two columns load into the refilling banks while the previous row's last CTU is still searched, and the
remaining 7 columns and the block (576 beats) load after it.

6. Search results and classification
====================================

For each CTU the block finds the best whole SAD with its vector, the best SAD of each quadrant, and the four quadrant
SADs of the predictor when it is valid. Each quadrant q then gets a 2-bit class from two scaled thresholds, where Ts
is the active skip threshold, Tp the split threshold and S the frame's ``rc_scale``.

   scaled(T) = min(65535, (T x S + 128) >> 8)

.. table:: Quadrant classes

   =====  ==========================================================================
   Class  Condition, the first that holds
   =====  ==========================================================================
   0      The predictor is valid and its SAD of quadrant q is below scaled(Ts)
   1      The best SAD of quadrant q is below scaled(Ts)
   2      The best SAD of quadrant q is below scaled(Tp)
   3      Otherwise
   =====  ==========================================================================

A CTU is a predicted skip when all four quadrants are class 0.

7. Decision port
================

7.1 Decision record
-------------------

One record is issued for every CTU. Its fields are given below, each with the release that introduced it. Reserved
bits (7, 23, 39, 46 and 47) are 0.

.. table:: Decision record ``dec_data``

   =====  ===============  =====================================================================  =======
   Bits   Field            Meaning                                                                Release
   =====  ===============  =====================================================================  =======
   6:0    ``ctu_x``        CTU column, from the descriptor                                        1.0
   14:8   ``ctu_y``        CTU row, from the descriptor                                           1.0
   15     ``frame_start``  First record of the frame (the CTU whose descriptor starts the frame)  1.2
   16     ``check``        The predicted skip is issued as a check (``skip`` is then also set)    1.0
   17     ``skip``         Predicted skip: all four quadrants are class 0                         1.0
   18     ``pred_valid``   The predictor lay inside the search range                              1.0
   19     ``frame_end``    Last record of the frame (last CTU of the last row)                    1.0
   21:20  ``frame_tag``    Frame count modulo 4, 0 for the first frame after a core reset         1.0
   22     ``row_end``      Last record of its CTU row (the descriptor's ``row_end``)              1.2
   31:24  ``class``        Class of quadrant q in bits 25+2q : 24+2q                              1.0
   38:32  ``best_dx``      Horizontal offset of the best whole SAD, two's complement              1.0
   45:40  ``best_dy``      Vertical offset of the best whole SAD, two's complement                1.0
   63:48  ``best_sad``     Best whole SAD                                                         1.0
   =====  ===============  =====================================================================  =======

In wavefront order the rows of a pair interleave, so ``frame_start`` and ``row_end`` let the receiver find where a
frame begins and where each of its rows ends without counting records against the frame's width. A row begins with
its record of ``ctu_x`` = 0, and after the lead row's ``row_end`` up to three records of the trailing row still follow
(section 7.2). Both flags are the descriptor's own ``frame_start`` and ``row_end``, which the block carries and does
not check, so for descriptors that keep to section 4 ``frame_start`` is set on exactly one record of each frame, the
first one issued, and ``row_end`` on exactly one record of each row, the last one issued. In a frame of one row the
record of the row's last CTU has both ``row_end`` and ``frame_end`` set, and in a frame of one CTU the single record
has all three flags set.

The first record after a core reset belongs to the first CTU of a frame (section 2.2), so its ``frame_start`` is set
and its ``frame_tag`` is 0. A frame that a core reset cut short never issues its ``frame_end``. A register file reset
alone does not change the records.

In releases 1.0 and 1.1 bits 15 and 22 were reserved and 0. A receiver of those releases that ignores reserved bits
sees no change. A receiver that checks them for 0, or reads bits 15:8 as the row, must take the new fields out first.
``ID`` is unchanged, so software cannot tell release 1.2 from the earlier ones by the register map.

7.2 Issue order
---------------

Decisions are written into a buffer of two CTU rows, at entry 128 x (y mod 2) + x, and issued in wavefront order.
Rows are issued in pairs (y, y+1) with y even. For a pair, step k = 0, 1, ..., W+1 issues (k, y) if k < W, then
(k-2, y+1) if 2 <= k and k-2 < W. The even row thus leads and the odd row trails it by two CTUs: (x, y) is followed
by (x-2, y+1). A row that is the frame's last and has an even y (a frame with an odd number of rows) is issued
alone, in order. Each record is issued once it has been written and every record before it has been issued. A
record that is already written when the record before it is taken has ``dec_valid`` high at most 10 cycles after
that transfer. The CTUs of a frame never overtake those of an earlier frame.

For a frame five CTUs wide the first pair is issued as (0,0) (1,0) (2,0) (0,1) (3,0) (1,1) (4,0) (2,1) (3,1) (4,1),
with ``row_end`` on (4,0) and (4,1). In general the records (W-3, y+1) to (W-1, y+1) come after the ``row_end`` of
row y, fewer where W is below 3.

A CTU is searched only when its entry is free, that is when the record that last used the entry has been issued.
Back-pressure on ``dec_ready`` can therefore stall the search, but never loses a record.

7.3 Checks
----------

Predicted skips are counted in issue order from the first record of each frame. The N-th, 2N-th, 3N-th and so on
predicted skip of each frame is issued as a check, with ``check`` set. N is the ``CHECK_INTERVAL`` in force at the
frame's start (8 to 64). For each check the receiver returns one check result.

8. Check port
=============

The check result carries the outcome of the full search of one check, with the frame tag of its decision. Bits 15:3
are ignored. ``chk_ready`` is high whenever the core is out of reset, so a result is never refused.

.. table:: Check result ``chk_data``

   ========  ===============  ===========================================================
   Bits      Field            Meaning
   ========  ===============  ===========================================================
   0         ``miss``         The full search did not confirm the skip
   2:1       ``frame_tag``    Frame tag of the decision
   ========  ===============  ===========================================================

Results may return in any order and at any time after their decision was issued, also after later frames have
started. A result whose frame tag has no outstanding check is dropped. A check whose record is taken in the cycle of
the result's transfer counts as outstanding.

9. Frames and threshold adaptation
==================================

9.1 Frame start
---------------

A frame starts when the search of its first CTU (``frame_start`` set) is granted. The search of that CTU is held
until the frame two before it has been evaluated, which bounds the outstanding frames to two. In the cycle after the
grant, in which ``rc_frame_start`` is high, the block:

- applies the configuration last received from the register file (section 11);
- loads the pending skip threshold into the active one, after first replacing the pending threshold with
  ``SKIP_THRESHOLD`` if that register was written (or reset) since the previous frame start;
- samples ``rc_scale`` and pulses ``rc_frame_start``;
- increments the frame tag (modulo 4).

Every evaluation whose ``rc_stat_valid`` pulse comes in the same cycle as ``rc_frame_start`` or earlier is included
in the threshold loaded. The active skip threshold, the split threshold, the scale, the check interval, the miss limit
and the ceiling then hold for every CTU of the frame, also for its CTUs that are classified, issued or evaluated after
the next frame has started.

9.2 Evaluation
--------------

Each frame is evaluated exactly once, in the first cycle in which all three of the following hold: its
``frame_end`` record has been issued, none of its checks is outstanding, and the frame before it has been
evaluated. A frame that issued no check is thus evaluated when its last record is issued, and counts as having no
misses. With M the frame's misses, L the frame's ``MISS_LIMIT`` and T the pending threshold:

- if M > L, T becomes T - (T >> 4), the quotient truncated;
- if M = 0, T becomes min(the frame's ``THRESHOLD_CEILING``, T + ceil(T / 64)), computed in 17 bits, so that a threshold
  of 1 to 63 still rises by 1, a threshold of 0 stays 0 and a threshold of 65,535 does not wrap;
- otherwise T is unchanged.

Adjustments are thus applied in frame order to the pending threshold. A frame that started before a software write
of ``SKIP_THRESHOLD`` took effect is still evaluated and reported, but leaves the pending threshold unchanged. At each
evaluation ``rc_stat_valid`` pulses for one cycle with the frame's tag, counts and the resulting pending threshold.
The ``rc_stat_*`` data hold their values until the next pulse. Counts saturate at 65,535.

10. Rate-control port
=====================

``rc_scale`` is an unsigned 4.8 number (0x100 is 1.0). It is sampled only in the cycle in which ``rc_frame_start``
is high, and must be stable in that cycle. Rate control may change it at any other time, and the new value is used
from the next frame start. The statistics outputs are described in section 9.2. All ``rc_*`` outputs come from
registers and are low during a core reset.

11. Register map
================

The APB3 slave has no wait states once out of reset. ``paddr[1:0]`` is ignored. An access to an unmapped address,
and a write to a read-only register, completes with ``pslverr`` high and changes nothing. Unused bits read 0. The
registers are listed below.

.. table:: Registers

   ======  =====================  ====  ============  ==========================================================
   Offset  Name                   Type  Reset         Function
   ======  =====================  ====  ============  ==========================================================
   0x00    ``ID``                 RO    0x0001_0B0A   [7:0] CANDIDATES, [15:8] window banks, [31:16] map version 1
   0x04    ``SKIP_THRESHOLD``     RW    0x0000_0400   [15:0] skip threshold, loaded at the next frame start
   0x08    ``SPLIT_THRESHOLD``    RW    0x0000_1000   [15:0] split threshold
   0x0C    ``THRESHOLD_CEILING``  RW    0x0000_2000   [15:0] ceiling of the raised skip threshold
   0x10    ``MISS_LIMIT``         RW    0x0000_0002   [15:0] misses above which the threshold is lowered
   0x14    ``CHECK_INTERVAL``     RW    0x0000_0010   [6:0] N, 8 to 64; a write of any other 32-bit value
                                                      completes with ``pslverr`` and changes nothing
   0x18    ``THRESHOLD_STATUS``   RO    0x0000_0000   [15:0] active skip threshold, [31:16] pending skip threshold
   0x1C    ``FRAME_STATUS``       RO    0x0000_0000   [15:0] frames evaluated since the core reset (wrapping),
                                                      [17:16] tag of the last evaluated frame, [31] core configured
   ======  =====================  ====  ============  ==========================================================

The read-write registers take effect at the first frame start that comes at least 20 ``pclk`` cycles after the
write's access phase. At a frame start closer to the write, the write may take effect at that frame or the next;
the order is free. The read-write registers reach the core as one copy, so a frame start that takes a write also
takes every write before it. Two writes of one register before a frame start leave the second. The status registers
show the core's state at most 20 ``pclk`` cycles late. While the core is in reset, and until it has taken its copy of
the configuration, they keep the last status received. A status from after the reset arrives at most 20 ``pclk``
cycles after ``rst_n`` rises.

12. Scan
========

Every register is on a scan chain. Chains 0 to 15 hold ``clk`` registers, each with three tile chains and some of the
top's own registers. Chain 16 holds the register file's ``pclk`` registers alone, so no chain crosses clocks.
``scan_in[k]`` feeds chain k and ``scan_out[k]`` ends it. In the ``func`` mode ``scan_out`` carries no defined value.
``scan_en`` is not registered anywhere: it reaches every scan flip-flop and the test enable of every clock gate through
a buffer tree.

13. Where requests meet
=======================

The cases in which two requests can meet on one address or resource are listed below with their outcome.

.. table:: Meeting requests

   ===========================================  =========================================================================
   Case                                         Outcome
   ===========================================  =========================================================================
   A window bank read and its refill            Never in one bank: the refilling bank is outside the read set, and a
                                                bank leaves the read set only after the last read of the CTU that used
                                                it. A column beat with no free bank waits (``pix_tready`` low).
   A block buffer read and write                Reads use the first cycle of each pair of rows and writes the second,
                                                so they never meet. A row pair waits at most one cycle for its slot.
   A decision write and an issue read           The write wins. The read is made in the next cycle, which delays the
   of the decision buffer in one cycle          issue by one cycle and loses nothing.
   An APB write during a frame                  The frame keeps its configuration. The write takes effect at a later
                                                frame start as section 11 states.
   Two writes of ``SKIP_THRESHOLD`` and a       The last write before the frame start replaces the pending threshold.
   pending adjustment                           Adjustments of frames that started earlier leave it unchanged.
   A check result and the frame start or        The result is counted first. A frame start or evaluation that waited
   evaluation that it releases                  for it happens in a later cycle.
   An evaluation and a frame start in one       The evaluation is included in the threshold that the frame start
   cycle                                        loads (section 9.1).
   A check issued and a check result of the     Both are counted, and the outstanding count is unchanged.
   same frame in one cycle
   A change of ``rc_scale`` and a frame start   The value in the ``rc_frame_start`` cycle is used for the new frame.
   A descriptor and beats of the previous CTU   The descriptor waits until the previous CTU's last beat.
   ===========================================  =========================================================================

14. SAD tile
============

The tile ``sad_tile`` is placed twelve times. Tile t evaluates the candidates dx = -6C + Ct .. -6C + Ct + C-1 of every
round, and receives window pixels Ct .. Ct + C+14 of each row and the block row. Its ports are listed below. Every
input but ``clk`` and ``scan_en`` is registered at the tile's edge and every output comes from a register.
``op_valid`` also enables the clock gate of the operand input registers (``op_ref`` and ``op_cur``), and together
with ``op_ctu_first`` the gate of the predictor sample.

.. table:: Tile ports

   ======================  =====  ========  ===============================================================
   Port                    Dir    Width     Function
   ======================  =====  ========  ===============================================================
   ``clk``                 in     1         Core clock
   ``rst_n``               in     1         Synchronized core reset, active low
   ``op_valid``            in     1         An operand row is present
   ``op_row_first``        in     1         Row 0 of a round
   ``op_row_last``         in     1         Row 15 of a round
   ``op_ctu_first``        in     1         Row 0 of round 0
   ``op_ctu_last``         in     1         Row 15 of round 63
   ``op_ref``              in     8(C+15)   Window pixels of the slice, pixel i at [8i+7:8i]
   ``op_cur``              in     128       Block row, pixel i at [8i+7:8i]
   ``pred_valid``          in     1         The tile holds the predictor, sampled with ``op_ctu_first``
   ``pred_candidate``      in     4         Predictor candidate 0 .. C-1
   ``pred_round``          in     6         Predictor round 0 .. 63 (dy + 32)
   ``res_valid``           out    1         Results present, one cycle, 7 cycles after the last row
   ``res_best_sad``        out    16        Best whole SAD
   ``res_best_candidate``  out    4         Its candidate
   ``res_best_round``      out    6         Its round
   ``res_quad_sad``        out    56        Best quadrant SADs, quadrant q at [14q+13:14q]
   ``res_quad_candidate``  out    16        Their candidates, [4q+3:4q]
   ``res_quad_round``      out    24        Their rounds, [6q+5:6q]
   ``res_pred_valid``      out    1         The predictor was in this tile
   ``res_pred_sad``        out    56        The predictor's quadrant SADs, [14q+13:14q]
   ``scan_en``             in     1         Scan enable
   ``scan_in``             in     4         Scan chain inputs
   ``scan_out``            out    4         Scan chain outputs
   ======================  =====  ========  ===============================================================

The row markers ``op_row_first``, ``op_row_last``, ``op_ctu_first`` and ``op_ctu_last`` have a meaning only in a
cycle in which ``op_valid`` is high, and the tile ignores them in every other cycle, whatever their value.

Within a tile the lowest candidate wins an equal SAD, and a running best changes only on a strictly smaller SAD.
