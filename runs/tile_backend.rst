==================================================
Run record: tile back end and its sign-off
==================================================

1. Purpose
==========

These runs take the SAD tile from its clock tree stage through hold repair, global and detailed routing, fill, GDS
and the views for the top, and hold the result to the sign-off command. The tile is 16,669 cells after synthesis at
C = 10 and 19,756 after the back end.

2. Stages
=========

Each stage reads the database of the one before and writes its own. The stages and their wall times on 8 threads
(``make sad_tile.backend``, commit fb72d40) are listed below.

.. table:: Back-end stages of the tile

   ===================  ===============================  ==========  ===============================================
   Stage                Script                           Time        Result
   ===================  ===============================  ==========  ===============================================
   Hold repair          ``flow/hold.tcl``                7 s         533 port buffers, 1,117 hold buffers
   Global route         ``flow/global_route.tcl``        15 s        no gcell edge over its adjusted capacity
   Detailed route       ``flow/detailed_route.tcl``      8 to 11 s   0 violations after repair on extracted wires
   Fill and final DEF   ``flow/finish.tcl``              5 s         61,732 fillers, rows full, check_drc clean
   GDS                  ``flow/gds.py``                  25 s        157 cells under the top, all with a layout
   Views                ``flow/views.tcl``, per corner   3 to 4 s    LEF and Liberty at SS, TT and FF
   Sign-off             ``signoff run``, 8 jobs          13.5 min    whole run
   ===================  ===============================  ==========  ===============================================

3. Layer adjustments
====================

The global router's capacity adjustments were judged at global route, on the hold-repaired database of commit
70158c9, by the gcell edges left over their adjusted capacity. The trials are listed below.

.. table:: Global route against layer adjustments

   ====  ====  ====  ====  =================  ===========================
   M2    M3    M4    M5    Edges over         Tightest area (router fill)
   ====  ====  ====  ====  =================  ===========================
   0.60  0.40  0.30  0.30  39                 92 %
   0.50  0.30  0.25  0.25  4                  96 %
   0.40  0.25  0.25  0.25  2                  96 %
   0.35  0.30  0.30  0.30  4                  95 %
   0.30  0.30  0.30  0.25  2                  95 %
   0.25  0.25  0.25  0.25  0                  95 %
   ====  ====  ====  ====  =================  ===========================

A quarter on every layer was the only setting without an edge over its capacity, and it was kept. More iterations
(``-congestion_iterations 100``) did not clear the others, since the router stops when a round gains nothing. The
stage now fails on any such edge in its final route. Detailed routing then ended clean in every run. In the first,
1,119 violations after the first pass fell to none after the sixth.

4. First sign-off run
=====================

The first whole run (commit 70158c9, ``--out build/signoff/sad_tile_full``) failed on one electrical item and on the
missing record. The report's lines were:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 103 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: op_valid, scan_out[1], scan_out[3]
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sad_tile: run once with --record, and commit it
   SIGNOFF FAIL sad_tile (not signed off): 25 passed; failed: electrical, record

Repair had buffered most ports on its own account, but ``op_valid`` still drove the operand clock gate's enable and
the input register directly, and the last flops of chains 1 and 3 drove their ``scan_out`` pins. The hold stage now
runs ``buffer_ports`` on every port before hold repair (commit fb72d40), so each pin meets one buffer of its own,
which later repairs keep. The 533 buffers cost 11 ps of setup at the hold stage (+5.1 to -5.8 ps), which repair at
global route and on the extracted wires won back. The whole run with ``--record`` (``--out
build/signoff/sad_tile_full2``) then passed, and its figures are in ``runs/signoff.csv``. The figures before and
after are given below.

.. table:: Sign-off figures before and after the port buffers

   ==============================  ===================  ===================
   Figure                          70158c9              fb72d40
   ==============================  ===================  ===================
   Verdict                         FAIL                 PASS
   Setup slack, func, SS           +4.1 ps              +5.7 ps
   Hold slack, func, SS            +29.8 ps             +27.2 ps
   Hold slack, func, FF            +10.7 ps             +12.9 ps
   Port buffers                    3 ports without      all ports
   Cell area                       3,036.1 um2          3,045.6 um2
   Utilization                     64.0 %               64.2 %
   Power, case=stream at TT        11.09 mW             11.17 mW
   Static IR drop, worst rail      0.29 % (2.0 mV)      0.29 % (2.0 mV)
   Router violations, DRC          0, 0                 0, 0
   ==============================  ===================  ===================

The passing run's timing and layout lines were:

.. code-block:: text

   setup/func/SS pass 0.005735 ns (at least 0), op_ref[14] to s1_ref[14]$_DFF_P_/D
   hold/func/FF pass 0.012858 ns (at least 0), op_ref[74] to s1_ref[74]$_DFF_P_/D
   port_skew/func/SS/clk pass 0.012939 ns (at most 0.04715); 0 of 526 port registers over
   drop/VSS pass 0.28929 % (at most 1), 2.02 mV at clkbuf_leaf_7__1508_ (30.294, 75.06)
   ports pass 0 of 537 ports lack their label on their pin
   top_supply_layer pass 0 nets above M5
   PASS  drc          3 of 3 items passed, 797 s
           note: the deck ran on 36 of the die's 63 windows; --seed draws others
           note: 10626 markers lie in 8 rules that stock blocks break too, and are not judged
   SIGNOFF PASS sad_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

A third whole run on the same layout (``--out build/signoff/sad_tile_full``, after the record was committed) held the
figures to ``runs/signoff.csv`` and ended ``SIGNOFF PASS sad_tile: 27 passed``.

5. Notes
========

No violation was left for an ECO, so the flow has no ECO stage. The worst setup path at SS runs from an input port
to its input register and meets by 5.7 ps, which leaves little room for the top's flat timing. The DRC deck ran on
36 of the die's 63 windows, as the command draws them. IR drop was fed at the tile's own M5 supply pins, as a block's
drop is judged. Flat timing of the tile inside the top was not run.
