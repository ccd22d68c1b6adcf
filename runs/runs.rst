===========
Run Table
===========

Each run that reached a stage is listed below with its figures at SS. WNS and TNS are setup figures, hold is the
worst hold slack at SS or FF, overflow counts the global router's gcell edges over their adjusted capacity, and DRC
counts the router's violations or, at sign-off, the deck's judged markers. Area is the placed standard-cell area, by
the stage's own report (taps and buffers included) or by sign-off (taps left out). A dash means that the stage did
not produce the figure. A sign-off row marked part is a run of some of the checks only. Level compact is the top in
the compact outline of release 1.1, and level flags its boundary flags ECO of release 1.2 (trial 1 is the stage's
first trial, before the layer rule was lifted from untouched nets); the rows named plan 2 and plan 3 ran floorplans of its record that were tried
between e913ef7 and 0135635 and not committed. Levels tile833 and top833 are the 1.2 GHz grade's tile and compact
top; its rows named 833 t1, t2 and 833 p1 to p3 are trials of its record on uncommitted trees, and its sign-off rows
marked FAIL failed only their record and level checks, before the grade had rows in ``runs/signoff.csv``. Rows
named 1.4 t1 to t10 are trials of Run record: power recovery at 1.2 GHz on scratch builds; the release 1.4 run's top
failed its IR-drop check alone. Rows named 1.5 t1 to t3 are the layouts of Run record: the status crossing repair
(release 1.5) on scratch builds; the release 1.5 run's first top sign-off at e316c6b failed on a stale pending row
and was stopped. The
records of releases 1.0 to 1.2 name scripts and settings as they stood at those releases' commits; the released
outline's and the ECO's files are no longer at the head (Skip Predictor Releases, section 4).

.. table:: Runs

   ==========  ========  ==============  ========  ========  =======  ========  ====  ==========  ===================
   Run         Level     Stage           WNS (ps)  TNS (ps)  Hold     Overflow  DRC   Area (um2)  Record
   ==========  ========  ==============  ========  ========  =======  ========  ====  ==========  ===================
   cffb38d     tile      synthesis       +3 est.   -         -        -         -     2,520       first_synthesis
   cffb38d     top       synthesis       +4 est.   -         -        -         -     -           first_synthesis
   70158c9     tile      hold repair     +5.1      0         +10.0    -         -     3,007       tile_backend
   70158c9     tile      global route    +3.1      0         +9.6     0         -     3,044       tile_backend
   70158c9     tile      detailed route  +5.9      0         +10.0    -         0     3,062       tile_backend
   70158c9     tile      sign-off, FAIL  +4.1      0         +10.7    -         0     3,036       tile_backend
   fb72d40     tile      hold repair     -5.8      -41.1     +10.0    -         -     3,037       tile_backend
   fb72d40     tile      global route    -3.9      -3.9      +9.8     0         -     3,055       tile_backend
   fb72d40     tile      detailed route  +5.8      0         +12.6    -         0     3,072       tile_backend
   fb72d40     tile      sign-off, PASS  +5.7      0         +12.9    -         0     3,046       tile_backend
   fb72d40     tile      netlist checks  -         -         -        -         -     -           tile_netlist_checks
   8840843     top       floorplan       -         -         -        -         -     3,844       floorplan_derivation
   8840843     top       placement       +72.6     0         -        -         -     6,785       top_placement
   a88f710     top       placement       +61.1     0         -        -         -     -           top_backend
   a88f710     top       hold repair     +13.0     0         +10.0    -         -     -           top_backend
   a88f710     top       global route    +60.4     0         +12.3    0         -     -           top_backend
   a88f710     top       detailed route  +54.8     0         +10.8    -         160   -           top_backend
   6507099     top       placement       +71.5     0         -        -         -     -           top_backend
   6507099     top       hold repair     +14.3     0         +10.2    -         -     -           top_backend
   6507099     top       global route    +42.7     0         +12.1    2         -     -           top_backend
   6507099     top       detailed route  +50.0     0         +13.6    -         0     -           top_backend
   6507099     top       sign-off part   -21.7     -21.7     +12.7    -         0     5,320       top_backend
   86607a4     top       placement       +72.9     0         -        -         -     -           top_backend
   86607a4     top       hold repair     +22.7     0         +10.2    -         -     -           top_backend
   86607a4     top       global route    +39.2     0         +12.0    1         -     -           top_backend
   86607a4     top       detailed route  +22.0     0         +11.1    -         0     -           top_backend
   fdb39ce     top       placement       +67.6     0         -        -         -     -           top_backend
   fdb39ce     top       hold repair     +15.5     0         +10.0    -         -     -           top_backend
   fdb39ce     top       global route    +36.1     0         +11.5    2         -     -           top_backend
   fdb39ce     top       detailed route  +28.5     0         +11.7    -         0     -           top_backend
   4f6a832     tile      hold repair     -5.8      -41.1     +10.0    -         -     -           closure
   4f6a832     tile      global route    -3.5      -3.5      +9.9     1         -     -           closure
   4f6a832     tile      detailed route  +5.8      0         +12.5    -         0     -           closure
   4f6a832     top       placement       +64.5     0         -        -         -     -           closure
   4f6a832     top       hold repair     +17.8     0         +10.0    -         -     -           closure
   4f6a832     top       global route    +60.9     0         +13.6    4         -     -           closure
   4f6a832     top       detailed route  +53.2     0         +11.7    -         0     -           closure
   4f6a832     top       ECO             +53.2     0         +11.7    -         0     -           closure
   d83a4da     tile      sign-off, PASS  +6.1      0         +13.0    -         0     3,046       closure
   d83a4da     top       sign-off, FAIL  +73.5     0         +12.0    -         0     5,306       closure
   52d066a     tile      detailed route  +5.8      0         +12.5    -         0     -           closure
   52d066a     tile      sign-off, PASS  +6.1      0         +13.0    -         0     3,046       closure
   52d066a     top       detailed route  +53.2     0         +11.7    -         0     -           closure
   52d066a     top       sign-off, PASS  +73.5     0         +12.0    -         0     5,306       closure
   e913ef7     compact   placement       +98.4     0         -        -         -     -           compact_outline
   e913ef7     compact   global route    -         -         -        10        -     -           compact_outline
   e913ef7     compact   detailed route  +57.3     0         +11.0    -         0     -           compact_outline
   plan 2      compact   placement       +83.3     0         -        -         -     -           compact_outline
   plan 2      compact   global route    -         -         -        8         -     -           compact_outline
   plan 2      compact   detailed route  -         -         -        -         276   -           compact_outline
   plan 3      compact   placement       +47.4     0         -        -         -     -           compact_outline
   plan 3      compact   global route    -         -         -        53        -     -           compact_outline
   0135635     compact   placement       +72.9     0         -        -         -     -           compact_outline
   0135635     compact   hold repair     +23.0     0         +10.2    -         -     -           compact_outline
   0135635     compact   global route    +52.7     0         +10.8    27        -     -           compact_outline
   0135635     compact   detailed route  +64.0     0         +11.3    -         0     -           compact_outline
   0135635     compact   ECO             +64.0     0         +11.3    -         0     -           compact_outline
   d0e05c8     tile      detailed route  +5.8      0         +12.5    -         0     -           compact_outline
   d0e05c8     tile      sign-off, PASS  +6.1      0         +13.0    -         0     3,046       compact_outline
   d0e05c8     compact   detailed route  +64.0     0         +11.3    -         0     -           compact_outline
   d0e05c8     compact   sign-off, PASS  +72.1     0         +10.4    -         0     5,106       compact_outline
   7528864     tile      sign-off, PASS  +6.1      0         +13.0    -         0     3,046       compact_outline
   7528864     top       sign-off, PASS  +73.5     0         +12.0    -         0     5,306       compact_outline
   trial 1     flags     ECO             +64.0     0         +11.3    -         0     -           boundary_flags_eco
   965df91     flags     ECO             +64.0     0         +11.3    -         0     -           boundary_flags_eco
   965df91     flags     sign-off, part  +72.1     0         +10.4    -         0     5,107       boundary_flags_eco
   d29bc21     tile      sign-off, PASS  +6.1      0         +13.0    -         0     3,046       boundary_flags_eco
   d29bc21     flags     ECO             +64.0     0         +11.3    -         0     -           boundary_flags_eco
   d29bc21     flags     sign-off, PASS  +72.1     0         +10.4    -         0     5,107       boundary_flags_eco
   725a153     tile      sign-off, PASS  +6.1      0         +13.0    -         0     3,046       boundary_flags_eco
   725a153     top       sign-off, PASS  +73.5     0         +12.0    -         0     5,306       boundary_flags_eco
   833 t1      tile833   detailed route  -20.3     -20.3     +10.4    -         0     -           fast_grade
   833 t2      tile833   detailed route  +4.5      0         +2.5     -         0     -           fast_grade
   8f85ff3     tile833   detailed route  +4.4      0         +2.2     -         0     -           fast_grade
   ca640e8     tile833   sign-off, FAIL  +4.2      0         +2.1     -         0     3,082       fast_grade
   833 p1      top833    global route    +14.4     0         +10.6    1         -     -           fast_grade
   833 p1      top833    detailed route  -         -         -        -         110   -           fast_grade
   833 p2      top833    global route    -         -         -        80        -     -           fast_grade
   833 p3      top833    global route    +29.1     0         +10.7    105       -     -           fast_grade
   ca640e8     top833    placement       +49.1     0         -        -         -     -           fast_grade
   ca640e8     top833    hold repair     +4.2      0         +10.0    -         -     -           fast_grade
   ca640e8     top833    global route    +24.6     0         +10.5    61        -     -           fast_grade
   ca640e8     top833    detailed route  +25.5     0         +11.2    -         0     -           fast_grade
   ca640e8     top833    sign-off, FAIL  +11.3     0         +11.4    -         0     5,326       fast_grade
   f73b4d4     tile833   detailed route  +4.4      0         +2.2     -         0     -           fast_grade
   f73b4d4     tile833   sign-off, PASS  +4.2      0         +2.1     -         0     3,082       fast_grade
   f73b4d4     top833    global route    +24.6     0         +10.5    61        -     -           fast_grade
   f73b4d4     top833    detailed route  +25.5     0         +11.2    -         0     -           fast_grade
   f73b4d4     top833    sign-off, PASS  +11.3     0         +11.4    -         0     5,326       fast_grade
   1.4 t1      tile833   detailed route  +16.4     0         +7.9     -         0     -           power_recovery
   1.4 t3      tile833   detailed route  +13.9     0         +8.3     -         0     -           power_recovery
   1.4 t2      top833    detailed route  +40.1     0         +10.5    -         0     -           power_recovery
   1.4 t4      top833    global route    +29.3     0         +11.7    -         -     -           power_recovery
   1.4 t9      top833    global route    +28.6     0         +8.8     -         -     -           power_recovery
   1.4 t9      top833    detailed route  +8.5      0         +9.2     -         0     -           power_recovery
   1.4 t10     top833    detailed route  +0.8      0         +8.4     -         0     -           power_recovery
   be69d17     tile833   sign-off, PASS  +14.9     0         +0.2     -         0     2,975       power_recovery
   be69d17     top833    sign-off, FAIL  +13.1     0         +7.0     -         0     5,133       power_recovery
   1.5 t1      top833    detailed route  +20.5     0         +8.5     -         0     -           status_crossing
   1.5 t2      top833    global route    +31.7     0         +9.0     -         -     -           status_crossing
   1.5 t3      top833    detailed route  +27.9     0         +10.4    -         0     -           status_crossing
   e316c6b     tile833   sign-off, PASS  +14.9     0         +0.2     -         0     2,975       status_crossing
   e316c6b     top833    sign-off part   +34.5     0         +9.2     -         -     5,004       status_crossing
   6d7ec1e     tile833   sign-off, PASS  +14.9     0         +0.2     -         0     2,975       status_crossing
   6d7ec1e     top833    sign-off, PASS  +34.5     0         +9.2     -         0     5,004       status_crossing
   ==========  ========  ==============  ========  ========  =======  ========  ====  ==========  ===================
