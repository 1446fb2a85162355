===========
Run table
===========

Each run that decided something is listed below with the furthest stage it
reached. Timing is at the slow corner with 5% derates and 0.25 ns of
uncertainty, with ideal clocks. A dash means that the run did not produce the
figure.

===  =======  ===========================  ========  =========  ====  ========  =====  ===================  ===================
Run  Commit   Stage reached                WNS (ns)  TNS (ns)   Hold  Overflow  DRC    Area                 Record
===  =======  ===========================  ========  =========  ====  ========  =====  ===================  ===================
r01  ca17323  placement, ABC comparison    +0.95     0          -     -         -      619,272 um2 cells    r01_synthesis_script.rst
r02  5304808  bench, 12 of 12 runs         -         -          -     -         -      -                    r02_bench_mbist.rst
r03  5304808  crossings on the netlist     -         -          -     -         -      -                    r03_reset_crossing.rst
r04  d1ff688  CI, detailed placement       -0.73     -0.73      -     -         -      54.41% utilization   r04_ci_clean_clone.rst
r05  83ab9f3  trial global route           +0.96     0          -     267       -      54.43% utilization   r05_trial_place_route.rst
r05  83ab9f3  (global-route parasitics)    -3.24     -292.66    -     267       -      -                    r05_trial_place_route.rst
===  =======  ===========================  ========  =========  ====  ========  =====  ===================  ===================

Hold and DRC need a clock tree and a routed database, which no run has made
yet.
