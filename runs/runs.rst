===========
Run Table
===========

Each run that reached a stage is listed below with its figures at SS. WNS and TNS are setup figures, hold is the
worst hold slack, overflow is the global router's, and area is the placed standard-cell area. A dash means that the
stage did not produce the figure.

.. table:: Runs

   ==========  ========  ===========  ========  ========  =======  ========  ====  ==========  ==================
   Run         Level     Stage        WNS (ps)  TNS (ps)  Hold     Overflow  DRC   Area (um2)  Record
   ==========  ========  ===========  ========  ========  =======  ========  ====  ==========  ==================
   cffb38d     tile      synthesis    +3 est.   -         -        -         -     2,520       first_synthesis
   cffb38d     top       synthesis    +4 est.   -         -        -         -     -           first_synthesis
   ==========  ========  ===========  ========  ========  =======  ========  ====  ==========  ==================
