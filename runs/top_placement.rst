=======================================
Run record: first placements of the top
=======================================

1. Result
=========

The top places at CANDIDATES = 10 with +72.6 ps of setup slack at SS and no failing endpoint, timed with the tile's
SS view, the SRAMs' typical views derated by 10%, 5% on cells and nets, and ideal clocks. The router's estimate of
the placed design still finds crowded places (section 4). The SRAM timing is an estimate, since the SRAMs have
typical views only.

2. Runs
=======

Each run below changed one thing against the one before it, on the same floorplan and netlist unless the change says
otherwise. The congestion column gives the violations that the router's estimate foresees after a first detailed
routing.

.. table:: Placements at C = 10

   ===  ==================================================================  ========  =========  ===========
   Run  Change                                                              WNS (ps)  TNS (ps)   Congestion
   ===  ==================================================================  ========  =========  ===========
   A    Nets on the tiles' pins held to M6 and M7, the placer's own repair  -422.7    -2,506     no overflow
   B    Nets over 80 um after the first placement held to M6 and M7         -389.1    -2,879     no overflow
   C    Leg entry regions, chains ending on flops beside their ports        -396.6    -17,073    no overflow
   D    Placer keeps the netlist, one repair of design and setup after it   +74.5     0          1.54 M
   E    Held nets may use M4 to M7                                          +68.6     0          239 k
   F    No holding of long nets                                             +68.7     0          76 k
   G    Pin channels of 9 um and a 13 um channel east of the last pair      +62.2     0          75 k
   H    North entry registers in the upper half of the middle channel       +72.6     0          45 k
   I    From H, pin channels of 8 um and a 16 um channel east of the pairs  +45.5     0          52 k
   J    From H, east entry registers in the lower half of its channel       +47.2     0          45 k
   ===  ==================================================================  ========  =========  ===========

3. Diagnosis
============

In runs A to C the worst paths ran from the SRAMs and the leg entry registers through chains of 12 to 22 buffers,
each stage 20 to 60 ps, with wires two to three times their distance. The placer's timing rounds buffered every
long net at each round (+56% of the top's cell area in the first round) and left chains of small buffers behind. In
run D the placer leaves the netlist alone, and the design is buffered once for slew, load and length and then
repaired for setup after legal placement. Setup repair then took out 5,115 buffers and met every path:

   u_operand_broadcast.u_north.op_cur[78]: -396.6 ps in run C, met in run D

Holding nets to M6 and M7 only left two layers for every crossing of the SRAM block, and the estimate foresaw 1.5
million violations. Opening M4 and M5 to the tiles' nets and dropping the rule for other long nets cut that to 76
thousand at the same slack.

The crowded places of run G lay along the north leg's lower tile row, where the bus came up the row channel into
the entry registers and ran west along the pin band of the tiles, and at the east pin edge of the north-east bank.
Moving the north entry registers into the upper half of the middle channel, between the middles of columns 1 and 2,
made the wires cross the channel and raised the slack by 10 ps. Runs I and J, a wider bus channel at the cost of the
pin channels and the same move for the east leg, gained nothing and were not kept, so the flow stands at run H.

4. Open
=======

The estimate of run H still says that the design may not route: 2% of the die asks for over 100% of what detailed
routing fills with ease, the tightest place (134.5, 151.6) um asks for 124%, and what passes 115% adds up to 755
tracks. The crowded places are the east pin edge of the north-east bank in the upper bank row, where the bus turns
north, and the upper half of the east leg's middle channel. Detailed routing of the top has not been run. Clock
tree, hold repair and routing are the next stages.

The top's cell count rises from 23,564 after synthesis to 46,745 placed, nearly all of it repeaters on the operand
bus, the bank reads and the results: 5,000 nets longer than the repair's wire limit cross up to three slots.
