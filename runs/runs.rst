Runs
====

Each run is a ``make`` of the flow on the commit named; placement runs are
judged with ideal clocks at ss_100C_1v60, 5% derates and 0.37 ns setup
uncertainty, hold at ss and ff_n40C_1v95, and later runs with propagated
clocks.

.. table:: Runs

   ==================  ==========  =========  ==========  ==========  ========  ===  ============  ==============================
   run                 stage       WNS (ns)   TNS (ns)    hold (ns)   overflow  DRC  size          record
   ==================  ==========  =========  ==========  ==========  ========  ===  ============  ==============================
   first synthesis     synthesis   n/a        n/a         n/a         n/a       n/a  82,902 cells  first-synthesis.rst
   placement 1         placement   -3.35      -385.97     0.04 (ff)   n/a       n/a  2.68 mm2 46%  placement-1.rst
   placement 2         placement   -2.56      -196.80     0.02 (ff)   n/a       n/a  2.75 mm2 46%  placement-2.rst
   placement 3         placement   -0.01      -0.01       0.03 (ff)   n/a       n/a  2.75 mm2 46%  placement-3.rst
   clock tree 1        repair      -0.01      -0.01       0.04 (ff)   n/a       n/a  2.77 mm2 47%  clock-tree-1.rst
   clock tree 2        repair      0.00       0.00        0.05 (ff)   n/a       n/a  2.79 mm2 47%  clock-tree-2.rst
   clock tree 3        repair      0.00       0.00        0.04 (ff)   n/a       n/a  2.79 mm2 47%  clock-tree-3.rst
   clock tree 4        repair      -0.02      -0.02       0.06 (ff)   n/a       n/a  2.80 mm2 47%  clock-tree-4.rst
   first pass          global rt.  -2.91      -490.85     -0.15 (ff)  0         n/a  2.77 mm2 47%  first-pass.rst
   second pass         sign-off    -1.59      -39.44      -0.43 (ss)  0         0    2.76 mm2 48%  second-pass.rst
   repair round 2      final       -1.19      -15.75      0.04 (ff)   0         n/a  2.76 mm2 48%  repair-round-2.rst
   global placement    placement   0.00       0.00        0.11 (ff)   n/a       n/a  2.78 mm2 47%  global-placement.rst
   third pass          global rt.  -0.36      -5.67       0.05 (ff)   67        n/a  2.80 mm2 47%  third-pass.rst
   fourth run          global rt.  -0.36      -5.67       0.05 (ff)   0 (a)     n/a  2.80 mm2 47%  third-pass.rst
   clock pin move      repair      0.00       n/a         0.05 (ff)   n/a       n/a  n/a           clock-pin-move.rst
   placement trial A   global rt.  -0.73      -3.91       n/a         53        n/a  n/a           third-pass.rst
   placement trial B   global rt.  -0.08      -0.18       n/a         31        n/a  n/a           third-pass.rst
   placement trial C   global rt.  -0.15      -0.16       n/a         0         n/a  n/a           third-pass.rst
   placement trial D   global rt.  0.00       0.00        n/a         0         n/a  n/a           third-pass.rst
   fourth pass         detail rt.  -2.25      -193.89     0.06 (ff)   0         0    2.80 mm2 47%  fourth-pass.rst
   fifth pass          sign-off    -1.97      -7.64       0.03 (ff)   0         0    2.87 mm2 48%  fifth-pass.rst
   sixth pass          sign-off    -0.20      -1.12       0.04 (ff)   0         0    2.88 mm2 49%  sixth-pass.rst
   clock trim          tree        n/a        n/a         n/a         n/a       n/a  n/a           clock-trim.rst
   obs. words trial    global rt.  n/a        n/a         n/a         62        n/a  n/a           seventh-pass.rst
   layer adj. trials   global rt.  stopped    n/a         n/a         n/a       n/a  n/a           seventh-pass.rst
   antenna buffers     repair      n/a        n/a         n/a         n/a       n/a  n/a           seventh-pass.rst
   routed trial        final       -0.16      -1.21       0.03 (ff)   0         0    n/a           seventh-pass.rst
   seventh pass        sign-off    -0.16      -1.29       0.03 (ff)   0         0    2.90 mm2 49%  seventh-pass.rst
   eighth pass         sign-off    -0.03      -0.04       0.03 (ff)   0         0    2.89 mm2 49%  eighth-pass.rst
   fourth round        final       -0.02      n/a         0.03 (ff)   0         0    n/a           fourth-round.rst
   advance clustering  tree        n/a        n/a         n/a         n/a       n/a  n/a           fourth-round.rst
   ninth pass          sign-off    -0.02      -0.02       0.03 (ff)   0         0    2.89 mm2 49%  ninth-pass.rst
   region bias trial   tree        n/a        n/a         n/a         n/a       n/a  n/a           ninth-pass.rst
   tenth pass          sign-off    -0.09      -0.09       0.03 (ff)   0         0    2.89 mm2 49%  tenth-pass.rst
   one ram bias        final       -0.04      -0.04       0.04 (ff)   0         0    n/a           tenth-pass.rst
   advance clusters    tree        n/a        n/a         n/a         n/a       n/a  n/a           eleventh-pass.rst
   eleventh pass       sign-off    +0.08      0.00        0.03 (ff)   0         0    2.84 mm2 48%  eleventh-pass.rst
   routed offset trim  eco round   n/a        n/a         n/a         n/a       n/a  n/a           eleventh-pass.rst
   twelfth pass        sign-off    +0.09      0.00        0.04 (ff)   0         0    2.84 mm2 48%  twelfth-pass.rst
   entry trim trial    final       n/a        n/a         n/a         0         n/a  n/a           thirteenth-pass.rst
   thirteenth pass     final       n/a        n/a         n/a         0         n/a  n/a           thirteenth-pass.rst
   fourteenth pass     sign-off    +0.01      0.00        0.03 (ff)   0         0    2.84 mm2 48%  fourteenth-pass.rst
   release 1.0.1       sign-off    +0.01      0.00        0.03 (ff)   0         0    2.84 mm2 48%  release-1.0.1.rst
   release 1.1 (ECO)   sign-off    +0.01      0.00        0.03 (ff)   0         0    2.84 mm2 48%  release-1.1.rst
   release 1.2 route   global rt.  stopped    n/a         n/a         0         n/a  n/a           release-1.2.rst
   release 1.2 first   sign-off    -0.15      -0.22       0.03 (ff)   0         0    2.83 mm2 48%  release-1.2.rst
   read hold trial     eco round1  -0.84      n/a         n/a         0         0    n/a           release-1.2.rst
   release 1.2 317850  eco round3  -2.16      n/a         n/a         0         0    n/a           release-1.2.rst
   release 1.2 1c6a95  eco round2  -0.03      n/a         n/a         0         0    n/a           release-1.2.rst
   release 1.2 second  sign-off    -0.16      -0.22       0.03 (ff)   0         0    2.83 mm2 48%  release-1.2.rst
   release 1.2 a9237b  eco round1  stopped    n/a         n/a         n/a       n/a  n/a           release-1.2.rst
   release 1.2 17a8fd  sign-off    -0.44      -0.85       0.04        0         0    n/a           release-1.2.rst
   release 1.2 9f62e2  sign-off    +0.04      0.00        0.04        0         0    n/a           release-1.2.rst
   release 1.2 third   sign-off    +0.04      0.00        0.04        0         0    n/a           release-1.2.rst
   ratio check         sign-off    +0.04      0.00        0.04        0         0    n/a           ratio-check.rst
   ==================  ==========  =========  ==========  ==========  ========  ===  ============  ==============================
